# Rebuilds the scan enable tree alone on a placed database (build/balta_frm/4_place.odb) with the tree
# script named by TREE, and reports the worst scan_en paths at SS with placement parasitics and ideal
# clocks. For runs/scan_enable_timing.rst.
source flow/stages/load.tcl
read_db build/balta_frm/4_place.odb
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_thread_count 4
source $::env(TREE)
estimate_parasitics -placement
report_checks -from [get_ports scan_en] -path_delay max -group_path_count 3 -format end
report_checks -from [get_ports scan_en] -path_delay max -fields {slew cap fanout} -digits 1
report_tns
