# CLOCK TRUNK CELLS
# The trunk pass (flow/scripts/clock_trunk_route.tcl) leaves M2 to M5 open
# only within 0.3 um of a trunk pin. Where pins of two trunk nets on
# different cells stand closer than the gap, their openings touch, and a net
# joins two of its own pins through the other net's opening, 1 to 2 um on M2
# or M3. A pin under a grid
# stack (the M6 and M7 pads where an M5 strap crosses an M8 strap) cannot
# reach M6 inside its opening at all. spread_clock_trunk_cells moves every
# cell on a trunk net that breaks either rule to the nearest free place
# that keeps both, in its own row or two rows away so that it keeps its
# orientation.
#
# Its place is the tree stage, once the tree's buffers are placed: in
# flow/stages/cts.tcl after the SRAM clock chains and before the constraints
# are read again for timing repair, with the platform's clock rules sourced
# first. The caller legalizes afterwards, as the tree stage does after
# repair. It is not called yet, because in a window trial it left more
# wiring off M6/M7, not less.

proc trunk_pin_boxes {} {
  set cells {}
  foreach net [clock_nets] {
    if {[clock_net_is_leaf $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      dict lappend cells [$iterm getInst] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net]
    }
  }
  return $cells
}

proc stack_boxes {margin} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M6 M7}} {
          lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
      }
    }
  }
  return $boxes
}

# Spatial index of boxes in buckets of the given size.
proc index_add {index_name bucket box item} {
  upvar $index_name index
  lassign $box x1 y1 x2 y2
  for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
    for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
      dict lappend index "$i $j" [list $box $item]
    }
  }
}

proc index_near {index bucket box gap} {
  lassign $box x1 y1 x2 y2
  set found {}
  for {set i [expr {($x1 - $gap) / $bucket}]} {$i <= ($x2 + $gap) / $bucket} {incr i} {
    for {set j [expr {($y1 - $gap) / $bucket}]} {$j <= ($y2 + $gap) / $bucket} {incr j} {
      if {[dict exists $index "$i $j"]} {
        foreach entry [dict get $index "$i $j"] {
          lassign [lindex $entry 0] a1 b1 a2 b2
          if {$a1 < $x2 + $gap && $a2 > $x1 - $gap && $b1 < $y2 + $gap && $b2 > $y1 - $gap} {
            lappend found [lindex $entry 1]
          }
        }
      }
    }
  }
  return $found
}

proc spread_clock_trunk_cells {gap_um stack_margin_um} {
  set block [ord::get_db_block]
  set gap [ord::microns_to_dbu $gap_um]
  set bucket [ord::microns_to_dbu 2.0]

  # ROWS AND OCCUPANCY
  # A cell's place counts one site wider on each side, for the padding.
  set site 0
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set occupied {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    index_add occupied $bucket [list [expr {[$box xMin] - $site}] [$box yMin] [expr {[$box xMax] + $site}] [expr {[$box yMax] - 1}]] $inst
  }

  set stacks {}
  foreach box [stack_boxes [ord::microns_to_dbu $stack_margin_um]] {
    index_add stacks $bucket $box stack
  }

  set cells [trunk_pin_boxes]
  set placed {}
  set moved 0
  set unresolved {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $cells]] {
    set pins [dict get $cells $inst]
    lassign [$inst getLocation] x0 y0
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set best {}
    foreach dy [list 0 [expr {2 * $row_height}] [expr {-2 * $row_height}]] {
      for {set step 0} {$step <= 60} {incr step} {
        set offsets [list [expr {$step * $site}]]
        if {$step > 0} {
          lappend offsets [expr {-$step * $site}]
        }
        foreach dx $offsets {
          if {$best ne "" && abs($dx) + abs($dy) >= [lindex $best 0]} {
            continue
          }
          set free 1
          foreach pin $pins {
            lassign $pin a1 b1 a2 b2 net
            set shifted [list [expr {$a1 + $dx}] [expr {$b1 + $dy}] [expr {$a2 + $dx}] [expr {$b2 + $dy}]]
            if {[llength [index_near $stacks $bucket $shifted 0]] > 0} {
              set free 0
              break
            }
            foreach other [index_near $placed $bucket $shifted $gap] {
              if {[lindex $other 0] ne $inst && [lindex $other 1] ne $net} {
                set free 0
                break
              }
            }
            if {!$free} {
              break
            }
          }
          if {$free && ($dx != 0 || $dy != 0)} {
            # the new place must lie in a row and hold no other cell
            set x1 [expr {[$box xMin] + $dx - $site}]
            set x2 [expr {[$box xMax] + $dx + $site}]
            set y [expr {[$box yMin] + $dy}]
            set in_row 0
            if {[dict exists $rows $y]} {
              foreach span [dict get $rows $y] {
                if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
                  set in_row 1
                }
              }
            }
            if {!$in_row} {
              set free 0
            } else {
              foreach other [index_near $occupied $bucket [list $x1 $y $x2 [expr {$y + $row_height - 1}]] 0] {
                if {$other ne $inst} {
                  set free 0
                  break
                }
              }
            }
          }
          if {$free} {
            set best [list [expr {abs($dx) + abs($dy)}] $dx $dy]
          }
        }
        if {$best ne "" && $step * $site >= [lindex $best 0]} {
          break
        }
      }
    }
    set dx 0
    set dy 0
    if {$best eq ""} {
      lappend unresolved [$inst getName]
    } elseif {[lindex $best 0] > 0} {
      lassign $best distance dx dy
      $inst setLocation [expr {$x0 + $dx}] [expr {$y0 + $dy}]
      index_add occupied $bucket [list [expr {[$box xMin] + $dx - $site}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx + $site}] [expr {[$box yMax] + $dy - 1}]] $inst
      incr moved
    }
    foreach pin $pins {
      lassign $pin a1 b1 a2 b2 net
      index_add placed $bucket [list [expr {$a1 + $dx}] [expr {$b1 + $dy}] [expr {$a2 + $dx}] [expr {$b2 + $dy}]] [list $inst $net]
    }
  }
  utl::report "Clock trunk cells: [dict size $cells], moved $moved apart or off grid stacks, [llength $unresolved] left in place"
  return $unresolved
}
