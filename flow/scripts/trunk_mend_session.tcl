# TRUNK MEND (runs/trunk_mend.rst)
# The specification puts all clock wiring above the last buffer level on
# M6/M7. Run full12_c16 kept 103.8 um of trunk wiring off M6/M7 farther
# than 1 um from the pins, on 98 nets, mostly hops on M4 and M5 between pins
# of one net 1.2 to 2.6 um apart (runs/trunk_openings.rst).
#
# This session, which the ECO stage runs after its leaf mend, takes the
# routed design MEND_DB and the trunk nets with wiring off M6/M7 farther than 1 um
# from their pins (the conformance check's measure), picks, longest first,
# those whose pin openings touch no other picked net's, and routes them
# again: each gets guides made from its own wire, with every segment off
# M6/M7 lifted to M6 and M7, and M2 to M5 are fenced off round it except for
# its own openings. Every other wire stays, and a window round each of its
# shapes keeps it clear of the fence. The next session, with a fresh router,
# takes the nets left out.
#
# It writes MEND_OUT only when the router ends without a violation, every
# picked net is joined, and the trunk wiring off M6/M7 is less than before;
# otherwise it stops with an error and writes nothing (MEND_DEBUG, if set,
# names a database to write then). It writes the number of nets left out to
# MEND_OUT.left. MEND_PROBE stops after the router's first step, with its
# report.
source flow/scripts/corners.tcl
source flow/scripts/clock_trunk_route.tcl
source flow/scripts/eco_route.tcl
read_db $::env(MEND_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $platform_dir/restrict/clock_rules.tcl
set_thread_count $::route_threads
set pass $::env(MEND_PASS)

# Openings round the picked nets' pins, as in the route stage's repair pass:
# 0.45 um on M4 and M5 let a via stack step past an M5 strap over the pin.
set opening_um {M2 0.1 M3 0.1 M4 0.45 M5 0.45}
# Clearance round other wires, across and along each layer's direction, as
# in the route stage; on M2 and M3 0.1 um along the track covers the
# router's min-area patches, which the wire path walk does not return.
set clearance_um {M2 {0.05 0.1} M3 {0.05 0.1} M4 {0.1 0.17} M5 {0.1 0.17}}
# On M4 and M5 the fence reaches this far round a picked net's pins and its
# old segments off M6/M7, and the corridor this far round its M6/M7 guides;
# on M2 and M3 it reaches the low reach round its pins.
set reach_um 1.5
set corridor_um 1.0
set low_reach_um 0.6
# Picked nets' openings stand at least this far apart.
set apart_um 0.1

# Pin boxes of a net, ports included
proc mend_pin_boxes {net} {
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach bterm [$net getBTerms] {
    lappend boxes {*}[lmap bpin [$bterm getBPins] {$bpin getBBox}]
  }
  return [lmap box $boxes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

# A net's wire segments off M6/M7 and farther than 1 um from each of its
# pins, as {length {segment ...}} in dbu: a segment counts unless it lies
# inside one pin's box grown by 1 um. Via metal counts apart, as in the
# conformance check.
proc off_trunk_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {0 {}}
  }
  set segments {}
  set access [ord::microns_to_dbu 1.0]
  set pins [mend_pin_boxes $net]
  set length 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] in {M6 M7}} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      set near 0
      foreach pin $pins {
        lassign $pin px1 py1 px2 py2
        if {$x1 >= $px1 - $access && $x2 <= $px2 + $access && $y1 >= $py1 - $access && $y2 <= $py2 + $access} {
          set near 1
          break
        }
      }
      if {!$near} {
        incr length [expr {max($x2 - $x1, $y2 - $y1)}]
        lappend segments [list $x1 $y1 $x2 $y2 [[$shape getTechLayer] getName]]
      }
    }
  }
  return [list $length $segments]
}

proc off_trunk_layers {net} {
  return [lindex [off_trunk_segments $net] 0]
}

proc boxes_touch {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc grow {box margin} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Rectangles covering REGION less the given windows, by the banding of
# die_less_windows in flow/scripts/clock_trunk_route.tcl.
proc region_less_windows {region windows} {
  lassign $region rx1 ry1 rx2 ry2
  set clipped {}
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    if {$x2 > $rx1 && $x1 < $rx2 && $y2 > $ry1 && $y1 < $ry2} {
      lappend clipped [list [expr {max($x1, $rx1)}] [expr {max($y1, $ry1)}] [expr {min($x2, $rx2)}] [expr {min($y2, $ry2)}]]
    }
  }
  set edges [list $ry1 $ry2]
  foreach window $clipped {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set clipped [lsort -integer -index 1 $clipped]
  set next 0
  set active {}
  set open {}
  set rects {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    while {$next < [llength $clipped] && [lindex $clipped $next 1] < $high} {
      lappend active [lindex $clipped $next]
      incr next
    }
    set still {}
    foreach window $active {
      if {[lindex $window 3] > $low} {
        lappend still $window
      }
    }
    set active $still
    set gaps {}
    set x $rx1
    foreach window [lsort -integer -index 0 $active] {
      if {[lindex $window 0] > $x} {
        lappend gaps [list $x [lindex $window 0]]
      }
      set x [expr {max($x, [lindex $window 2])}]
    }
    if {$x < $rx2} {
      lappend gaps [list $x $rx2]
    }
    set carried {}
    foreach gap $gaps {
      dict set carried $gap [expr {[dict exists $open $gap] ? [dict get $open $gap] : $low}]
    }
    dict for {gap start} $open {
      if {![dict exists $carried $gap]} {
        lappend rects [list [lindex $gap 0] $start [lindex $gap 1] $low]
      }
    }
    set open $carried
  }
  dict for {gap start} $open {
    lappend rects [list [lindex $gap 0] $start [lindex $gap 1] $ry2]
  }
  return $rects
}

# NETS TO MEND
set off {}
set before 0
set segments_of {}
foreach net [trunk_nets_routed] {
  lassign [off_trunk_segments $net] length segments
  if {$length > 0} {
    lappend off [list $net $length]
    dict set segments_of $net $segments
    incr before $length
  }
}
utl::report [format "figure trunk_mend_%s nets_off_before %d" $pass [llength $off]]
utl::report [format "figure trunk_mend_%s off_um_before %.2f" $pass [ord::dbu_to_microns $before]]
if {[llength $off] == 0} {
  set stream [open $::env(MEND_OUT).left w]
  puts $stream 0
  close $stream
  exit 0
}

# Longest first, each net whose pins, grown by the widest opening and the
# distance kept apart, touch no picked net's.
set apart [ord::microns_to_dbu $apart_um]
set widest [ord::microns_to_dbu [tcl::mathfunc::max {*}[dict values $opening_um]]]
set picked {}
set picked_boxes {}
set left 0
foreach entry [lsort -integer -decreasing -index 1 $off] {
  lassign $entry net length
  set boxes [lmap box [mend_pin_boxes $net] {grow $box [expr {$widest + $apart}]}]
  set clash 0
  foreach box $boxes {
    foreach other $picked_boxes {
      if {[boxes_touch $box $other]} {
        set clash 1
        break
      }
    }
    if {$clash} {
      break
    }
  }
  if {$clash} {
    incr left
    continue
  }
  lappend picked $net
  lappend picked_boxes {*}$boxes
  utl::report [format "Trunk mend %s: %s, %.3f um off M6/M7" $pass [$net getName] [ord::dbu_to_microns $length]]
}
utl::report "figure trunk_mend_$pass picked [llength $picked]"
utl::report "figure trunk_mend_$pass deferred $left"

# GUIDES
# A trial that routed the picked nets on new global routes, fenced only round
# their segments off M6/M7, left them with 133.6 um off M6/M7 where they had
# 73.0 um: the new routes took other ways, unfenced. So each net gets its
# guides from its own wire instead, gcell by gcell: every segment and via of
# it as it was, except that each segment off M6/M7 becomes guides on M6 and
# M7 over its gcells, with a via stack from its layer to M7 at each end.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc gcell_span {lines low high limit} {
  set first [lsearch -sorted -integer -bisect $lines $low]
  set last [lsearch -sorted -integer -bisect $lines $high]
  set from [lindex $lines [expr {max($first, 0)}]]
  set to [expr {$last + 1 < [llength $lines] ? [lindex $lines [expr {$last + 1}]] : $limit}]
  return [list $from $to]
}
proc gcell_box {x1 y1 x2 y2} {
  global grid_x grid_y die
  lassign [gcell_span $grid_x $x1 $x2 [$die xMax]] gx1 gx2
  lassign [gcell_span $grid_y $y1 $y2 [$die yMax]] gy1 gy2
  return [list $gx1 $gy1 $gx2 $gy2]
}
proc layer_above {name} {
  set tech [ord::get_db_tech]
  return [[$tech findRoutingLayer [expr {[[$tech findLayer $name] getRoutingLevel] + 1}]] getName]
}
set die [$block getDieArea]
proc wire_guides {net off_segments} {
  set guides {}
  set off {}
  foreach segment $off_segments {
    dict set off [join $segment " "] 1
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        dict set guides [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}[gcell_box $x $y $x $y]] 1
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![dict exists $off "$box $layer"]} {
        dict set guides [list $layer $layer {*}[gcell_box {*}$box]] 1
        continue
      }
      lassign $box x1 y1 x2 y2
      set span [gcell_box {*}$box]
      dict set guides [list M6 M6 {*}$span] 1
      dict set guides [list M7 M7 {*}$span] 1
      foreach end [list [gcell_box $x1 $y1 $x1 $y1] [gcell_box $x2 $y2 $x2 $y2]] {
        for {set level $layer} {$level ne "M7"} {set level [layer_above $level]} {
          dict set guides [list $level [layer_above $level] {*}$end] 1
        }
      }
    }
  }
  return [dict keys $guides]
}

set picked_before 0
set guides_of {}
set tech [ord::get_db_tech]
foreach net $picked {
  incr picked_before [off_trunk_layers $net]
  set guides [wire_guides $net [dict get $segments_of $net]]
  dict set guides_of $net $guides
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2
    set made [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] [odb::new_Rect $x1 $y1 $x2 $y2] 0]
    if {$layer eq "M1"} {
      $made setIsConnectedToTerm 1
    }
  }
}

# FENCE
# The router left its M6/M7 guides for M4 and M5 between a net's pins in a
# trial fenced only round the pins and the segments off M6/M7 (60.2 um
# left on the picked nets, against 73.0 um before), so M4 and M5 are fenced
# along the whole wire: round its M6/M7 guides grown by the corridor, and
# round its pins and old segments grown by the reach. M2 and M3 are fenced
# only round the pins, a little wider than the M4 and M5 openings, since a
# wire can reach them from M6 only through M4 and M5: this keeps the other
# cells along the trunk their M2 access. A region as wide as a net's pins on
# every layer covered the die for the ring clock's root in a first trial,
# and the router stopped on a pin there without an access point (DRT-1231)
# once it had ripped up that cell's net.
proc clip_to_die {box} {
  global die
  lassign $box x1 y1 x2 y2
  return [list [expr {max($x1, [$die xMin])}] [expr {max($y1, [$die yMin])}] \
    [expr {min($x2, [$die xMax])}] [expr {min($y2, [$die yMax])}]]
}
set reach [ord::microns_to_dbu $reach_um]
set low_reach [ord::microns_to_dbu $low_reach_um]
set corridor [ord::microns_to_dbu $corridor_um]
set regions_of {M2 {} M3 {} M4 {} M5 {}}
foreach net $picked {
  foreach box [mend_pin_boxes $net] {
    foreach layer {M2 M3} {
      dict lappend regions_of $layer [clip_to_die [grow $box $low_reach]]
    }
    foreach layer {M4 M5} {
      dict lappend regions_of $layer [clip_to_die [grow $box $reach]]
    }
  }
  foreach segment [dict get $segments_of $net] {
    foreach layer {M4 M5} {
      dict lappend regions_of $layer [clip_to_die [grow [lrange $segment 0 3] $reach]]
    }
  }
  foreach guide [dict get $guides_of $net] {
    lassign $guide layer via_layer x1 y1 x2 y2
    if {$layer in {M6 M7} && $via_layer eq $layer} {
      foreach layer {M4 M5} {
        dict lappend regions_of $layer [clip_to_die [grow [list $x1 $y1 $x2 $y2] $corridor]]
      }
    }
  }
}
set regions [concat {*}[dict values $regions_of]]
utl::report "figure trunk_mend_$pass fence_regions [llength $regions]"

# Shapes on M2 to M5 of every other wire that reach into a region, by
# layer. The regions are binned on a 5 um grid, so that a shape is held
# only against the regions of the bins that it covers.
set fence_layers [dict keys $opening_um]
set bin [ord::microns_to_dbu 5.0]
set near [ord::microns_to_dbu 0.2]
set bins {}
foreach region $regions {
  lassign [grow $region $near] x1 y1 x2 y2
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend bins $bx,$by $region
    }
  }
}
set wire_boxes {}
set start [clock seconds]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set boxes {}
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer in $fence_layers} {
          lappend boxes $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      } else {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer in $fence_layers} {
            lappend boxes $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
          }
        }
      }
      foreach {layer x1 y1 x2 y2} $boxes {
        set found 0
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin && !$found} {incr bx} {
          for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin && !$found} {incr by} {
            if {![dict exists $bins $bx,$by]} {
              continue
            }
            foreach region [dict get $bins $bx,$by] {
              if {[boxes_touch [list [expr {$x1 - $near}] [expr {$y1 - $near}] [expr {$x2 + $near}] [expr {$y2 + $near}]] $region]} {
                dict lappend wire_boxes $layer [list $x1 $y1 $x2 $y2]
                set found 1
                break
              }
            }
          }
        }
      }
    }
  }
}
utl::report "Trunk mend $pass: [tcl::mathfunc::max 0 {*}[lmap {layer boxes} $wire_boxes {llength $boxes}]] shapes at most on a layer, read in [expr {[clock seconds] - $start}] s"

# A fence rectangle narrower than a wire's end (0.025 um on M2) has an end
# of line of its own, and the kit's end-of-line keep-out then reaches the
# wires beside it: in a trial 42 such violations on M2 came from the slivers
# between windows. Such a gap is too narrow for a wire and its spacings, so
# the slivers are left out.
set sliver [ord::microns_to_dbu 0.03]
set slivers 0
set fence {}
foreach layer_name $fence_layers {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  lassign [dict get $clearance_um $layer_name] lateral_um end_um
  set lateral [ord::microns_to_dbu $lateral_um]
  set end [ord::microns_to_dbu $end_um]
  set dx [expr {$vertical ? $lateral : $end}]
  set dy [expr {$vertical ? $end : $lateral}]
  set windows [pin_windows $picked [ord::microns_to_dbu [dict get $opening_um $layer_name]]]
  if {[dict exists $wire_boxes $layer_name]} {
    foreach box [dict get $wire_boxes $layer_name] {
      lassign $box x1 y1 x2 y2
      lappend windows [list [expr {$x1 - $dx}] [expr {$y1 - $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
    }
  }
  # windows binned on the 5 um grid, each region read against its bins' own
  set window_bins {}
  set index 0
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        dict lappend window_bins $bx,$by $index
      }
    }
    incr index
  }
  foreach region [dict get $regions_of $layer_name] {
    lassign $region x1 y1 x2 y2
    set indices {}
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        if {[dict exists $window_bins $bx,$by]} {
          foreach i [dict get $window_bins $bx,$by] {
            dict set indices $i 1
          }
        }
      }
    }
    set near_windows [lmap i [dict keys $indices] {lindex $windows $i}]
    foreach rect [region_less_windows $region $near_windows] {
      lassign $rect x1 y1 x2 y2
      if {min($x2 - $x1, $y2 - $y1) < $sliver} {
        incr slivers
        continue
      }
      lappend fence [odb::dbObstruction_create $block $layer {*}$rect]
    }
  }
}
utl::report "figure trunk_mend_$pass fence_slivers_left_out $slivers"
utl::report "figure trunk_mend_$pass fence_obstructions [llength $fence]"

# ROUTE
set start [clock seconds]
if {[info exists ::env(MEND_PROBE)]} {
  detailed_route -single_step_dr -output_drc $build_dir/reports/trunk_mend_${pass}_probe_drc.rpt -verbose 1
  drt::step_dr {*}$eco_route_first_step
  drt::step_end
  utl::report "figure trunk_mend_$pass probe_violations [drt::detailed_route_num_drvs]"
  exit 1
}
route_incremental $build_dir/reports/trunk_mend_${pass}_drc.rpt
set violations [drt::detailed_route_num_drvs]
utl::report "figure trunk_mend_$pass seconds [expr {[clock seconds] - $start}]"
utl::report "figure trunk_mend_$pass drc_violations $violations"
foreach obstruction $fence {
  odb::dbObstruction_destroy $obstruction
}
# Routed trunk nets carry no guides in the flow, so the main route's and
# the ECO's routers leave them as they are.
hold_guides $picked

# Every trunk net, since the router's repair may have routed others again
set all_after 0
foreach net [trunk_nets_routed] {
  incr all_after [off_trunk_layers $net]
}
utl::report [format "figure trunk_mend_%s off_um_after %.2f" $pass [ord::dbu_to_microns $all_after]]
set after 0
foreach net $picked {
  set length [off_trunk_layers $net]
  incr after $length
  if {$length > 0} {
    utl::report [format "Trunk mend %s: %s still %.3f um off M6/M7" $pass [$net getName] [ord::dbu_to_microns $length]]
  }
}
set open [open_nets $picked]
utl::report [format "figure trunk_mend_%s picked_off_um_before %.2f" $pass [ord::dbu_to_microns $picked_before]]
utl::report [format "figure trunk_mend_%s picked_off_um_after %.2f" $pass [ord::dbu_to_microns $after]]
utl::report "figure trunk_mend_$pass open_nets [llength $open]"
if {$violations > 0 || [llength $open] > 0 || $all_after >= $before} {
  if {[info exists ::env(MEND_DEBUG)]} {
    write_db $::env(MEND_DEBUG)
  }
  utl::error FLW 272 "Trunk mend $pass left $violations violations, [llength $open] open nets and\
    [format %.2f [ord::dbu_to_microns $all_after]] of [format %.2f [ord::dbu_to_microns $before]] um\
    of trunk wiring off M6/M7; nothing written."
}
write_db $::env(MEND_OUT)
set stream [open $::env(MEND_OUT).left w]
puts $stream $left
close $stream
