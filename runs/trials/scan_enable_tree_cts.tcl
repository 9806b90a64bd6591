# Rebuilds the scan enable tree alone on a tree database (DB, propagated clocks) with the tree script
# TREE and the constraints SDC, and counts the failing enable pins of flops and of clock gates at SS with
# placement parasitics. For runs/scan_enable_timing.rst.
source flow/scripts/corners.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
source $::env(TREE)
estimate_parasitics -placement
set wf 0; set wg 0; set nf 0; set ng 0
foreach p [find_timing_paths -from [get_ports scan_en] -path_delay max -corner ss -group_path_count 30000 -endpoint_path_count 1 -slack_max 0] {
  set s [expr {[$p slack]*1e12}]
  if {[string match *icg* [get_full_name [$p pin]]]} { incr ng; set wg [expr {min($wg,$s)}] } else { incr nf; set wf [expr {min($wf,$s)}] }
}
puts [format "RESULT flops failing %d worst %.1f; gates failing %d worst %.1f" $nf $wf $ng $wg]
