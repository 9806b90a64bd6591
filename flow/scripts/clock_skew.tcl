set database $::env(DB)
set mode $::env(MODE)
set sdc_files $::env(SDC)
set corners [list $::env(CORNER)]
set corner $::env(CORNER)
source flow/scripts/corners.tcl
source flow/scripts/clock_arrivals.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
read_db $database
set block [ord::get_db_block]

# CONSTRAINTS
# The mode as sign-off reads it.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_constraints $sdc
}
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  utl::error FLW 241 "The time unit is not 1 ps."
}

# OpenSTA passes no rising edge through an ICG whose test enable is held
# at 1, so in shift mode the case analysis on scan_en is lifted here. The
# gates then pass the clock as they do in shift, and every load and
# parasitic of the tree stays as it is.
set lifted ""
if {[sta::pin_case_logic_value [sta::find_pin [get_full_name [get_ports scan_en]]]] eq "1"} {
  unset_case_analysis [get_ports scan_en]
  set lifted ", case analysis on scan_en lifted"
}

# PARASITICS
# A routed database is extracted once and the SPEF kept beside it for the
# other sessions; SPEF names a file to read instead. A database from the
# global route stage is estimated on its global routes, a placed one as
# the tree stage estimates it.
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "read from [file tail $::env(SPEF)]"
} elseif {[grt::have_detailed_route $block]} {
  # The SPEF is taken again only for a database of the same content.
  set spef_file [file join [file dirname $database] clock_skew.spef]
  set key [lindex [exec sha256sum $database] 0]
  set kept ""
  if {[file exists $spef_file.key]} {
    set stream [open $spef_file.key]
    set kept [string trim [read $stream]]
    close $stream
  }
  if {![file exists $spef_file] || $kept ne $key} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file.new
    file rename -force $spef_file.new $spef_file
    set stream [open $spef_file.key w]
    puts $stream $key
    close $stream
  }
  # Extraction alone leaves the timer on other parasitics: in run full3b_c16
  # the extracting session read the core clock at SS 134.9 ps wide and the
  # sessions that read this SPEF 159.5 ps.
  read_spef $spef_file
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated on global routes"
} else {
  set_wire_rc -clock -layers {M4 M5}
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}

set unmeasured [report_clock_arrivals $mode $corner]
puts "clock_skew_session $mode $corner: $parasitics$lifted, $unmeasured sinks unmeasured"
