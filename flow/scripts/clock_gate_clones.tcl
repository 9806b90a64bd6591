# CLOCK GATE CLONES
# Synthesis gives each enable one clock gate, wherever its registers are:
# the active configuration's gate serves 2,081 registers over 107 um, and
# the gates of the crossbar channels, the receive lanes' entries and the
# store rows serve registers on both sides of an SRAM bank. The subtree
# under such a gate has to reach across the bank on the trunk layers from
# an ICGx1 and comes out slow and late. Here the registers of every gate
# are cut into groups that lie on one side of every bank and within a
# small box, and each group gets a copy of the gate at its centre, on the
# same clock, enable and test enable. The tree builder then takes the
# clock on its trunk to every copy, and no gated leaf crosses a bank.

source flow/scripts/split_clock_leaves.tcl

# A bank with sinks on both of its sides within its height, or nothing.
proc bank_between {banks sinks} {
  foreach bank $banks {
    lassign $bank x1 y1 x2 y2
    set west 0
    set east 0
    foreach sink $sinks {
      lassign $sink iterm x y
      if {$y > $y1 && $y < $y2} {
        if {$x < $x1} {
          set west 1
        } elseif {$x > $x2} {
          set east 1
        }
      }
    }
    if {$west && $east} {
      return $bank
    }
  }
  return ""
}

proc gate_register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

# Cuts a list of {iterm x y} until every group lies on one side of each
# bank, within span on each axis and at most count long. A bank is cut at
# its middle, anything else at the median of its longer side.
proc cut_sinks {sinks banks span count} {
  set bank [bank_between $banks $sinks]
  if {$bank ne ""} {
    lassign $bank x1 y1 x2 y2
    set middle [expr {($x1 + $x2) / 2}]
    set west {}
    set east {}
    foreach sink $sinks {
      if {[lindex $sink 1] < $middle} {
        lappend west $sink
      } else {
        lappend east $sink
      }
    }
    return [concat [cut_sinks $west $banks $span $count] [cut_sinks $east $banks $span $count]]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $count && $width <= $span && $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut_sinks [lrange $sorted 0 $half-1] $banks $span $count] \
    [cut_sinks [lrange $sorted $half end] $banks $span $count]]
}

proc group_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc clone_clock_gates {span_um count} {
  set block [ord::get_db_block]
  set banks [bank_boxes]
  set span [ord::microns_to_dbu $span_um]
  set gates 0
  set clones 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set sinks [gate_register_sinks $output]
    if {[llength $sinks] == 0} {
      utl::error FLW 271 "Clock gate [$gate getName] drives no register."
    }
    set groups [cut_sinks $sinks $banks $span $count]
    incr gates

    # The gate itself keeps the first group.
    lassign [group_centre [lindex $groups 0]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name [$gate getName]_clone_$index
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_clone_$index]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      lassign [group_centre $group] x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
    if {[llength $groups] > 1} {
      utl::report "[$gate getName]: [llength $sinks] registers in [llength $groups] groups"
    }
  }
  utl::report "figure clock_gates gates $gates"
  utl::report "figure clock_gates clones $clones"
}
