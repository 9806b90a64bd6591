set corners {ss tt ff}
source flow/scripts/corners.tcl
source flow/scripts/stage_figures.tcl
source flow/scripts/extract.tcl
read_db $build_dir/6_eco.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl

# FILL
# Plain fillers only: decap cells placed after routing can break spacing
# to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# FINAL DATABASE
write_db $build_dir/7_final.odb
write_def $build_dir/final.def

# REPORTS
extract_wires $build_dir/7_final.spef
report_stage_figures final
