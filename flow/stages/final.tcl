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
# to the wires. A gap beside an SLVT cell takes an SLVT filler (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# NET NAMES
# A net named like a cell reads as one name declared twice in the netlist,
# and its SPEF nodes as that cell's pins. The stages name new nets apart,
# so this finds none unless a tool made one.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::report "Nets renamed apart from their driver: $renamed"

# FINAL DATABASE
write_db $build_dir/7_final.odb
write_def $build_dir/final.def

# REPORTS
extract_wires $build_dir/7_final.spef
report_stage_figures final
