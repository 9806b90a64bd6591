# Trial of the scan restitch by clock leaf (flow/scripts/restitch_by_leaf.tcl)
# on a tree stage's built database (5_cts_built.odb, before timing repair):
# the same repair as the tree stage, with RESTITCH=1 after the restitch and
# with RESTITCH=0 without it. DB names the database; BUILD_DIR takes the
# reports. Run from the project's root with the platform built.
source flow/scripts/corners.tcl
source flow/scripts/stage_figures.tcl
source flow/scripts/repair.tcl
source flow/scripts/restitch_by_leaf.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_wire_rc -clock -layers {M4 M5}
set start [clock seconds]
if {$::env(RESTITCH)} {
  restitch_chains_by_leaf 16
}
estimate_parasitics -placement
report_stage_figures trial_built
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_setup_and_hold 5 15 100 200
utl::report "figure trial repair_seconds [expr {[clock seconds] - $start}]"
report_stage_figures trial_repaired
write_db $build_dir/trial.odb
