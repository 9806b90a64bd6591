# CLOCK NETWORK
# Walks from the given nets through buffers, inverters and clock gates, and
# returns the nets reached, in walk order, each as {net leaf}. A net is a leaf
# when it reaches a register clock pin or a macro. Liberty must be linked;
# instances without a timing model are returned under unmodeled.
proc clock_network {start_nets} {
  set seen {}
  set nets {}
  set unmodeled {}
  set queue $start_nets
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set leaf 1
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} {
        lappend unmodeled [$inst getName]
        continue
      }
      if {[get_property $pin is_register_clock]} {
        set leaf 1
        continue
      }
      set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
      if {$cell eq ""} {
        lappend unmodeled [$inst getName]
        continue
      }
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]
          && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    lappend nets [list $net $leaf]
  }
  return [dict create nets $nets unmodeled $unmodeled]
}
