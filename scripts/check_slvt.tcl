set misses 0
set limit_pct 28.0

# OPEN ITEMS
source [file join [file dirname [info script]] open_items.tcl]

# DATABASE
# A database already in memory is checked as it stands, so a test case can
# change it before sourcing this script.
if {[ord::get_db_block] eq "NULL"} {
  set database $::env(DB)
  if {[catch {read_db $database} error]} {
    puts "MISS cannot read $database: $error"
    exit 1
  }
} else {
  set database "[[ord::get_db_block] getName] in memory"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "MISS no block in $database"
  exit 1
}

# THRESHOLD VOLTAGE COUNT
# Every standard-cell instance counts, physical-only cells included; macros
# do not. A physical-only cell (tap, fill, decap) has no signal pin.
set macros 0
set cells 0
set slvt 0
set logic_cells 0
set logic_slvt 0
set flavours {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr unknown $name
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  incr cells
  dict incr flavours $flavour
  if {$flavour eq "SL"} {
    incr slvt
  }
  if {$signal_pins > 0} {
    incr logic_cells
    if {$flavour eq "SL"} {
      incr logic_slvt
    }
  }
}

if {[dict size $unknown] > 0} {
  miss "[dict size $unknown] masters without an ASAP7 threshold suffix, e.g. [lrange [dict keys $unknown] 0 4]"
}
if {$cells == 0 || $logic_cells == 0} {
  miss "no standard-cell instances in $database"
  puts "SLVT CHECK FAIL: $misses misses"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set logic_share [expr {100.0 * $logic_slvt / $logic_cells}]
puts "database: $database"
puts "threshold_mix: [join [lmap flavour {SL L R} {format "%s %d" $flavour [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]}] {, }] ($macros macros not counted)"
puts [format "slvt_share: %.2f%% (%d of %d standard-cell instances), limit %.0f%%" $share $slvt $cells $limit_pct]
puts [format "slvt_share_logic: %.2f%% (%d of %d, taps, fill and decap left out)" $logic_share $logic_slvt $logic_cells]
if {$share > $limit_pct} {
  miss [format "SLVT share %.2f%% is over %.0f%% of instances" $share $limit_pct] slvt_share
}

# RESULT
report_stale_keys {slvt_share}
if {$misses > 0} {
  puts "SLVT CHECK FAIL: $misses misses"
  exit 1
}
puts "SLVT CHECK PASS"
exit 0
