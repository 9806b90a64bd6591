# Which trunk wires run beside another clock net's wire: for every segment
# over 0.4 um off M6/M7 in LOSS (a table of runs/trials/trunk_loss.tcl made
# from DB), the tree-level parity of its net and whether a wire of a net of
# the other parity runs on the next track. Run from the project's root with
# PLATFORM_DIR set.
set corners {ss}
source flow/scripts/corners.tcl
source flow/scripts/eco_route.tcl
source runs/trials/trunk_parity_route.tcl
read_db $::env(DB)
source $platform_dir/restrict/clock_rules.tcl
set block [ord::get_db_block]

# CLOCK WIRES ON M2 TO M5
set wires {}
foreach net [clock_nets] {
  if {[$net getWire] eq "NULL" || [clock_net_is_leaf $net]} {
    continue
  }
  set parity [expr {[clock_net_level $net] % 2}]
  foreach shape [lindex [net_shapes $net] 1] {
    lassign $shape piece layer x1 y1 x2 y2
    if {$layer in {M2 M3 M4 M5} && [string match wire* $piece]} {
      lappend wires [list [$net getName] $parity $layer $x1 $y1 $x2 $y2]
    }
  }
}

# SEGMENTS OFF M6/M7
set pitch [ord::microns_to_dbu 0.048]
set total {0 0 1 0}
set beside {0 0 1 0}
set stream [open $::env(LOSS)]
foreach line [split [string trim [read $stream]] "\n"] {
  lassign [split $line "\t"] name on off segments
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $::env(DB)"
  }
  set parity [expr {[clock_net_level $net] % 2}]
  foreach segment [split $segments ","] {
    lassign $segment layer x1 y1 x2 y2
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    if {$length < [ord::microns_to_dbu 0.4]} {
      continue
    }
    set vertical [expr {$y2 - $y1 > $x2 - $x1}]
    set found 0
    foreach wire $wires {
      lassign $wire other other_parity other_layer a b c d
      if {$other_layer ne $layer || $other eq [$net getName] || $other_parity == $parity} {
        continue
      }
      # next track, with some overlap along it
      if {$vertical} {
        set across [expr {abs(($a + $c) / 2 - ($x1 + $x2) / 2)}]
        set overlap [expr {min($d, $y2) - max($b, $y1)}]
      } else {
        set across [expr {abs(($b + $d) / 2 - ($y1 + $y2) / 2)}]
        set overlap [expr {min($c, $x2) - max($a, $x1)}]
      }
      if {$across == $pitch && $overlap > 0} {
        set found 1
        break
      }
    }
    dict incr total $parity $length
    if {$found} {
      dict incr beside $parity $length
    }
    puts [join [list $name $parity $segment [expr {$found ? "beside" : "-"}]] "\t"]
  }
}
close $stream
foreach parity {0 1} {
  utl::report [format "parity %d: %.1f um in segments over 0.4 um, %.1f um beside a wire of the other parity" \
    $parity [ord::dbu_to_microns [dict get $total $parity]] [ord::dbu_to_microns [dict get $beside $parity]]]
}
