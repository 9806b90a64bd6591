# Whose fence openings a trunk wire off M6/M7 runs through: for every
# segment over 0.4 um in LOSS (a table of runs/trials/trunk_loss.tcl made
# from DB, a database after the even and odd passes), the openings of the
# net's own pins, of other nets of the same level parity (open in the same
# pass), and the windows round earlier nets' wires (open in the odd pass),
# with the route stage's margins. Run from the project's root with
# PLATFORM_DIR set.
set corners {ss}
source flow/scripts/corners.tcl
source flow/scripts/clock_trunk_route.tcl
source flow/scripts/eco_route.tcl
read_db $::env(DB)
source $platform_dir/restrict/clock_rules.tcl
set block [ord::get_db_block]
set openings {M2 0.1 M3 0.1 M4 0.15 M5 0.3}
set wire_margins {M2 {0.05 0.05} M3 {0.05 0.05} M4 {0.1 0.17} M5 {0.1 0.17}}

proc overlaps {window x1 y1 x2 y2} {
  lassign $window a b c d
  expr {$a < $x2 && $c > $x1 && $b < $y2 && $d > $y1}
}

set parity_of {}
foreach net [trunk_route_nets] {
  dict set parity_of $net [expr {[clock_net_level $net] % 2}]
}
foreach net [trunk_nets_routed] {
  dict set parity_of $net [expr {[clock_net_level $net] % 2}]
}

set sums {}
set stream [open $::env(LOSS)]
foreach line [split [string trim [read $stream]] "\n"] {
  lassign [split $line "\t"] name on off segments
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $::env(DB)"
  }
  set parity [dict get $parity_of $net]
  foreach segment [split $segments ","] {
    lassign $segment layer x1 y1 x2 y2
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    if {$length < [ord::microns_to_dbu 0.4] || $layer ni {M2 M3 M4 M5}} {
      continue
    }
    set margin [ord::microns_to_dbu [dict get $openings $layer]]
    set same 0
    set own 0
    dict for {other other_parity} $parity_of {
      if {$other_parity != $parity} {
        continue
      }
      foreach window [pin_windows [list $other] $margin] {
        if {[overlaps $window $x1 $y1 $x2 $y2]} {
          if {$other eq $net} {
            set own 1
          } else {
            incr same
          }
          break
        }
      }
    }
    set earlier 0
    if {$parity == 1} {
      lassign [dict get $wire_margins $layer] lateral end
      dict for {other other_parity} $parity_of {
        if {$other_parity != 0} {
          continue
        }
        foreach window [routed_wire_windows [list $other] $layer [ord::microns_to_dbu $lateral] [ord::microns_to_dbu $end]] {
          if {[overlaps $window $x1 $y1 $x2 $y2]} {
            incr earlier
            break
          }
        }
      }
    }
    set kind [expr {$same > 0 ? "same-parity openings" : ($earlier > 0 ? "earlier wires only" : ($own ? "own openings only" : "no opening"))}]
    dict incr sums "$parity $kind" $length
    puts [join [list $name $parity $segment $own $same $earlier $kind] "\t"]
  }
}
close $stream
dict for {key length} $sums {
  utl::report [format "parity %s: %.1f um" $key [ord::dbu_to_microns $length]]
}
