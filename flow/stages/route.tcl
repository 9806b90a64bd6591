source flow/scripts/corners.tcl
source flow/scripts/stage_figures.tcl
source flow/scripts/extract.tcl

# The detailed router is the one step that gains from more threads.
set_thread_count $::route_threads

# CLOCK TRUNK
# The trunk nets are routed first, alone and fenced off M2 to M5 away from
# their pins, in three sessions of their own (even tree levels, odd levels,
# and the repair of what those two left). The router keeps the design that it
# read at its first call in a session and does not see an obstruction made
# or removed later. In trials a fence made after pin_access was ignored, and
# a main route in the fence's session ran several times slower than in a
# fresh one after the fence had gone.
foreach {pass input output} {even 6_grt.odb 6_trunk_even.odb odd 6_trunk_even.odb 6_trunk_odd.odb
    repair 6_trunk_odd.odb 6_trunk.odb} {
  set ::env(TRUNK_PASS) $pass
  set ::env(TRUNK_INPUT) $input
  set ::env(TRUNK_OUTPUT) $output
  exec openroad -no_init -no_splash -exit -threads $::route_threads -log $build_dir/logs/route_trunk_$pass.log \
    flow/scripts/clock_trunk_session.tcl >@ stdout 2>@ stderr
}

read_db $build_dir/6_trunk.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl

# DETAILED ROUTE
# The router follows the global guides, with the leaf guides already lowered
# to M5. The trunk nets come routed and without guides, so the router routes
# round them and leaves them as they are. A trunk net that the trunk pass
# left in a violation keeps its guides and is repaired here.
set_routing_layers -signal M2-M7
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
utl::report "figure route drc_violations $violations"

check_antennas -report_file $build_dir/reports/route_antennas.rpt
utl::report "figure route antenna_violations [ant::antenna_violation_count]"

write_db $build_dir/6_route.odb

# REPORTS
# Extraction comes after the database is written, because it drops the
# router's patches from the session.
extract_wires $build_dir/6_route.spef
report_stage_figures route
