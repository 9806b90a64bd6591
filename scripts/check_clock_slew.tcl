set database $::env(DB)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss tt ff}}]
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "signoff/balta_frm.toml"}]

set misses 0

# OPEN ITEMS
source [file join [file dirname [info script]] open_items.tcl]

source [file join [file dirname [info script]] check_modes.tcl]

# ONE SESSION PER MODE
# Each mode is timed in its own OpenROAD session, at every corner.
set rows {}
foreach {mode sdc_files} $modes {
  set ::env(MODE) $mode
  set ::env(SDC) $sdc_files
  set ::env(CORNERS) $corners
  set start [clock seconds]
  set status [catch {exec openroad -no_init -no_splash -exit flow/scripts/clock_slew.tcl 2>@1} output]
  set seconds [expr {[clock seconds] - $start}]
  set lines [split $output "\n"]
  set found 0
  foreach line $lines {
    if {[regexp {^clock_path_limit } $line]} {
      puts $line
    } elseif {[regexp {^MISS (no clock-path transition limit .*)$} $line -> message]} {
      miss $message clock_path_limit
    } elseif {[regexp {^MISS (.*)$} $line -> message]} {
      miss $message
    } elseif {[regexp {^clock_slew (\S+) (\S+): worst ([0-9.]+) ps at (\S+) \(limit ([^)]*)\), (\d+) of (\d+) pins over their limit, (\d+) without one, (.*)$} \
                 $line -> row_mode corner worst pin limit over pins free parasitics]} {
      dict set rows $mode $corner [list $worst $pin $limit $over $pins $free $parasitics]
      incr found
    }
  }
  puts "mode $mode: [join $sdc_files {, }], $seconds s, exit status [expr {$status ? [lindex $::errorCode 2] : 0}]"
  if {$found != [llength $corners]} {
    miss "$mode: $found of [llength $corners] corners measured; the session ended with"
    foreach line [lrange $lines end-9 end] {
      puts "  $line"
    }
  }
}

# RESULT TABLE
puts ""
puts [format "%-6s %-6s %9s %9s %7s %7s  %s" mode corner worst_ps limit over pins pin]
foreach {mode sdc_files} $modes {
  foreach corner $corners {
    if {![dict exists $rows $mode $corner]} {
      puts [format "%-6s %-6s %9s" $mode $corner "no result"]
      continue
    }
    lassign [dict get $rows $mode $corner] worst pin limit over pins free parasitics
    puts [format "%-6s %-6s %9.1f %9s %7d %7d  %s" $mode $corner $worst $limit $over $pins $pin]
  }
}
puts ""
foreach {mode sdc_files} $modes {
  foreach corner $corners {
    if {![dict exists $rows $mode $corner]} {
      continue
    }
    lassign [dict get $rows $mode $corner] worst pin limit over pins free parasitics
    if {$over > 0} {
      miss "$over of $pins clock network pins over their clock-path transition limit in $mode at $corner ($parasitics)" clock_path_limit
    }
  }
}

report_stale_keys {clock_path_limit}
if {$misses > 0} {
  puts "CLOCK SLEW CHECK FAIL: $misses misses"
  exit 1
}
puts "CLOCK SLEW CHECK PASS"
exit 0
