# Where the trunk wiring off M6/M7 lies: for every clock net above the final
# stage of DB, its wiring on M6/M7, its wiring elsewhere farther than 1 um
# from its pins (the conformance check's measure and its own wire reading,
# taken from scripts/check_conformance.tcl), the segments of the latter, and
# every pin of every clock net. Writes OUT (nets) and OUT.pins. Run from the
# project's root with PLATFORM_DIR set; runs/trials/trunk_loss.py reads both.
set corners {ss}
source flow/scripts/corners.tcl
source flow/scripts/clock_network.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set stream [open scripts/check_conformance.tcl]
set text [read $stream]
close $stream
if {![regexp {\nproc wire_shapes \{net\} \{.*?\n\}\n} $text wire_proc]} {
  error "no wire_shapes in scripts/check_conformance.tcl"
}
eval $wire_proc
set access [ord::microns_to_dbu 1.0]
set network [clock_network [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]]
set out [open $::env(OUT) w]
set pins_out [open $::env(OUT).pins w]
foreach entry [dict get $network nets] {
  lassign $entry net leaf
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins $box
    puts $pins_out [join [list [$net getName] $leaf [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
  }
  if {$leaf} {
    continue
  }
  set upper 0
  set lower 0
  set segments {}
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2 kind
    if {$kind eq "via"} {
      continue
    }
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    if {$layer in {M6 M7}} {
      incr upper $length
      continue
    }
    set near 0
    foreach pin $pins {
      if {$x1 >= [$pin xMin] - $access && $x2 <= [$pin xMax] + $access
          && $y1 >= [$pin yMin] - $access && $y2 <= [$pin yMax] + $access} {
        set near 1
        break
      }
    }
    if {!$near} {
      incr lower $length
      lappend segments "$layer $x1 $y1 $x2 $y2"
    }
  }
  puts $out [join [list [$net getName] $upper $lower [join $segments ,]] "\t"]
}
close $out
close $pins_out
