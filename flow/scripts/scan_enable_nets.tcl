# SCAN ENABLE NETS
# Returns {branches all}: the nets of the scan_en tree, from the port through
# every buffer, and among them the branch nets, those that drive another
# buffer of the tree (the port's own net apart).
proc scan_enable_tree_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set branches {}
  set all {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend all $net
    set feeds 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        incr feeds
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {$feeds > 0 && [llength [$net getBTerms]] == 0} {
      lappend branches $net
    }
  }
  return [list $branches $all]
}
