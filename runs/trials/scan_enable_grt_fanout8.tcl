# Trial for runs/scan_enable_timing.rst: runs/trials/scan_enable_grt_sides.tcl with the tree rebuilt by
# runs/trials/scan_enable_tree_fanout8.tcl.
source flow/scripts/corners.tcl
source flow/scripts/stage_figures.tcl
source flow/scripts/repair.tcl
source flow/scripts/port_buffers.tcl
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# TRIAL: the tree rebuilt and legalized.
source runs/trials/scan_enable_tree_fanout8.tcl
source $platform_dir/restrict/padding.tcl
detailed_placement
check_placement -verbose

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

# TRIAL: branch nets of the scan_en tree on the clock layer range.
proc scan_enable_branch_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set branches {}
  set all {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend all $net
    set feeds 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        incr feeds
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {$feeds > 0 && [llength [$net getBTerms]] == 0} {
      lappend branches $net
    }
  }
  return [list $branches $all]
}
lassign [scan_enable_branch_nets] branch_nets tree_db_nets
foreach net $branch_nets { $net setSigType CLOCK }
utl::report "trial: [llength $branch_nets] scan_en branch nets of [llength $tree_db_nets] on the clock layers"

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
foreach net $branch_nets { $net setSigType SIGNAL }
set layer_count {}
foreach net $branch_nets {
  foreach guide [$net getGuides] { dict incr layer_count [[$guide getLayer] getName] }
}
utl::report "trial: branch guide layers $layer_count"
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
foreach corner {ss ff} { report_checks -from [get_ports scan_en] -path_delay max -corner $corner -format end -group_path_count 3 }
report_checks -from [get_ports scan_en] -path_delay max -corner ss -group_path_count 1 -fields {cap slew fanout} -digits 1
report_checks -from [get_ports scan_en] -to [get_cells -hier -filter "ref_name =~ ICG*"] -path_delay max -corner ss -group_path_count 1 -fields {cap slew fanout} -digits 1
foreach corner {ss ff} { report_checks -from [get_ports scan_en] -path_delay min -corner $corner -format end -group_path_count 3 }

# TIMING REPAIR
# Electrical limits first, then setup and hold on global-route wires.
global_route -start_incremental
# A margin of 10% of the slew and capacitance limits covers the change from
# global routes to extracted wires (7 pins up to 1.3 ps over 320 ps at SS in
# run full_c16, which repaired with no margin).
repair_design -slew_margin 10 -cap_margin 10
set tree_nets [lmap net $tree_db_nets {sta::find_net [$net getName]}]
set_dont_touch $tree_nets
repair_setup_and_hold 0 10 100 200
unset_dont_touch $tree_nets
foreach corner {ss ff} { report_checks -from [get_ports scan_en] -path_delay max -corner $corner -format end -group_path_count 3 }
report_checks -path_delay max -corner ss -format end -group_path_count 5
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

write_db $build_dir/6_grt_trial.odb
