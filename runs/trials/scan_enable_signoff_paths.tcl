# Worst scan_en setup and hold slack in func at one corner (CORNER: ss or ff), one corner a session as
# sign-off reads it: the final database DB, the constraints file SDC (TAG names the case) and the
# parasitics that the sign-off run extracted for that corner (SPEF), read after the constraints.
# "no path timed" when no path starts at scan_en. For runs/scan_enable_timing.rst.
set corners [list $::env(CORNER)]
source flow/scripts/corners.tcl
read_db $::env(DB)
set ::clock_tree_built 1
source $::env(SDC)
read_spef $::env(SPEF)
foreach side {max min} {
  puts "=== $::env(TAG) $::env(CORNER) $side"
  report_checks -from [get_ports scan_en] -path_delay $side -format end -group_path_count 3
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "scan_en $::env(CORNER) $side: no path timed"
  } else {
    set worst [lindex [lsort -real -index 1 [lmap p $paths {list [get_full_name [$p pin]] [$p slack]}]] 0]
    puts [format "scan_en %s %s: worst slack %.1f ps at %s over %d path groups" $::env(CORNER) $side \
      [expr {[lindex $worst 1] * 1e12}] [lindex $worst 0] [llength $paths]]
  }
}
