set database $::env(DB)
set start_database [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : $::env(DB)}]
set flow_config $::env(CONFIG)
set platform_dir $::env(PLATFORM_DIR)
set pin_dir $::env(PIN_DIR)

set misses 0
set undecided {}

# OPEN ITEMS
source [file join [file dirname [info script]] open_items.tcl]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# FLOW SETTINGS
# Signals route on M1 to M7; the flow's value wins over the kit's default.
proc make_variable {file name} {
  set value ""
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp "^\\s*(export\\s+)?$name\\s*\[?:\]?=\\s*(\\S+)" $line -> export found]} {
      set value $found
    }
  }
  close $stream
  return $value
}
foreach file [list $flow_config $platform_dir/config.mk] {
  if {![file readable $file]} {
    miss "cannot read $file"
  }
}
if {$misses > 0} {
  exit 1
}
set layers {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set value [make_variable $flow_config $name]
  if {$value eq ""} {
    set value [make_variable $platform_dir/config.mk $name]
  }
  dict set layers $name $value
}
puts "routing_layers: [dict get $layers MIN_ROUTING_LAYER] to [dict get $layers MAX_ROUTING_LAYER]"
set layer_names {M1 M2 M3 M4 M5 M6 M7}
if {[dict get $layers MIN_ROUTING_LAYER] ni $layer_names || [dict get $layers MAX_ROUTING_LAYER] ne "M7"} {
  miss "signal layers must lie within M1 to M7 with M7 on top"
}

# DATABASES
# A database already in memory is checked as it stands, so a test case can
# change it before sourcing this script.
if {[ord::get_db_block] eq "NULL" && [catch {read_db $database} error]} {
  miss "cannot read $database: $error"
  exit 1
}
set start_db [ord::get_db]
if {$start_database ne $database} {
  set start_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $start_db $start_database} error]} {
    miss "cannot read $start_database: $error"
    exit 1
  }
}

# UTILIZATION AT THE START OF PLACEMENT
# Standard cells, scan flops in, and macros over the core, before taps and
# repair. A plain flop counts at the area of its scan twin.
set block [[$start_db getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[regexp {^DFF([HL])QN?x([0-9])(_ASAP7_.*)$} [$master getName] -> edge drive suffix]} {
    set twin [$start_db findMaster SDF${edge}x${drive}${suffix}]
    if {$twin eq "NULL"} {
      miss "no scan twin for [$master getName]"
      continue
    }
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "start_utilization: %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2) in %s" \
  $utilization $cell_area $macro_area $core_area $start_database]
if {$utilization > 48.0 || $utilization < 47.0} {
  miss [format "starting utilization %.2f%% is not within one sizing step under 48%%" $utilization]
}

# PLACED DESIGN
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "outline: [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"
if {2 * [$die dx] != [$die dy]} {
  miss "outline is not a 2:1 rectangle with its long side west"
}

# MACRO ROWS AND KEEP-OUTS
# Four TX banks flush with the north core edge and four RX banks flush with
# the south edge, at R0, each row ending at the east edge. West of every bank
# lies a channel with at least 10 um of rows between its keep-outs.
set keep_out [ord::microns_to_dbu 1.0]
set channel [ord::microns_to_dbu 10.0]
set banks {tx {} rx {}}
set others 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match u_tx* [$inst getName]]} {
    dict lappend banks tx $inst
  } elseif {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match u_rx* [$inst getName]]} {
    dict lappend banks rx $inst
  } else {
    incr others
  }
}
if {$others > 0} {
  miss "$others macros are neither TX nor RX banks"
}
foreach side {tx rx} {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $banks $side]]
  if {[llength $row] != 4} {
    miss "[llength $row] $side banks, expected 4"
    continue
  }
  set west_edge [$core xMin]
  foreach inst $row {
    set box [$inst getBBox]
    set edge [expr {$side eq "tx" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    set gap [expr {[$box xMin] - $west_edge}]
    puts "$side bank [$inst getName]: ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient], [$inst getPlacementStatus], channel [um $gap] um"
    if {[$inst getOrient] ne "R0"} {
      miss "[$inst getName] is at [$inst getOrient], not R0"
    }
    if {!$edge} {
      miss "[$inst getName] is not flush with the [expr {$side eq "tx" ? "north" : "south"}] core edge"
    }
    if {$gap - ($west_edge == [$core xMin] ? 1 : 2) * $keep_out < $channel} {
      miss "[$inst getName] has a channel of [um $gap] um to its west"
    }
    set west_edge [$box xMax]
  }
  if {$west_edge != [$core xMax]} {
    miss "the $side row does not end at the east core edge"
  }
}

# no standard cell and no row within the keep-out of a bank
set intruders 0
foreach side {tx rx} {
  foreach bank [dict get $banks $side] {
    set box [$bank getBBox]
    set x1 [expr {[$box xMin] - $keep_out}]
    set y1 [expr {[$box yMin] - $keep_out}]
    set x2 [expr {[$box xMax] + $keep_out}]
    set y2 [expr {[$box yMax] + $keep_out}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
        incr intruders
      }
    }
  }
}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set cell [$inst getBBox]
  foreach side {tx rx} {
    foreach bank [dict get $banks $side] {
      set box [$bank getBBox]
      if {[$cell xMin] < [$box xMax] + $keep_out && [$cell xMax] > [$box xMin] - $keep_out
          && [$cell yMin] < [$box yMax] + $keep_out && [$cell yMax] > [$box yMin] - $keep_out} {
        incr intruders
      }
    }
  }
}
puts "keep_out_intrusions: $intruders"
if {$intruders > 0} {
  miss "$intruders rows or cells within 1 um of a bank"
}
if {$unplaced > 0} {
  miss "$unplaced standard cells are not placed"
}

# PIN SIDES AND ORDER
set edges {}
foreach edge {west north} {
  if {[catch {open $pin_dir/${edge}_order.txt} stream]} {
    miss "cannot read $pin_dir/${edge}_order.txt"
    continue
  }
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
      lappend pins $line
    }
  }
  close $stream
  dict set edges $edge $pins
}
set listed [concat [dict get $edges west] [dict get $edges north]]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $listed] ne [lsort $ports]} {
  miss "the pin order files and the ports differ"
}

proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

set order_misses 0
set last {}
foreach name [dict get $edges west] {
  set box [pin_box $block $name]
  if {$box eq {}} {
    miss "west pin $name is not placed"
    incr order_misses
    continue
  }
  lassign $box layer x1 y1 x2 y2
  if {$layer ne "M4" || $x1 != [$die xMin]} {
    miss "west pin $name is on $layer at x = [um $x1]"
    incr order_misses
  }
  if {$last ne {} && $y1 >= $last} {
    miss "west pin $name is not south of the pin before it"
    incr order_misses
  }
  set last $y1
  if {$name eq "clk"} {
    set clock_y [expr {($y1 + $y2) / 2}]
  }
}
set west_count [llength [dict get $edges west]]
if {[info exists clock_y]} {
  set pitch [expr {$west_count > 1 ? ([$die dy] / ($west_count - 1)) : [$die dy]}]
  puts "west_pins: $west_count on M4, clk at [um $clock_y] um of [um [$die dy]] um"
  if {abs(2 * $clock_y - [$die yMin] - [$die yMax]) > 2 * $pitch} {
    miss "clk is not at the middle of the west edge"
  }
} else {
  miss "clk is not on the west edge"
}
set last {}
foreach name [dict get $edges north] {
  set box [pin_box $block $name]
  if {$box eq {}} {
    miss "north pin $name is not placed"
    incr order_misses
    continue
  }
  lassign $box layer x1 y1 x2 y2
  if {$layer ne "M5" || $y2 != [$die yMax]} {
    miss "north pin $name is on $layer at y = [um $y2]"
    incr order_misses
  }
  if {$last ne {} && $x1 <= $last} {
    miss "north pin $name is not east of the pin before it"
    incr order_misses
  }
  set last $x1
}
puts "north_pins: [llength [dict get $edges north]] on M5"
puts "pin_order_misses: $order_misses"

# ROUTED SIGNAL LAYERS
set high_wires 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  # Each shape on its own layer: a wire that extraction has ordered into one
  # tree runs down through vias as well as up, so a path's starting layer
  # does not tell where its later shapes lie.
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > 7} {
        incr high_wires
      }
    }
  }
}
puts "routed_signal_nets: $routed, shapes above M7: $high_wires"
if {$high_wires > 0} {
  miss "$high_wires signal shapes above M7"
}

# SCAN CHAINS
# A chain runs from scan_in[i] through scan flops (SI to Q or QN), buffers,
# inverters and lockup latches to scan_out[i].
proc scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc single_path {inst} {
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && [$mterm getSigType] ne "CLOCK"} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  return [expr {$inputs == 1 ? $output : "NULL"}]
}

# The next scan flop (by its SI) or scan output a chain net reaches through
# buffers, inverters and latches; functional loads of the same net, other
# output ports among them, are dropped. Hold repair on a routed design can
# string a dozen buffers into one hop.
proc chain_step {net} {
  set targets {}
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set after {}
    foreach current $front {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend targets [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[scan_flop [$inst getMaster]]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend targets [list flop $inst]
          }
        } elseif {[set output [single_path $inst]] ne "NULL"} {
          lappend after $output
        }
      }
    }
    if {[llength $targets] > 0} {
      return $targets
    }
    set front $after
  }
  return {}
}

# the clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {net} {
  global clock_sources
  set visited {}
  while {$net ne "NULL"} {
    if {[dict exists $clock_sources [$net getName]]} {
      return [dict get $clock_sources [$net getName]]
    }
    if {[lsearch -exact $visited [$net getName]] >= 0} {
      return ""
    }
    lappend visited [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        foreach name $visited {
          dict set clock_sources $name [$bterm getName]
        }
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set next [$iterm getNet]
        }
      }
    }
    if {$next eq "NULL" && [llength $inputs] == 1} {
      set next [[lindex $inputs 0] getNet]
    }
    set net $next
  }
  return ""
}

set clock_sources {}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[scan_flop $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF} [$master getName]]} {
    incr plain_flops
  }
}
# Chains count as stitched once a scan_in port drives anything; before
# stitching each scan flop takes SI from its own D.
set stitched 0
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getITermCount] > 0} {
    set stitched 1
  }
}
if {!$stitched} {
  puts "scan_chains: N/A, no scan_in port drives a chain in $database ($scan_flops scan flops, $plain_flops plain flops)"
  lappend undecided "scan chains not stitched"
} else {
  set in_chains 0
  set chain_lengths {}
  for {set index 0} {$index < 16} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set domains {}
    set end ""
    set seen {}
    while {$net ne "NULL" && $end eq ""} {
      if {[dict exists $seen [$net getName]]} {
        break
      }
      dict set seen [$net getName] 1
      set next [chain_step $net]
      if {[llength $next] > 1} {
        miss "chain $index forks at net [$net getName]"
        break
      }
      lassign [lindex $next 0] kind target
      set net NULL
      if {$kind eq "port"} {
        set end $target
      } elseif {$kind eq "flop"} {
        incr length
        foreach iterm [$target getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            dict set domains [clock_source [$iterm getNet]] 1
          }
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
    }
    incr in_chains $length
    set domain_list [dict keys $domains]
    puts "scan_chain $index: $length flops, clock [join $domain_list {, }], ends at [expr {$end eq "" ? "nothing" : $end}]"
    if {$end ne "scan_out\[$index\]"} {
      miss "chain $index does not end at scan_out\[$index\]"
    }
    if {$length == 0} {
      miss "chain $index holds no flops"
    }
    if {[llength $domain_list] != 1 || [lindex $domain_list 0] eq ""} {
      miss "chain $index spans clock domains {$domain_list}"
    } elseif {[lindex $domain_list 0] ne [expr {$index < 13 ? "clk" : "ring_clk"}]} {
      miss "chain $index is clocked by $domain_list"
    }
    lappend chain_lengths $length
  }

  # The plan's 13 core chains hold equal shares of the core flops, to
  # within one flop; chains 13 to 15 take the ring domain.
  set core_lengths [lsort -integer [lrange $chain_lengths 0 12]]
  set ring_lengths [lsort -integer [lrange $chain_lengths 13 15]]
  puts "core_chains: [lindex $core_lengths 0] to [lindex $core_lengths end] flops; ring_chains: [lindex $ring_lengths 0] to [lindex $ring_lengths end] flops"
  if {[lindex $core_lengths end] - [lindex $core_lengths 0] > 1} {
    miss "core chains hold [lindex $core_lengths 0] to [lindex $core_lengths end] flops, more than one flop apart"
  }
  puts "scan_flops_in_chains: $in_chains of $scan_flops ($plain_flops plain flops)"
  if {$in_chains != $scan_flops} {
    miss "[expr {$scan_flops - $in_chains}] scan flops lie in no chain"
  }
}

# RESULT
report_stale_keys {}
if {$misses > 0} {
  puts "FLOORPLAN CHECK FAIL: $misses misses"
  exit 1
}
if {[llength $undecided] > 0} {
  puts "FLOORPLAN CHECK INCOMPLETE: [join $undecided {, }]"
  exit 2
}
puts "FLOORPLAN CHECK PASS"
exit 0
