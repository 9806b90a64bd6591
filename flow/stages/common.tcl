# THREADS
# Every stage sets its thread count from here, whatever the command line
# gives, so that a rerun repeats its database and a new count reruns the
# stages. The stages up to placement run on eight threads, the later ones on
# six, and the detailed router on twelve.
set ::place_threads 8
set ::flow_threads 6
set ::route_threads 12

# A name in the constraints that matches nothing stops the stage, because
# the constraint it carries would be lost without a word.
proc read_constraints {sdc} {
  utl::teeStringBegin
  source $sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $messages line]} {
    utl::error FLW 101 "$sdc: $line"
  }
}

# Every endpoint constrained, no unclocked register, no loop.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set report [string trim [utl::teeStringEnd]]
  if {$report ne ""} {
    utl::error FLW 102 "check_setup is not clean"
  }
}

# Every supply pin on a net. check_power_grid looks at the grid's shapes
# only, so a cell whose VDD or VSS pin hangs open would pass it.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 103 "[llength $open] supply pins unconnected: [lrange $open 0 4]"
  }
}
