# CLOCK TRUNK PASS
# The detailed router keeps to a net's guides only by cost and has no layer
# range of its own for one net, so routed with the rest the trunk nets ran
# on M2 to M5 wherever that came cheaper. Here the trunk nets are routed
# first and alone, with M2 to M5 blocked except close round their own pins,
# and then lose their guides, so that the main route routes round them and
# leaves them as they are. The caller sources the platform's clock rules
# first, and the fence must be made before any other router command of the
# session (see flow/stages/route.tcl).

proc trunk_route_nets {} {
  set nets {}
  foreach net [clock_nets] {
    if {[llength [$net getGuides]] > 0 && ![clock_net_is_leaf $net]} {
      lappend nets $net
    }
  }
  return $nets
}

proc trunk_nets_routed {} {
  set nets {}
  foreach net [clock_nets] {
    if {[$net getWire] ne "NULL" && ![clock_net_is_leaf $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# Tree level of a clock net, in cells from its clock port
proc clock_net_level {net} {
  global clock_net_levels
  set name [$net getName]
  if {[info exists clock_net_levels($name)]} {
    return $clock_net_levels($name)
  }
  set level 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      set source [$input getNet]
      if {[$input isInputSignal] && $source ne "NULL" && [$source getSigType] eq "CLOCK"} {
        set level [expr {max($level, [clock_net_level $source] + 1)}]
      }
    }
  }
  set clock_net_levels($name) $level
  return $level
}

# A cell's input and output stand on nets of neighbouring levels, so with
# one parity routed at a time the openings at its two pins are never open
# together.
proc trunk_nets_of_parity {parity} {
  set nets {}
  foreach net [trunk_route_nets] {
    if {[clock_net_level $net] % 2 == $parity} {
      lappend nets $net
    }
  }
  return $nets
}

proc hold_guides {nets} {
  set held {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      lappend held [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
  }
  return $held
}

proc restore_guides {held} {
  foreach entry $held {
    lassign $entry net layer via_layer box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

# Rectangles covering the die less the given windows {x1 y1 x2 y2}. The die
# is cut into bands at every window edge, each band is blocked between the
# windows that cross it, and a rectangle runs on through the bands below it
# while its gap stays the same.
proc die_less_windows {windows} {
  set die [[ord::get_db_block] getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [expr {max([lindex $window 1], [$die yMin])}] [expr {min([lindex $window 3], [$die yMax])}]
  }
  set edges [lsort -integer -unique $edges]
  set windows [lsort -integer -index 1 $windows]
  set next 0
  set active {}
  set open {}
  set rects {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    while {$next < [llength $windows] && [lindex $windows $next 1] < $high} {
      lappend active [lindex $windows $next]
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
    set x [$die xMin]
    foreach window [lsort -integer -index 0 $active] {
      if {[lindex $window 0] > $x} {
        lappend gaps [list $x [expr {min([lindex $window 0], [$die xMax])}]]
      }
      set x [expr {max($x, [lindex $window 2])}]
    }
    if {$x < [$die xMax]} {
      lappend gaps [list $x [$die xMax]]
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
    lappend rects [list [lindex $gap 0] $start [lindex $gap 1] [$die yMax]]
  }
  return $rects
}

proc pin_windows {nets margin} {
  set windows {}
  foreach net $nets {
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
      lappend boxes {*}[lmap bpin [$bterm getBPins] {$bpin getBBox}]
    }
    foreach box $boxes {
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $windows
}

# Windows round the shapes on one layer of trunk nets routed by an earlier
# pass. Under the fence those wires broke its spacing where nobody could
# mend them: the odd-level pass of a trial started with 18,917 violations
# and stayed there. A window reaches beyond the shape by the lateral margin
# across the layer's direction and by the end margin along it.
proc routed_wire_windows {nets layer_name lateral end} {
  set vertical [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"}]
  set dx [expr {$vertical ? $lateral : $end}]
  set dy [expr {$vertical ? $end : $lateral}]
  set windows {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [lindex [net_shapes $net] 1] {
      lassign $shape piece layer x1 y1 x2 y2
      if {$layer eq $layer_name} {
        lappend windows [list [expr {$x1 - $dx}] [expr {$y1 - $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
      }
    }
  }
  return $windows
}

# Trunk nets named in a violation of the router's report. Every violation
# must name its nets, or a trunk net in it would lose its guides unrepaired.
proc nets_in_violations {drc_report nets} {
  set names {}
  foreach net $nets {
    dict set names [$net getName] $net
  }
  set found {}
  set violations 0
  set named 0
  set stream [open $drc_report]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      incr named
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set name [string range $source 4 end]
        if {[dict exists $names $name]} {
          dict set found $name [dict get $names $name]
        }
      }
    }
  }
  close $stream
  if {$named != $violations} {
    utl::error FLW 242 "$drc_report: [expr {$violations - $named}] of $violations violations name no net"
  }
  return [dict values $found]
}

# Routes the given trunk nets alone and leaves them routed without guides.
# Every other net keeps its guides. The pass stops after a few iterations,
# and a trunk net still in a violation then keeps its guides, so that a
# later pass or the main route repairs it.
proc route_clock_trunk {trunk name drc_report margins_um wire_margins_um end_iteration} {
  set block [ord::get_db_block]
  set in_trunk {}
  foreach net $trunk {
    dict set in_trunk $net 1
  }
  set routed {}
  foreach net [trunk_nets_routed] {
    if {![dict exists $in_trunk $net]} {
      lappend routed $net
    }
  }
  set other {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $in_trunk $net]} {
      lappend other $net
    }
  }
  set held [hold_guides $other]

  # M2 TO M5 FENCE
  set fence {}
  dict for {layer_name margin_um} $margins_um {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set windows [pin_windows $trunk [ord::microns_to_dbu $margin_um]]
    lassign [dict get $wire_margins_um $layer_name] lateral end
    lappend windows {*}[routed_wire_windows $routed $layer_name \
      [ord::microns_to_dbu $lateral] [ord::microns_to_dbu $end]]
    foreach rect [die_less_windows $windows] {
      lappend fence [odb::dbObstruction_create $block $layer {*}$rect]
    }
  }
  utl::report "Clock trunk pass $name: [llength $trunk] nets, [llength $fence] fence obstructions"

  detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0 && ![file exists $drc_report]} {
    utl::error FLW 243 "$violations violations after trunk pass $name and no report $drc_report"
  }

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
  set unrouted 0
  foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  utl::report "figure $name drc_violations $violations"
  utl::report "figure $name unrouted_nets $unrouted"
  utl::report "figure $name nets_left [llength $repaired]"
  if {$unrouted > 0} {
    utl::error FLW 241 "$unrouted clock trunk nets left unrouted by trunk pass $name"
  }
  return $violations
}
