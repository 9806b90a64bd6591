source flow/scripts/corners.tcl
source flow/scripts/stage_figures.tcl
source flow/scripts/repair.tcl
source flow/scripts/port_buffers.tcl
source flow/scripts/scan_enable_nets.tcl
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# CLOCK LAYERS
# Trunk nets above the last buffer level take the double-spaced rule and
# M6/M7. Leaves and signals route on M2 to M7; M1 serves pin access only,
# and M8/M9 carry the grid.
source $platform_dir/restrict/clock_rules.tcl

# CLOCK LEAVES ACROSS BANKS
# A leaf whose registers lie across an SRAM bank from its buffer cannot
# cross the bank on the leaf layers, and one that reaches far is slow, so
# such registers get a buffer of their own on the trunk net. This is done
# here rather than in the tree stage: there, placement estimates of the
# trunk's crossing gave up to 67 ps of skew that hold repair could not
# close (one endpoint stuck at -67.7 ps through 11,000 iterations).
source flow/scripts/split_clock_leaves.tcl
if {[llength [split_clock_leaves]] > 0} {
  source $platform_dir/restrict/padding.tcl
  detailed_placement
  check_placement -verbose
}
apply_clock_trunk_rule

# SCAN ENABLE BRANCHES
# scan_en runs from the north-west corner to the far side of the block
# within 452 ps (specification, Clocks and modes). The branch nets of its
# tree, those that drive tree buffers, take the clock layer range (M6/M7)
# in the first global route, where the wire has about a third of the
# resistance of the signal average (build/platform/asap7/setRC.tcl), and
# are signal nets again before anything else reads them. Their guides then
# keep the detailed router on M6/M7 by cost, as for the trunk before its
# own pass.
lassign [scan_enable_tree_nets] scan_enable_branches scan_enable_nets
foreach net $scan_enable_branches {
  $net setSigType CLOCK
}
utl::report "figure global_route scan_enable_branch_nets [llength $scan_enable_branches]"

# CAPACITY
# M6 and M7 already lose one track in four to the reserved obstructions, so
# they keep all that is left. With 0.05 there, three overflow iterations on
# the first tree left 69 overflows on M6 over RX bank 0, and none without.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# Returns the total overflow of the last congestion table in a log.
proc route_overflow {log} {
  set overflow ""
  foreach {line total} [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log] {
    set overflow $total
  }
  if {$overflow eq ""} {
    utl::error FLW 231 "No congestion table in the global route log."
  }
  return $overflow
}

# GLOBAL ROUTE
# Congestion is allowed here so that an overflow is reported and the
# database kept for a look, and then stops the stage.
pin_access
utl::teeStringBegin
global_route -congestion_report_file $build_dir/reports/congestion.rpt -allow_congestion -verbose
set log [utl::teeStringEnd]
foreach net $scan_enable_branches {
  $net setSigType SIGNAL
}
set overflow [route_overflow $log]
utl::report "figure global_route overflow $overflow"
# A congested trunk net is routed here without its spacing rule, with only
# a warning (GRT-0273). The database keeps the rule for the detailed
# router, whose guides are then narrower than the rule needs.
utl::report "figure global_route trunk_nets_routed_without_rule [regexp -all {GRT-0273} $log]"
if {$overflow > 0} {
  write_db $build_dir/6_grt_overflow.odb
  utl::error FLW 232 "Global route overflow $overflow, see $build_dir/reports/congestion.rpt"
}
estimate_parasitics -global_routing
report_stage_figures global_route_first

# TIMING REPAIR
# Electrical limits first, then setup and hold on global-route wires.
global_route -start_incremental
# A margin of 10% of the slew and capacitance limits covers the change from
# global routes to extracted wires (7 pins up to 1.3 ps over 320 ps at SS in
# run full_c16, which repaired with no margin).
repair_design -slew_margin 10 -cap_margin 10
# The enable's tree is held from this repair. Without that, the repair of
# run full15_c16's fifth start stopped in the incremental global route with
# GRT-0228 (an edge usage of 65535); held, the same stage ran to its end
# (runs/scan_enable_timing.rst). The ECO stage repairs what the tree still
# misses on extracted wires.
set scan_enable_held [lmap net $scan_enable_nets {sta::find_net [$net getName]}]
set_dont_touch $scan_enable_held
repair_setup_and_hold 0 10 100 200
unset_dont_touch $scan_enable_held
buffer_bare_ports global_route
source $platform_dir/restrict/padding.tcl
detailed_placement
check_placement -verbose
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt -allow_congestion -verbose
set overflow [route_overflow [utl::teeStringEnd]]
utl::report "figure global_route_repaired overflow $overflow"
if {$overflow > 0} {
  write_db $build_dir/6_grt_overflow.odb
  utl::error FLW 233 "Overflow $overflow after timing repair, see $build_dir/reports/congestion_repair.rpt"
}
global_connect
check_supplies

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell, so the check finds
# nothing; a violation would be repaired here.
check_antennas -report_file $build_dir/reports/global_route_antennas.rpt
set antenna_violations [ant::antenna_violation_count]
utl::report "figure global_route antenna_violations $antenna_violations"
if {$antenna_violations > 0} {
  repair_antennas -iterations 3
}

# LEAF GUIDES
lower_clock_leaf_guides

estimate_parasitics -global_routing
report_stage_figures global_route

write_db $build_dir/6_grt.odb
