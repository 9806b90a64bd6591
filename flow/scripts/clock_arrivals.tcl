# CLOCK ARRIVALS
# The rising-edge arrival at every register and SRAM clock pin of each
# clock, one corner loaded, with the mode's constraints and parasitics in
# place. Every sink of a clock takes the same late derate, so the spread
# is that of the tree and the derates stay with the timing checks. Prints
# one "clock_arrival" line per clock and one "clock_pairs" line for the
# register-to-register paths of each clock, and returns the number of
# sinks that had no arrival.
source flow/scripts/clock_network.tcl

proc clock_sink_pins {clock} {
  set block [ord::get_db_block]
  set start_nets {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend start_nets [$bterm getNet]
    }
  }
  set sinks {}
  foreach entry [dict get [clock_network $start_nets] nets] {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend sinks [list $name sram]
      } elseif {[get_property [sta::find_pin $name] is_register_clock]} {
        lappend sinks [list $name register]
      }
    }
  }
  return $sinks
}

proc rise_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set arrival ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} {
      set arrival [sta::format_time [$path arrival] 3]
    }
  }
  return $arrival
}

# The measured clock pin of the instance that holds a path's start or end
# pin, or nothing for a port or a clock gate. The timer's names carry no
# escapes, so they are looked up in timer_names, which gives the database
# name that the arrivals are kept under.
proc sink_of_pin {timer_names pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  foreach clock_pin [get_pins -quiet -of_objects $cell] {
    if {[dict exists $timer_names [get_full_name $clock_pin]]} {
      return [dict get $timer_names [get_full_name $clock_pin]]
    }
  }
  return ""
}

proc report_clock_arrivals {mode corner} {
  sta::find_timing_cmd 1
  set unmeasured 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set timer_names {}
    set low {}
    set high {}
    set srams {}
    foreach sink [clock_sink_pins $clock] {
      lassign $sink pin_name kind
      set arrival [rise_arrival $pin_name]
      if {$arrival eq ""} {
        puts "MISS no rising clock arrival at $pin_name ($name, $mode, $corner)"
        incr unmeasured
        continue
      }
      dict set arrivals $pin_name $arrival
      dict set timer_names [get_full_name [sta::find_pin $pin_name]] $pin_name
      if {$low eq "" || $arrival < [lindex $low 0]} {
        set low [list $arrival $pin_name]
      }
      if {$high eq "" || $arrival > [lindex $high 0]} {
        set high [list $arrival $pin_name]
      }
      if {$kind eq "sram"} {
        lappend srams $arrival
      }
    }
    if {[dict size $arrivals] == 0} {
      puts "MISS clock $name has no measured sink in $mode at $corner"
      incr unmeasured
      continue
    }
    set sram_text [expr {[llength $srams] == 0 ? "none" :
      [format "%.1f..%.1f" [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]}]
    puts [format "clock_arrival %s %s %s: sinks %d min %.1f at %s max %.1f at %s skew %.1f srams %s" \
      $mode $corner $name [dict size $arrivals] [lindex $low 0] [lindex $low 1] \
      [lindex $high 0] [lindex $high 1] [expr {[lindex $high 0] - [lindex $low 0]}] $sram_text]

    # Related pairs: the worst setup path into each register of this
    # clock from a register of the same clock, capture minus launch.
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -from $clock -to $clock]
    set pairs 0
    set early {0.0 "" ""}
    set late {0.0 "" ""}
    foreach end $ends {
      set launch [sink_of_pin $timer_names [get_property $end startpoint]]
      set capture [sink_of_pin $timer_names [get_property $end endpoint]]
      if {$launch eq "" || $capture eq ""} {
        continue
      }
      incr pairs
      set difference [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
      if {$difference < [lindex $early 0]} {
        set early [list $difference $launch $capture]
      }
      if {$difference > [lindex $late 0]} {
        set late [list $difference $launch $capture]
      }
    }
    puts [format "clock_pairs %s %s %s: pairs %d capture early by %.1f (%s to %s) capture late by %.1f (%s to %s)" \
      $mode $corner $name $pairs [expr {-[lindex $early 0]}] [lindex $early 1] [lindex $early 2] \
      [lindex $late 0] [lindex $late 1] [lindex $late 2]]
  }
  return $unmeasured
}
