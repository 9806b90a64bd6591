# The global route stage (flow/stages/global_route.tcl as at 1b2dabb) up to its first estimate, on
# BUILD_DIR/5_cts.odb, then the scan_en paths and the count of failing enable pins, without repair. For
# runs/scan_enable_timing.rst.
source flow/scripts/corners.tcl
source flow/scripts/stage_figures.tcl
source flow/scripts/repair.tcl
source flow/scripts/port_buffers.tcl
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
write_db $build_dir/6_grt_trial.odb
foreach corner {ss ff} {
  report_checks -from [get_ports scan_en] -path_delay max -corner $corner -format end -group_path_count 5
}
report_checks -from [get_ports scan_en] -path_delay max -corner ss -fields {slew cap fanout} -digits 1
set se 0; set gate 0; set other 0
foreach p [find_timing_paths -path_delay max -corner ss -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [$p pin]]
  if {[string match */SE $pin]} { if {[string match *icg* $pin]} {incr gate} else {incr se} } else { incr other }
}
puts "failing at SS: flop SE $se, gate SE $gate, other $other"
