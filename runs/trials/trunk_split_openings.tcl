# Trial: one fenced trunk pass in which the openings of two nets' pins that
# overlap are split by a thin obstruction midway between the pins, so that a
# net's wire cannot run on through another net's opening. Reads
# $BUILD_DIR/$TRUNK_INPUT, writes $BUILD_DIR/$TRUNK_OUTPUT. Run from the
# project's root with BUILD_DIR and PLATFORM_DIR set.
source flow/scripts/corners.tcl
source flow/scripts/clock_trunk_route.tcl
source flow/scripts/eco_route.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/$::env(TRUNK_INPUT)
source $platform_dir/restrict/clock_rules.tcl
set_routing_layers -signal M2-M7

# Pin boxes and their windows, one entry a pin: net, box, window
proc pin_entries {nets margin} {
  set entries {}
  foreach net $nets {
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
      lappend boxes {*}[lmap bpin [$bterm getBPins] {$bpin getBBox}]
    }
    foreach box $boxes {
      set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $pin x1 y1 x2 y2
      lappend entries [list $net $pin [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
        [expr {$x2 + $margin}] [expr {$y2 + $margin}]]]
    }
  }
  return $entries
}

# Strips between the windows of two nets' pins that overlap, across the
# gap between the pins and as long as the two windows together. Pins whose
# boxes touch get none.
proc split_strips {entries width} {
  set cell 2000
  set grid {}
  set index 0
  foreach entry $entries {
    lassign [lindex $entry 2] a b c d
    for {set gx [expr {$a / $cell}]} {$gx <= $c / $cell} {incr gx} {
      for {set gy [expr {$b / $cell}]} {$gy <= $d / $cell} {incr gy} {
        dict lappend grid "$gx $gy" $index
      }
    }
    incr index
  }
  set strips {}
  set seen {}
  set touching 0
  dict for {key members} $grid {
    foreach i $members {
      foreach j $members {
        if {$j <= $i || [dict exists $seen "$i $j"]} {
          continue
        }
        dict set seen "$i $j" 1
        lassign [lindex $entries $i] net_a pin_a window_a
        lassign [lindex $entries $j] net_b pin_b window_b
        if {$net_a eq $net_b} {
          continue
        }
        lassign $window_a a1 b1 c1 d1
        lassign $window_b a2 b2 c2 d2
        if {!($a1 < $c2 && $a2 < $c1 && $b1 < $d2 && $b2 < $d1)} {
          continue
        }
        lassign $pin_a px1 py1 px2 py2
        lassign $pin_b qx1 qy1 qx2 qy2
        set gap_x [expr {max($qx1 - $px2, $px1 - $qx2)}]
        set gap_y [expr {max($qy1 - $py2, $py1 - $qy2)}]
        if {$gap_x <= 0 && $gap_y <= 0} {
          incr touching
          continue
        }
        set half [expr {$width / 2}]
        if {$gap_x >= $gap_y} {
          set middle [expr {$qx1 > $px2 ? ($px2 + $qx1) / 2 : ($qx2 + $px1) / 2}]
          lappend strips [list [expr {$middle - $half}] [expr {min($b1, $b2)}] [expr {$middle + $half}] [expr {max($d1, $d2)}]]
        } else {
          set middle [expr {$qy1 > $py2 ? ($py2 + $qy1) / 2 : ($qy2 + $py1) / 2}]
          lappend strips [list [expr {min($a1, $a2)}] [expr {$middle - $half}] [expr {max($c1, $c2)}] [expr {$middle + $half}]]
        }
      }
    }
  }
  utl::report "split strips: [llength $strips], pin pairs touching: $touching"
  return $strips
}

set trunk [trunk_route_nets]
set block [ord::get_db_block]
set in_trunk {}
foreach net $trunk {
  dict set in_trunk $net 1
}
set other {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $in_trunk $net]} {
    lappend other $net
  }
}
set held [hold_guides $other]

# FENCE WITH SPLIT OPENINGS
set fence {}
set width [ord::microns_to_dbu 0.01]
dict for {layer_name margin_um} {M2 0.1 M3 0.1 M4 0.15 M5 0.3} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set entries [pin_entries $trunk [ord::microns_to_dbu $margin_um]]
  foreach rect [die_less_windows [lmap entry $entries {lindex $entry 2}]] {
    lappend fence [odb::dbObstruction_create $block $layer {*}$rect]
  }
  foreach rect [split_strips $entries $width] {
    lappend fence [odb::dbObstruction_create $block $layer {*}$rect]
  }
}
utl::report "Clock trunk pass split_openings: [llength $trunk] nets, [llength $fence] fence obstructions"

set drc_report $build_dir/reports/route_trunk_split_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 4 -verbose 1
set violations [drt::detailed_route_num_drvs]
foreach obstruction $fence {
  odb::dbObstruction_destroy $obstruction
}
restore_guides $held
set repaired {}
if {$violations > 0} {
  set repaired [nets_in_violations $drc_report $trunk]
}
foreach net $repaired {
  dict unset in_trunk $net
}
hold_guides [dict keys $in_trunk]
utl::report "figure split_openings drc_violations $violations"
utl::report "figure split_openings nets_left [llength $repaired]"
write_db $build_dir/$::env(TRUNK_OUTPUT)
