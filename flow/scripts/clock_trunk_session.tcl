source flow/scripts/corners.tcl
source flow/scripts/clock_trunk_route.tcl

# The detailed router is the one step that gains from more threads.
set_thread_count $::route_threads

read_db $build_dir/6_grt.odb
source $platform_dir/restrict/clock_rules.tcl

# CLOCK TRUNK
# The openings round the trunk pins are 0.1 um on M2 and M3, 0.15 um on M4
# and 0.3 um on M5. With 0.3 um on every layer, openings of neighbouring
# trunk cells touched, and 21 of the 30.5 um left off M6/M7 in a window of
# the lane logic joined two pins of one net through them on M2 and M3; with
# these 8.6 um were left. Narrower openings on M4 and M5 left more (14.0 um)
# and more violations against the fence. Iterations 0 to 4 take that window
# from 335 violations to 44; the next, a stubborn-tiles pass, took 24 minutes
# there, so the rest is left to the main route (see route_clock_trunk).
set_routing_layers -signal M2-M7
route_clock_trunk $build_dir/reports/route_trunk_drc.rpt {M2 0.1 M3 0.1 M4 0.15 M5 0.3} 4

write_db $build_dir/6_trunk.odb
