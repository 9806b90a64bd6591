set database $::env(DB)
set platform_dir $::env(PLATFORM_DIR)
set liberty_files [expr {[info exists ::env(LIB_FILES)] ? $::env(LIB_FILES) : ""}]

set misses 0
set unrouted 0
set unplaced_cells 0

# OPEN ITEMS
source [file join [file dirname [info script]] open_items.tcl]

if {[catch {read_db $database} error]} {
  puts "MISS cannot read $database: $error"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL"} {
  puts "MISS no block in $database"
  exit 1
}
set die [$block getDieArea]

# WIRE SEGMENTS
# Returns {layer x1 y1 x2 y2} for every wire segment of a routed net, and the
# metal boxes of its vias as {layer x1 y1 x2 y2 via}. The path iterator gives
# each shape on its own layer. A wire need not climb: once extraction has
# ordered a net's wire into one tree (as the ECO stage's session does), a
# path runs down through a via as often as up, so the layer after a via is
# not always the via's top layer, and reading it so put M6 segments on M7 in
# run full3_c16.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {[$box_layer getType] eq "ROUTING"} {
          lappend shapes [list [$box_layer getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
        }
      }
    }
  }
  return $shapes
}

# RESERVED TRACKS
source $platform_dir/restrict/reserved_tracks.tcl
proc on_reserved {layer x1 y1 x2 y2} {
  global reserved_tracks
  if {![dict exists $reserved_tracks $layer]} {
    return 0
  }
  set track [dict get $reserved_tracks $layer]
  set first [ord::microns_to_dbu [dict get $track first]]
  set step [ord::microns_to_dbu [dict get $track step]]
  set half [expr {[ord::microns_to_dbu [dict get $track width]] / 2}]
  if {[dict get $track axis] eq "y"} {
    set low $y1
    set high $y2
  } else {
    set low $x1
    set high $x2
  }
  # first reserved track whose upper edge lies above the shape's lower edge
  set index [expr {int(floor(double($low - $half - $first) / $step)) + 1}]
  set center [expr {$first + $index * $step}]
  return [expr {$center - $half < $high}]
}

set reserved_shapes 0
set shape_kinds {}
foreach net [$block getNets] {
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2 kind
    if {[on_reserved $layer $x1 $y1 $x2 $y2]} {
      incr reserved_shapes
      dict incr shape_kinds [expr {$kind eq "via" ? "signal via" : "signal wire"}]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {[$layer getType] eq "ROUTING" && [on_reserved [$layer getName] \
                [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]} {
            incr reserved_shapes
            dict incr shape_kinds "grid via"
          }
        }
      } elseif {[on_reserved [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr reserved_shapes
        dict incr shape_kinds "grid wire"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[on_reserved [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr reserved_shapes
        dict incr shape_kinds "block pin"
      }
    }
  }
}

# every reserved track is covered by one obstruction of its width
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict incr covered "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set uncovered 0
set tracks 0
foreach {layer track} $reserved_tracks {
  set first [ord::microns_to_dbu [dict get $track first]]
  set step [ord::microns_to_dbu [dict get $track step]]
  set half [expr {[ord::microns_to_dbu [dict get $track width]] / 2}]
  if {[dict get $track axis] eq "y"} {
    for {set y $first} {$y + $half <= [$die yMax]} {incr y $step} {
      incr tracks
      if {![dict exists $covered "$layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]"]} {
        incr uncovered
      }
    }
  } else {
    for {set x $first} {$x + $half <= [$die xMax]} {incr x $step} {
      incr tracks
      if {![dict exists $covered "$layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]"]} {
        incr uncovered
      }
    }
  }
}
puts "reserved_track_shapes: $reserved_shapes ([join [lmap {kind count} $shape_kinds {format "%s %d" $kind $count}] ", "])"
puts "reserved_tracks_obstructed: [expr {$tracks - $uncovered}] of $tracks"
if {$reserved_shapes > 0} {
  miss "$reserved_shapes block shapes on reserved M6/M7 tracks" reserved_track_shapes
}
if {$uncovered > 0 || $tracks == 0} {
  miss "$uncovered of $tracks reserved tracks without their obstruction"
}

# PADDING
# A qualifying cell has five or more signal pins; it needs one free site on
# each side in its row. Filler and decap cells count as free.
set site_width 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  break
}
if {$site_width == 0} {
  miss "no rows, padding cannot be checked"
}
set occupied {}
set qualifying {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    dict set occupied "[$box yMin] $x" 1
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins >= 5 && [$master getType] eq "CORE"} {
    lappend qualifying $inst
  }
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc in_row {y x1 x2} {
  global row_spans
  if {![dict exists $row_spans $y]} {
    return 0
  }
  foreach span [dict get $row_spans $y] {
    if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
set unpadded 0
set examples {}
foreach inst $qualifying {
  set box [$inst getBBox]
  set y [$box yMin]
  set left [expr {[$box xMin] - $site_width}]
  set right [$box xMax]
  set free_left [expr {![dict exists $occupied "$y $left"] && [in_row $y $left [$box xMin]]}]
  set free_right [expr {![dict exists $occupied "$y $right"] && [in_row $y $right [expr {$right + $site_width}]]}]
  if {!($free_left && $free_right)} {
    incr unpadded
    if {[llength $examples] < 5} {
      lappend examples "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
}
if {$unplaced > 0 && [llength $qualifying] == 0} {
  puts "padding: N/A, the standard cells of $database are not placed"
  set unplaced_cells 1
} elseif {$unplaced > 0} {
  miss "$unplaced instances are not placed, padding cannot be judged"
} elseif {[llength $qualifying] == 0} {
  miss "no qualifying instance found"
} else {
  puts "padding: [expr {[llength $qualifying] - $unpadded}] of [llength $qualifying] qualifying instances have a free site on each side"
  if {$unpadded > 0} {
    miss "$unpadded qualifying instances without padding, e.g. [join $examples {, }]" padding
  }
}

# CLOCK WIRING
# The clock network is traced from the clock ports through buffers, inverters
# and clock gates. A net that reaches a register clock pin or a macro is a leaf;
# the others lie above the final stage and must run on M6 and M7. Wiring within
# one micron of a pin is the access to that pin and is counted apart.
source flow/scripts/clock_network.tcl
set clock_nets {}
set routed_clock 0
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    miss "clock port $port not found"
  } else {
    lappend clock_nets [$bterm getNet]
  }
}
foreach net $clock_nets {
  if {[$net getWire] ne "NULL"} {
    incr routed_clock
  }
}
if {$routed_clock == 0} {
  puts "clock_trunk_on_m6_m7: N/A, the clock nets of $database have no detailed routing"
  set unrouted 1
} elseif {$liberty_files eq ""} {
  miss "LIB_FILES is not set, register clock pins cannot be told"
} else {
  foreach file $liberty_files {
    read_liberty $file
  }
  set access [ord::microns_to_dbu 1.0]
  set trunk_nets 0
  set leaf_nets 0
  set trunk_upper 0
  set trunk_lower 0
  set trunk_access 0
  set leaf_upper 0
  set network [clock_network $clock_nets]
  foreach name [dict get $network unmodeled] {
    miss "no timing model for $name"
  }
  foreach entry [dict get $network nets] {
    lassign $entry net leaf
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend pins [$bpin getBBox]
      }
    }
    if {$leaf} {
      incr leaf_nets
    } else {
      incr trunk_nets
    }
    foreach shape [wire_shapes $net] {
      lassign $shape layer x1 y1 x2 y2 kind
      if {$kind eq "via"} {
        continue
      }
      set length [expr {max($x2 - $x1, $y2 - $y1)}]
      set upper [expr {$layer in {M6 M7}}]
      if {$leaf} {
        if {$layer ni {M2 M3 M4 M5}} {
          incr leaf_upper $length
        }
        continue
      }
      if {$upper} {
        incr trunk_upper $length
        continue
      }
      set near 0
      foreach pin $pins {
        if {$x1 >= [$pin xMin] - $access && $x2 <= [$pin xMax] + $access
            && $y1 >= [$pin yMin] - $access && $y2 <= [$pin yMax] + $access} {
          set near 1
          break
        }
      }
      if {$near} {
        incr trunk_access $length
      } else {
        incr trunk_lower $length
      }
    }
  }
  set total [expr {$trunk_upper + $trunk_lower}]
  set share [expr {$total > 0 ? 100.0 * $trunk_upper / $total : 0.0}]
  puts [format "clock_trunk_on_m6_m7: %.2f%% of %.1f um on %d nets above the final stage (%.1f um of pin access apart)" \
    $share [ord::dbu_to_microns $total] $trunk_nets [ord::dbu_to_microns $trunk_access]]
  puts [format "clock_trunk_off_m6_m7: %.1f um" [ord::dbu_to_microns $trunk_lower]]
  puts [format "clock_leaf_above_m5: %.1f um on %d leaf nets" [ord::dbu_to_microns $leaf_upper] $leaf_nets]
  if {$trunk_nets == 0 || $total == 0} {
    miss "no clock wiring above the final stage found"
  } elseif {$trunk_lower > 0} {
    miss [format "%.1f um of clock wiring above the final stage off M6/M7" [ord::dbu_to_microns $trunk_lower]] clock_trunk_layers
  }
  if {$leaf_upper > 0} {
    miss [format "%.1f um of leaf clock wiring outside M2 to M5" [ord::dbu_to_microns $leaf_upper]] clock_leaf_layers
  }
}

# RESULT
report_stale_keys {reserved_track_shapes padding clock_trunk_layers clock_leaf_layers}
if {$misses > 0} {
  puts "CONFORMANCE FAIL: $misses misses"
  exit 1
}
if {$unrouted || $unplaced_cells} {
  puts "CONFORMANCE INCOMPLETE: [expr {$unplaced_cells ? "padding needs a placed database, " : ""}]clock wiring needs a routed database"
  exit 2
}
puts "CONFORMANCE PASS"
exit 0
