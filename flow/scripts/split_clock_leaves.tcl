# CLOCK LEAVES ACROSS A BANK
# ASAP7 routes M2, M4 and M6 east to west and M3, M5 and M7 north to south,
# and an SRAM blocks M1 to M4. A leaf clock net, kept to M2 to M5, has no
# layer on which it can cross a bank from west to east, so global routing
# takes it round the bank's end: up to 139 um of wire for 38 um of
# half-perimeter, and clock pins up to 207 ps at TT against 60 (runs
# full_c16 and full2_c16). Here a leaf whose register sinks lie on the far
# side of a bank from its buffer gets a buffer of its own for them, fed
# from the same trunk net, which crosses on M6; a leaf whose sinks all lie
# there has its buffer moved over. A second pass does the same for
# registers more than a reach (60 um) from their leaf buffer, such as the
# ring's reset synchronizer, 118 um from the buffer that also clocked the
# ring's flags (66 ps in full2_c16). Only buffer-driven leaves of registers
# are split: a clock gate's output or a net to an SRAM pin is left as it is
# and reported.
#
# split_clock_leaves returns the nets whose sinks or driver changed. The
# caller legalizes the new and moved buffers; on a routed database it also
# routes those nets again.

proc bank_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# A straight west-to-east route from one point to the other would cross
# the bank: both lie within its height, on opposite sides of it.
proc crosses_bank {banks x1 y1 x2 y2} {
  foreach bank $banks {
    lassign $bank bx1 by1 bx2 by2
    if {min($x1, $x2) < $bx1 && max($x1, $x2) > $bx2
        && min($y1, $y2) > $by1 && max($y1, $y2) < $by2} {
      return 1
    }
  }
  return 0
}

# Sinks of a leaf that lie across a bank from its driver, or further than
# the reach from it: {iterm x y} each.
proc far_leaf_sinks {net banks reach} {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || ![get_property $pin is_register_clock]} {
      continue
    }
    lassign [$iterm getAvgXY] found sx sy
    if {$reach > 0 ? abs($sx - $dx) + abs($sy - $dy) > $reach : [crosses_bank $banks $dx $dy $sx $sy]} {
      lappend far [list $iterm $sx $sy]
    }
  }
  return $far
}

proc register_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
        incr count
      }
    }
  }
  return $count
}

proc has_macro_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# One pass over the leaves: reach 0 splits at banks, a reach in microns
# splits by distance.
proc split_leaf_pass {reach_um touched_name} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  set banks [bank_boxes]
  set reach [expr {$reach_um > 0 ? [ord::microns_to_dbu $reach_um] : 0}]
  set kind [expr {$reach_um > 0 ? "beyond $reach_um um" : "across a bank"}]
  set moved 0
  set added 0
  set left 0
  set index 0
  foreach net [clock_nets] {
    if {![clock_net_is_leaf $net] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set far [far_leaf_sinks $net $banks $reach]
    if {[llength $far] == 0} {
      continue
    }
    set leaf [[$net getFirstOutput] getInst]
    set registers [register_sinks $net]
    if {[has_macro_sink $net] || ![string match BUF* [[$leaf getMaster] getName]]} {
      utl::warn FLW 261 "[$net getName]: [llength $far] of $registers register sinks $kind from [$leaf getName] ([[$leaf getMaster] getName]), left as it is"
      incr left
      continue
    }
    set cx 0
    set cy 0
    foreach entry $far {
      set cx [expr {$cx + [lindex $entry 1]}]
      set cy [expr {$cy + [lindex $entry 2]}]
    }
    set cx [expr {$cx / [llength $far]}]
    set cy [expr {$cy / [llength $far]}]
    set parent [[$leaf findITerm A] getNet]
    if {[llength $far] == $registers} {
      # Every register is far: the buffer goes over, and so do the tree's
      # dummy loads on the net, or they would be far instead.
      $leaf setLocation $cx $cy
      $leaf setPlacementStatus PLACED
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkload* [[$iterm getInst] getName]]} {
          [$iterm getInst] setLocation $cx $cy
          [$iterm getInst] setPlacementStatus PLACED
        }
      }
      utl::report "Leaf [$net getName]: [$leaf getName] moved to its $registers registers $kind"
      incr moved
      dict set touched [$net getName] $net
      dict set touched [$parent getName] $parent
      continue
    }
    while {[$block findInst leaf_split_$index] ne "NULL" || [$block findNet leaf_split_${index}_net] ne "NULL"} {
      incr index
    }
    set twin [odb::dbInst_create $block [$leaf getMaster] leaf_split_$index]
    [$twin findITerm A] connect $parent
    set twin_net [odb::dbNet_create $block leaf_split_${index}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    foreach entry $far {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation $cx $cy
    $twin setPlacementStatus PLACED
    utl::report "Leaf [$net getName]: [llength $far] of $registers registers $kind moved to leaf_split_$index"
    incr added
    dict set touched [$net getName] $net
    dict set touched [$parent getName] $parent
    dict set touched [$twin_net getName] $twin_net
  }
  return [list $added $moved $left]
}

proc split_clock_leaves {{reach_um 60.0}} {
  set touched {}
  lassign [split_leaf_pass 0 touched] added moved left
  utl::report "figure clock_leaves split_at_banks $added"
  utl::report "figure clock_leaves moved_at_banks $moved"
  utl::report "figure clock_leaves left_across_banks $left"
  lassign [split_leaf_pass $reach_um touched] added moved left
  utl::report "figure clock_leaves split_by_reach $added"
  utl::report "figure clock_leaves moved_by_reach $moved"
  utl::report "figure clock_leaves left_beyond_reach $left"
  return [dict values $touched]
}
