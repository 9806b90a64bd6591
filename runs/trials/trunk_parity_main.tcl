source flow/scripts/corners.tcl
set_thread_count $::env(THREADS)

# MAIN ROUTE AFTER THE TRUNK PASSES
# As in the route stage: the trunk nets without guides are left as they
# are, and the ones still in a violation are repaired under their guides.
read_db $build_dir/$::env(ROUTE_INPUT)
set_routing_layers -signal M2-M7
detailed_route \
  -output_drc $build_dir/reports/route_main_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
utl::report "figure route drc_violations [drt::detailed_route_num_drvs]"
write_db $build_dir/$::env(ROUTE_OUTPUT)
