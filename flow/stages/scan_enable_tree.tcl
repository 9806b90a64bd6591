# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate within the 452 ps inside
# budget of a test input (specification, Clocks and modes), from a pin at
# the north-west corner, about 330 um from the flops in the south-west
# corner. Fanout repair strings its buffers into chains up to a nanosecond
# long, so the net gets a tree by location instead. Leaf buffers drive up
# to 16 sinks from the centre of their sinks; each upper level drives up to
# 8 buffers (BUFx16f), until at most four remain, and a root buffer beside the pin
# drives those of the flops' subtree and of the clock gates' own (8 gates
# to a leaf). Each buffer above the leaves stands at the point of its
# subtree's box nearest to its driver, so that no branch runs past its sinks
# and back, and a branch longer than the repeater pitch gets repeaters
# along its path. The tree is SLVT, which the share of SLVT cells allows.
# The stage that clones clock gates sources this again, since each copy
# adds a load to its gate's enable.
set block [ord::get_db_block]
set port_bterm [$block findBTerm scan_en]
set port_net [$port_bterm getNet]

# Buffers that earlier repair or an earlier tree put on the net go first. An
# empty list would make remove_buffers strip every buffer in the design.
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
set sink_count [llength $sinks]

# A new buffer whose input is still to be connected, with its output net.
set ::scan_enable_tree_count 0
proc scan_enable_buffer {master_name x y} {
  set block [ord::get_db_block]
  set name "scan_en_tree_$::scan_enable_tree_count"
  incr ::scan_enable_tree_count
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType SIGNAL
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# SRAM BANKS
# A leaf whose sinks stand on both sides of a bank is routed round the bank
# on the leaf layers: one such leaf (scan_en_tree_569, five flops on both
# sides of RX bank 0) read 32 fF and 87.7 ps of wire at SS on global routes.
# Leaves therefore take their sinks from one side of a bank only: a sink
# within a bank row's height is keyed by the row and by the number of banks
# west of it, any other sink by nothing.
set ::tree_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::tree_banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc sink_side {x y} {
  set row ""
  set west 0
  foreach bank $::tree_banks {
    lassign $bank x0 y0 x1 y1
    if {$y >= $y0 && $y <= $y1} {
      set row $y0
      if {$x1 <= $x} {
        incr west
      }
    }
  }
  return "$row/$west"
}

# Bottom-up levels over a list of {x y iterm} until at most four drivers
# remain, with the fanout and cell of each level in levels (upper levels
# repeat the last entry); returns those drivers and the number of levels.
# Each buffer's subtree box and tree children are kept for the placement
# below.
set ::tree_box {}
set ::tree_children {}
proc build_levels {sinks levels} {
  set level 0
  while {[llength $sinks] > 4} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] limit master_name
    set drivers {}
    if {$level == 0} {
      set sides {}
      foreach sink $sinks {
        dict lappend sides [sink_side {*}[lrange $sink 0 1]] $sink
      }
      set clusters {}
      foreach side [dict values $sides] {
        lappend clusters {*}[split_by_location $side $limit]
      }
    } else {
      set clusters [split_by_location $sinks $limit]
    }
    foreach cluster $clusters {
      set sum_x 0
      set sum_y 0
      foreach sink $cluster {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
      }
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
      set buffer [scan_enable_buffer $master_name $x $y]
      set net [[$buffer findITerm Y] getNet]
      set box {}
      set children {}
      foreach sink $cluster {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
        set child [[$iterm getInst] getName]
        if {[dict exists $::tree_box $child]} {
          lassign [dict get $::tree_box $child] x0 y0 x1 y1
          lappend children $child
        } else {
          lassign [lrange $sink 0 1] x0 y0
          lassign [lrange $sink 0 1] x1 y1
        }
        if {$box eq ""} {
          set box [list $x0 $y0 $x1 $y1]
        } else {
          set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
            [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
        }
      }
      dict set ::tree_box [$buffer getName] $box
      dict set ::tree_children [$buffer getName] $children
      lappend drivers [list $x $y [$buffer findITerm A]]
    }
    set sinks $drivers
    incr level
  }
  return [list $sinks $level]
}

# The clock gates take the enable before their registers' clock, since they
# stand above them in the clock tree, so they get a subtree of their own,
# one level shallower than the flops', with 8 gates on a stronger leaf.
set gate_sinks {}
set flop_sinks {}
foreach sink $sinks {
  if {[string match ICG* [[[[lindex $sink 2] getInst] getMaster] getName]]} {
    lappend gate_sinks $sink
  } else {
    lappend flop_sinks $sink
  }
}
lassign [build_levels $flop_sinks {{16 BUFx4f_ASAP7_75t_SL} {8 BUFx16f_ASAP7_75t_SL}}] flop_tops flop_levels
lassign [build_levels $gate_sinks {{8 BUFx12f_ASAP7_75t_SL} {8 BUFx16f_ASAP7_75t_SL}}] gate_tops gate_levels
set sinks [concat $flop_tops $gate_tops]

# ROOT
# Beside the pin, just inside the core.
set pin_box [$port_bterm getBBox]
set core [$block getCoreArea]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set root_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - $margin)}]
set root_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $margin)}]
set root [scan_enable_buffer BUFx16f_ASAP7_75t_SL $root_x $root_y]
[$root findITerm A] connect $port_net
set root_net [[$root findITerm Y] getNet]
foreach sink $sinks {
  [lindex $sink 2] connect $root_net
}

# Each buffer above the leaves moves to the point of its subtree's box
# nearest to its driver, so that no branch runs past its sinks and back.
proc place_subtree {name x y} {
  foreach child [dict get $::tree_children $name] {
    lassign [dict get $::tree_box $child] x0 y0 x1 y1
    set inst [[ord::get_db_block] findInst $child]
    if {[llength [dict get $::tree_children $child]] > 0} {
      set cx [expr {min(max($x, $x0), $x1)}]
      set cy [expr {min(max($y, $y0), $y1)}]
      $inst setLocation $cx $cy
    }
    lassign [$inst getLocation] cx cy
    place_subtree $child $cx $cy
  }
}
dict set ::tree_children [$root getName] [lmap sink $sinks {[[lindex $sink 2] getInst] getName}]
place_subtree [$root getName] $root_x $root_y

# REPEATERS
# Each branch from a driver to a tree buffer that lies more than a pitch
# away gets repeaters at equal steps along its path, first along y (the long
# side) and then along x.
set pitch [expr {100 * [$block getDbUnitsPerMicron]}]
set repeaters 0
set drivers {}
for {set index 0} {$index < $::scan_enable_tree_count} {incr index} {
  lappend drivers [$block findInst scan_en_tree_$index]
}
foreach driver $drivers {
  lassign [$driver getLocation] from_x from_y
  set net [[$driver findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match scan_en_tree_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set steps [expr {int(ceil(double($length) / $pitch))}]
    if {$steps < 2} {
      continue
    }
    set along_y [expr {abs($to_y - $from_y)}]
    set feed $net
    for {set step 1} {$step < $steps} {incr step} {
      set run [expr {double($length) * $step / $steps}]
      if {$run <= $along_y} {
        set x $from_x
        set y [expr {int($from_y + ($to_y >= $from_y ? $run : -$run))}]
      } else {
        set x [expr {int($from_x + ($to_x >= $from_x ? $run - $along_y : $along_y - $run))}]
        set y $to_y
      }
      set repeater [scan_enable_buffer BUFx12f_ASAP7_75t_SL $x $y]
      [$repeater findITerm A] connect $feed
      set feed [[$repeater findITerm Y] getNet]
      incr repeaters
    }
    $iterm disconnect
    $iterm connect $feed
  }
}
global_connect
utl::report "scan_en tree: $sink_count sinks ([llength $gate_sinks] clock gates), [expr {$::scan_enable_tree_count - $repeaters}] buffers, [expr {$flop_levels + 1}] levels with the root to the flops and [expr {$gate_levels + 1}] to the gates, $repeaters repeaters"
