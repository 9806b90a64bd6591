# Worst scan_en paths into the ring and core domains at SS on a tree database (DB) with the constraints
# file SDC, both corners loaded as in the flow. For runs/scan_enable_timing.rst; the bound with the mean
# added back is runs/trials/scan_enable_ring_bound.sdc.
source flow/scripts/corners.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
report_checks -from [get_ports scan_en] -to [get_clocks ring_clk] -path_delay max -corner ss -format full_clock_expanded
report_checks -from [get_ports scan_en] -to [get_clocks core_clk] -path_delay max -corner ss -format end -group_path_count 3
report_checks -path_delay max -corner ss -format end -group_path_count 5
