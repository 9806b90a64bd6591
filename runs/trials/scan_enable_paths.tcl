# Worst scan_en setup and hold slack at SS and FF, both corners in one session, on DB with the
# constraints file SDC (TAG names the case; BUILT=1 after the clock tree, GRT=1 for global-route
# parasitics). "no path timed" when no path starts at scan_en. For runs/scan_enable_timing.rst.
set corners {ss ff}
source flow/scripts/corners.tcl
read_db $::env(DB)
if {[info exists ::env(BUILT)]} { set ::clock_tree_built 1 }
source $::env(SDC)
source $platform_dir/setRC.tcl
if {[info exists ::env(GRT)]} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
foreach corner {ss ff} {
  foreach side {max min} {
    puts "=== $::env(TAG) $corner $side"
    report_checks -from [get_ports scan_en] -path_delay $side -corner $corner -format end -group_path_count 2
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts "scan_en $corner $side: no path timed"
    } else {
      set worst [lindex [lsort -real -index 1 [lmap p $paths {list $p [$p slack]}]] 0 1]
      puts [format "scan_en %s %s: worst slack %.1f ps over %d path groups" $corner $side [expr {$worst * 1e12}] [llength $paths]]
    }
  }
}
