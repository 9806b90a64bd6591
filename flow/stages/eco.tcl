source flow/scripts/corners.tcl
source flow/scripts/stage_figures.tcl
source flow/scripts/mend_hold.tcl
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set block [ord::get_db_block]
source $platform_dir/restrict/clock_rules.tcl
source flow/scripts/split_clock_leaves.tcl

proc add_cell_nets {inst nets_name} {
  upvar $nets_name nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Every cell's master and place before a round, to find what it changed.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}
set before [cell_places]

# CLOCK LEAVES
# Leaves with registers across an SRAM bank or beyond the reach of their
# buffer are split here too (flow/scripts/split_clock_leaves.tcl), for a
# tree built before the clock-tree stage did so. Their nets lose their
# wires at once, so that extraction does not read wires to pins that have
# left them; the new and moved buffers are legalized among locked cells.
set split_nets [split_clock_leaves]
destroy_wires $split_nets
if {[llength $split_nets] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $platform_dir/restrict/padding.tcl
  set placed [expr {![catch {detailed_placement} message] && ![catch {check_placement} message]}]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$placed} {
    utl::warn FLW 242 "Split clock leaves found no room among locked cells, placing again with all cells free: $message"
    detailed_placement
  }
  check_placement -verbose
}

# ESTIMATES
# Repair estimates the nets that it changes. The installed global router
# routes only nets that have no wire, so on a routed design it routes none
# (run full5_c16: "Routed nets: 0", and estimate_parasitics -global_routing
# then stops with EST-0005). The changed nets are estimated from placement,
# under the extracted wires of every other net, and once they have lost
# their wires the global router routes exactly those. It is still called
# once here, although it routes nothing: without that call, the first buffer
# that the session inserts after repair_timing has run reaches the router's
# net callback and crashes it (signal 11 in GlobalRouter::addDirtyNet, in
# run full5_c16 and in a cut-down session on its routed database, which
# passed with the call).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
global_route -allow_congestion
estimate_parasitics -placement

# EXTRACTED WIRES
# Extraction rewrites every wire of its session's design as one tree and
# drops the router's patches. Written after it, run full3_c16's database
# streamed with 18 wires lost and failed DRC on thousands of V1 enclosures,
# so the design is written first and extracted in a session of its own.
# extract_file extracts a written database and reads its wires into this
# session; extract_apart writes this session's design for it first.
proc extract_file {database spef} {
  global corners platform_dir
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $spef
  set ::env(PLATFORM_DIR) $platform_dir
  exec openroad -no_init -no_splash -exit -threads $::flow_threads \
    -log [file rootname $spef]_extract.log flow/scripts/extract_session.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc extract_apart {database spef} {
  write_db $database
  extract_file $database $spef
  file delete $database
}

extract_apart $build_dir/6_eco_start.odb $build_dir/6_eco_start.spef
report_stage_figures eco_start

# Worst slack over the loaded corners, in ps
proc worst_slack {min_max} {
  global corners
  set worst 1e6
  foreach corner $corners {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $min_max] * 1e12)}]
  }
  return $worst
}

# ROUNDS
# A round repairs on the extracted wires of the last route, places the new
# and resized cells among locked neighbours, and routes again only the nets
# on them. Pin swaps and buffer removal would change nets without a new or
# resized cell to mark them, so they are off. The first round also mends the
# electrical limits and takes the split leaves.
proc eco_round {round hold_margin} {
  global block build_dir platform_dir split_nets hold_floor setup_floor
  set before [cell_places]

  if {$round == 1} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  repair_timing -setup -setup_margin $setup_floor -skip_last_gasp -skip_pin_swap -skip_buffer_removal -verbose

  # Endpoints under the floor on the extracted wires get their own hold
  # buffer before repair_timing runs. Its first move replaces a net's
  # extracted wires with an estimate, and in run full3_c16 that read a scan
  # input at +5.0 ps that the extraction put at -0.7 ps: a second round
  # inserted no buffer and took the endpoint for mended.
  mend_hold $hold_floor 40 1 0
  repair_timing -hold -hold_margin $hold_margin -verbose
  mend_hold 0 40 4 0

  # Where a new cell finds no room among locked neighbours (DPL-0036), or a
  # locked cell already breaks its padding (the global route stage legalized
  # without it), every cell may move, and the moved cells' nets are routed
  # again too.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  uplevel #0 [list source $platform_dir/restrict/padding.tcl]
  set placed [expr {![catch {detailed_placement} message] && ![catch {check_placement} message]}]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$placed} {
    utl::warn FLW 241 "Placement among locked cells failed, placing again with all cells free: $message"
    detailed_placement
  }
  check_placement -verbose
  global_connect
  check_supplies

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }

  set nets {}
  if {$round == 1} {
    foreach net $split_nets {
      dict set nets [$net getName] $net
    }
  }
  foreach inst $changed {
    add_cell_nets $inst nets
  }

  # NEIGHBOURS
  # A cell beside a new or moved one can keep no pin access point while its
  # old wires stay (DRT-1231 in run eco3_c16, on a net that was not touched),
  # so the nets of every cell that abuts a changed cell are routed again too.
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set gap [ord::microns_to_dbu 0.1]
  set neighbours 0
  foreach inst $changed {
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [expr {[$box yMin] + $height}]] {
      if {![dict exists $rows $y]} {
        continue
      }
      foreach other [dict get $rows $y] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= [$box xMin] - $gap && [$other_box xMin] <= [$box xMax] + $gap && $other ne $inst} {
          add_cell_nets $other nets
          incr neighbours
        }
      }
    }
  }
  utl::report "figure eco round${round}_neighbour_cells $neighbours"

  destroy_wires [dict values $nets]
  utl::report "figure eco round${round}_changed_cells [llength $changed]"
  utl::report "figure eco round${round}_rerouted_nets [dict size $nets]"
  # The changed nets have no wire now, so the global router routes them and
  # only them. A net that the round made has no guide before this call, so
  # the count below finds one that the router left out; an older net keeps
  # its guides from the global route stage and is not caught here.
  pin_access
  global_route -allow_congestion -congestion_report_file $build_dir/reports/congestion_eco_$round.rpt
  set unrouted 0
  foreach net [dict values $nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    utl::error FLW 247 "Round $round: $unrouted of [dict size $nets] nets to route again have no global route."
  }
  lower_clock_leaf_guides

  # DETAILED ROUTE
  # The router's first pass routes only the round's nets, and its later
  # passes open only the windows with a marker (flow/scripts/eco_route.tcl).
  # Its full schedule follows when that leaves a violation or an open net.
  uplevel #0 [list source flow/scripts/eco_route.tcl]
  set_thread_count $::route_threads
  set_routing_layers -signal M2-M7
  set attempt [route_eco_nets $round nets $build_dir/reports/eco_drc.rpt]
  set_thread_count $::flow_threads
  utl::report "figure eco round${round}_route_attempts $attempt"
  utl::report "figure eco round${round}_drc_violations [drt::detailed_route_num_drvs]"
}

# The flow's extraction and sign-off's agreed within 0.1 ps on hold at FF
# and sign-off read setup 2.7 ps better at SS (run full2_c16, both +4.0 ps
# and +4.2 against +6.9 ps). A round repairs hold to 5 ps over its estimate,
# and in run full3_c16 one endpoint came out at -0.7 ps once routed, so the
# stage repeats a round until the routed design holds 1 ps of hold and the
# setup floor below on the flow's extraction, at most three rounds.
set hold_floor 1.0

# The flow reads the constraints with SS and FF loaded, and the port
# budgets then refer to another register than in sign-off's SS session. In
# run full8_c16 that put the worst input path 5.9 ps better here than at
# sign-off, so setup is repaired to 6 ps.
set setup_floor 6.0

set spef $build_dir/6_eco_start.spef
set rounds 0
for {set round 1} {$round <= 3} {incr round} {
  eco_round $round 5
  set rounds $round
  set spef $build_dir/6_eco_round$round.spef
  extract_apart $build_dir/6_eco_round$round.odb $spef
  report_stage_figures eco_round$round
  set hold [worst_slack min]
  set setup [worst_slack max]
  utl::report [format "figure eco round%d_hold_wns_ps %.1f" $round $hold]
  utl::report [format "figure eco round%d_setup_wns_ps %.1f" $round $setup]
  if {$hold >= $hold_floor && $setup >= $setup_floor} {
    break
  }
  if {$round == 3} {
    utl::warn FLW 245 [format "After three rounds hold is %.1f ps and setup %.1f ps on the flow's extraction." $hold $setup]
  }
}
utl::report "figure eco rounds $rounds"
utl::report "figure eco drc_violations [drt::detailed_route_num_drvs]"

# LEAF MEND
# Leaves with wiring outside M2 to M5 are routed again alone, held to those
# layers, in a session of their own (flow/scripts/leaf_mend_session.tcl),
# since the router keeps the design and layers of its first call in a
# session. Should the mend fail, the leaves keep their wires, and the
# conformance check reports them. Otherwise the mended design is extracted,
# and its wires give the stage's figures; its cells and nets are this
# session's.
write_db $build_dir/6_eco_unmended.odb
set ::env(LEAF_DB) $build_dir/6_eco_unmended.odb
set ::env(LEAF_OUT) $build_dir/6_eco_mended.odb
set ::env(PLATFORM_DIR) $platform_dir
file delete $build_dir/6_eco_mended.odb
if {[catch {exec openroad -no_init -no_splash -exit -threads $::route_threads -log $build_dir/logs/leaf_mend.log \
      flow/scripts/leaf_mend_session.tcl >@ stdout 2>@ stderr} message] || ![file exists $build_dir/6_eco_mended.odb]} {
  utl::warn FLW 262 "The leaf mend failed, so the leaves keep their wires: $message"
  utl::report "figure eco leaf_mend_applied 0"
  set design $build_dir/6_eco_unmended.odb
} else {
  utl::report "figure eco leaf_mend_applied 1"
  file delete $build_dir/6_eco_unmended.odb
  set design $build_dir/6_eco_mended.odb
}

# TRUNK MEND
# Trunk nets with wiring off M6/M7 farther than 1 um from their pins are
# routed again on guides lifted from their own wires, with M2 to M5 fenced
# off round them, in sessions of their own
# (flow/scripts/trunk_mend_session.tcl). A session takes the nets whose pin
# openings touch no other's; the next one takes those left, at most three
# in all. A session that leaves a violation or an open net, or no less
# wiring off M6/M7, writes nothing, and the design keeps the wires of the
# sessions before it. In a trial on run full12_c16's ECO database the
# first session took the trunk wiring off M6/M7 from 103.8 to 85.5 um, and
# moved setup at SS by -0.14 ps and hold at FF by -0.21 ps on the flow's
# extraction (runs/trunk_mend.rst).
set mend_passes 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set out $build_dir/6_eco_trunk$pass.odb
  file delete $out $out.left
  set ::env(MEND_DB) $design
  set ::env(MEND_OUT) $out
  set ::env(MEND_PASS) $pass
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::route_threads -log $build_dir/logs/trunk_mend_$pass.log \
        flow/scripts/trunk_mend_session.tcl >@ stdout 2>@ stderr} message]} {
    utl::warn FLW 273 "Trunk mend session $pass wrote nothing, so its nets keep their wires: $message"
    file delete $out $out.left
    break
  }
  if {![file exists $out.left]} {
    utl::warn FLW 274 "Trunk mend session $pass ended without its count of nets left out."
    file delete $out
    break
  }
  set stream [open $out.left]
  set left [string trim [read $stream]]
  close $stream
  file delete $out.left
  if {![file exists $out]} {
    break
  }
  file delete $design
  set design $out
  set mend_passes $pass
  if {$left == 0} {
    break
  }
}
utl::report "figure eco trunk_mend_sessions $mend_passes"

file rename -force $design $build_dir/6_eco.odb
if {$design eq "$build_dir/6_eco_unmended.odb"} {
  file copy -force $spef $build_dir/6_eco.spef
} else {
  extract_file $build_dir/6_eco.odb $build_dir/6_eco.spef
}

# REPORTS
report_stage_figures eco
