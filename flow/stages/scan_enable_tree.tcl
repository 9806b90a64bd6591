# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate within the 452 ps of a test
# input. Fanout repair strings its buffers into chains up to a nanosecond
# long, so the net gets a tree by location instead: leaf buffers drive up to
# 16 sinks, upper levels up to 8 buffers, and each buffer stands at the
# centre of what it drives.
set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm scan_en] getNet]

# Buffers that earlier repair put on the net go first. An empty list would
# make remove_buffers strip every buffer in the design.
set nets [list $port_net]
set old_buffers {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $old_buffers] > 0} {
  remove_buffers {*}$old_buffers
}

# Halves a list of {x y iterm} along its longer side until no part holds
# more than the limit.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat \
    [split_by_location [lrange $items 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $items $half end] $limit]]
}

set sinks {}
foreach iterm [$port_net getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Upper levels repeat the last entry.
set levels {{16 BUFx4f_ASAP7_75t_L} {8 BUFx12f_ASAP7_75t_L} {8 BUFx16f_ASAP7_75t_L}}
set level 0
set buffers 0
while {true} {
  lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] limit master_name
  if {[llength $sinks] <= $limit} {
    break
  }
  set master [$db findMaster $master_name]
  set drivers {}
  set index 0
  foreach cluster [split_by_location $sinks $limit] {
    set name "scan_en_tree_${level}_$index"
    set net [odb::dbNet_create $block ${name}_net]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [list {*}[$buffer getLocation] [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set sinks $drivers
  incr level
}
foreach sink $sinks {
  [lindex $sink 2] connect $port_net
}
global_connect
utl::report "scan_en tree: $buffers buffers in $level levels"
