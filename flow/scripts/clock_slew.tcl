set database $::env(DB)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc_files [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set corners {ss tt ff}
}
source flow/scripts/corners.tcl
source flow/scripts/clock_network.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
read_db $database
set block [ord::get_db_block]

set misses 0
proc miss {message} {
  global misses
  puts "MISS $message"
  incr misses
}

# CLOCK PATH LIMITS
# set_max_transition is wrapped while the constraints are read, so that every
# limit on a clock is recorded as the tool takes it. A limit on a clock
# without -clock_path or -data_path covers both, as in the tool.
set ::clock_tree_built 1
set ::clock_path_limits {}
rename set_max_transition sta_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args || "-data_path" ni $args} {
    # The flags may stand on either side of the value.
    set operands [lsearch -all -inline -not -glob $args -*]
    if {[llength $operands] != 2 || ![string is double -strict [lindex $operands 0]]} {
      utl::error FLW 226 "Cannot read set_max_transition $args."
    }
    lassign $operands value objects
    sta::parse_clk_cell_port_args $objects clocks cells ports
    foreach clock $clocks {
      set name [get_name $clock]
      if {![dict exists $::clock_path_limits $name] || $value < [dict get $::clock_path_limits $name]} {
        dict set ::clock_path_limits $name $value
      }
    }
  }
  uplevel 1 [list sta_set_max_transition {*}$args]
}
foreach sdc $sdc_files {
  read_constraints $sdc
}
rename set_max_transition {}
rename sta_set_max_transition set_max_transition

if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  utl::error FLW 224 "The time unit is not 1 ps."
}
set unlimited {}
set limit_text {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[dict exists $::clock_path_limits $name]} {
    lappend limit_text "$name [dict get $::clock_path_limits $name] ps"
  } else {
    lappend unlimited $name
    lappend limit_text "$name none"
  }
}
puts "clock_path_limit $mode: [join $limit_text {, }] (set_max_transition in [join $sdc_files {, }])"
foreach name $unlimited {
  miss "no clock-path transition limit (set_max_transition -clock_path) on $name in $mode"
}

# PARASITICS
# A routed database is extracted, one from the global route stage is
# estimated on its global routes, and a placed one at placement. The SPEF
# is read into each corner by name. Read once for all corners, it gave
# every corner after the first different slews depending on the order of
# the corners.
source $platform_dir/setRC.tcl
if {[grt::have_detailed_route $block]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file [file join [file dirname $database] clock_slew_$mode.spef]
  write_spef $spef_file
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated on global routes"
} else {
  set_wire_rc -clock -layers {M4 M5}
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}

# CLOCK NETWORK PINS
# Every input pin on a net of each clock's network, traced from the clock's
# ports: tree buffers, gates and the clock pins of registers and SRAMs. A pin
# on the network of several clocks takes the tightest of their limits.
set pin_limits {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit [expr {[dict exists $::clock_path_limits $name] ? [dict get $::clock_path_limits $name] : ""}]
  set start_nets {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      miss "clock $name has a source that is not a connected port: [get_full_name $source]"
      continue
    }
    lappend start_nets [$bterm getNet]
  }
  set network [clock_network $start_nets]
  foreach instance [lsort -unique [dict get $network unmodeled]] {
    miss "no timing model for $instance"
  }
  foreach entry [dict get $network nets] {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $pin_limits $pin_name]} {
        dict set pin_limits $pin_name $limit
      } elseif {$limit ne "" && ([dict get $pin_limits $pin_name] eq "" || $limit < [dict get $pin_limits $pin_name])} {
        dict set pin_limits $pin_name $limit
      }
    }
  }
}
if {[dict size $pin_limits] < 1000} {
  miss "only [dict size $pin_limits] clock network pins found"
}

# SLEW
# The larger of the rise and fall slews at each pin, corner by corner.
set vertices {}
foreach pin_name [dict keys $pin_limits] {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || [llength [$pin vertices]] == 0} {
    miss "no timing vertex at $pin_name"
    dict unset pin_limits $pin_name
    continue
  }
  dict set vertices $pin_name [$pin vertices]
}
set over_total 0
foreach corner $corners {
  set worst -1.0
  set worst_pin ""
  set over 0
  set free 0
  foreach {pin_name limit} $pin_limits {
    set slew 0.0
    foreach vertex [dict get $vertices $pin_name] {
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge [list $corner] max 0 3]
        if {![string is double -strict $value]} {
          utl::error FLW 225 "Slew '$value' at $pin_name in $corner cannot be read."
        }
        set slew [expr {max($slew, $value)}]
      }
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
    if {$limit eq ""} {
      incr free
    } elseif {$slew > $limit} {
      incr over
    }
  }
  incr over_total $over
  set worst_limit [expr {$worst_pin eq "" ? "" : [dict get $pin_limits $worst_pin]}]
  puts [format "clock_slew %s %s: worst %.1f ps at %s (limit %s), %d of %d pins over their limit, %d without one, %s" \
    $mode $corner $worst $worst_pin [expr {$worst_limit eq "" ? "none" : "$worst_limit ps"}] \
    $over [dict size $pin_limits] $free $parasitics]
}

# RESULT
if {$misses > 0} {
  utl::error FLW 223 "$misses misses in the clock-pin slew check in $mode."
}
if {$over_total > 0} {
  utl::error FLW 222 "$over_total clock network pin slews over their limit in $mode."
}
