# One session for each corner, because with several corners loaded the fast
# timing view took the slow corner's clock-to-output.
set corners [list $::env(VIEW_CORNER)]
source flow/scripts/corners.tcl
# The view times the functional mode, with the scan enable held low.
unset ::flow_shift_paths
read_db $build_dir/7_final.odb
set views $build_dir/views
file mkdir $views

# CONSTRAINTS
# The clock ports' driving cell would count into every arc of the timing
# view, about 25 ps, so the view is written without it.
set stream [open constraints/func.sdc]
set text [read $stream]
close $stream
if {![regsub -line {^set_driving_cell .*\{clk ring_clk\}.*$} $text {} text]} {
  utl::error FLW 251 "No clock port driving cell found in constraints/func.sdc."
}
set stream [open $views/func_view.sdc w]
puts $stream $text
close $stream
set ::clock_tree_built 1
read_constraints $views/func_view.sdc
source $platform_dir/setRC.tcl

# TIMING VIEW
read_spef -corner $::env(VIEW_CORNER) $build_dir/7_final.spef
write_timing_model -scene $::env(VIEW_CORNER) -library_name balta_frm_[string tolower $::env(VIEW_CORNER)] \
  $views/balta_frm_[string tolower $::env(VIEW_CORNER)].lib

# PHYSICAL VIEWS AND NETLIST
# Written once, with the typical corner.
if {$::env(VIEW_CORNER) eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $views/balta_frm.lef
  write_verilog $views/balta_frm.v
  file copy -force constraints/func.sdc $views/balta_frm_func.sdc
  file copy -force constraints/shift.sdc $views/balta_frm_shift.sdc
  file copy -force $build_dir/7_final.spef $views/balta_frm.spef
  file copy -force $build_dir/final.gds $views/balta_frm.gds
}
