set database $::env(DB)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "signoff/balta_frm.toml"}]

# The specification's skew budget (Clock tree section), the same for both
# clocks, both modes and both corners.
set skew_budget_ps 90.0

set misses 0

# OPEN ITEMS
source [file join [file dirname [info script]] open_items.tcl]

# MODES
# The modes and their constraints are those of the sign-off configuration,
# unless MODES gives other pairs of mode name and SDC files.
if {[info exists ::env(MODES)]} {
  set modes $::env(MODES)
} else {
  set reader {
import sys, tomllib
with open(sys.argv[1], "rb") as stream:
    for mode in tomllib.load(stream).get("mode", []):
        print(mode["name"], "{" + " ".join(mode["sdc"]) + "}")
}
  if {[catch {exec python3 -c $reader $config} modes]} {
    puts "MISS cannot read the modes of $config: $modes"
    exit 1
  }
}
if {[llength $modes] == 0 || [llength $modes] % 2 != 0} {
  puts "MISS no modes to check: $modes"
  exit 1
}

# ONE SESSION PER MODE AND CORNER
# One corner is loaded at a time, as sign-off times them.
set rows {}
set sessions 0
foreach {mode sdc_files} $modes {
  foreach corner $corners {
    set ::env(MODE) $mode
    set ::env(SDC) $sdc_files
    set ::env(CORNER) $corner
    set start [clock seconds]
    set status [catch {exec openroad -no_init -no_splash -exit flow/scripts/clock_skew.tcl 2>@1} output]
    set seconds [expr {[clock seconds] - $start}]
    set lines [split $output "\n"]
    set ended 0
    foreach line $lines {
      if {[regexp {^MISS (.*)$} $line -> message]} {
        miss $message
      } elseif {[regexp {^clock_arrival (\S+) (\S+) (\S+): sinks (\d+) min ([-0-9.]+) at (\S+) max ([-0-9.]+) at (\S+) skew ([-0-9.]+) srams (\S+)$} \
                   $line -> row_mode row_corner clock sinks low low_pin high high_pin skew srams]} {
        dict set rows $mode $corner $clock [list $sinks $low $high $skew $srams $high_pin $low_pin]
      } elseif {[regexp {^clock_pairs (\S+) (\S+) (\S+): pairs (\d+) capture early by ([-0-9.]+) .* capture late by ([-0-9.]+) } \
                   $line -> row_mode row_corner clock pairs early late]} {
        dict set rows $mode $corner $clock,pairs [list $pairs $early $late]
        puts $line
      } elseif {[regexp {^clock_skew_session } $line]} {
        puts $line
        set ended 1
      }
    }
    puts "mode $mode at $corner: [join $sdc_files {, }], $seconds s, exit status [expr {$status ? [lindex $::errorCode 2] : 0}]"
    if {!$ended || $status} {
      miss "$mode at $corner: the session did not finish; it ended with"
      foreach line [lrange $lines end-9 end] {
        puts "  $line"
      }
    }
    incr sessions
  }
}

# RESULT TABLE
puts ""
puts [format "%-6s %-6s %-9s %6s %8s %8s %8s %7s  %s" mode corner clock sinks min_ps max_ps skew_ps budget sram_ps]
foreach {mode sdc_files} $modes {
  foreach corner $corners {
    if {![dict exists $rows $mode $corner]} {
      puts [format "%-6s %-6s no result" $mode $corner]
      miss "no clock arrivals measured in $mode at $corner"
      continue
    }
    foreach {clock row} [dict get $rows $mode $corner] {
      if {[string match *,pairs $clock]} {
        continue
      }
      lassign $row sinks low high skew srams high_pin low_pin
      puts [format "%-6s %-6s %-9s %6d %8.1f %8.1f %8.1f %7.1f  %s" $mode $corner $clock $sinks $low $high $skew $skew_budget_ps $srams]
      if {$skew > $skew_budget_ps} {
        miss "$clock skew $skew ps over the $skew_budget_ps ps budget in $mode at $corner (earliest $low_pin, latest $high_pin)" clock_skew
      }
      if {![dict exists $rows $mode $corner $clock,pairs]} {
        miss "no related pairs measured for $clock in $mode at $corner"
      }
    }
  }
}
puts ""

report_stale_keys {clock_skew}
if {$misses > 0} {
  puts "CLOCK SKEW CHECK FAIL: $misses misses"
  exit 1
}
puts "CLOCK SKEW CHECK PASS"
exit 0
