# LEAF MEND
# The specification keeps leaf clock nets on M2 to M5. The detailed router
# keeps to a net's guides only by cost and has no layer range for one net,
# so it can leave a leaf's lowered guides for a short hop on M6 (five leaves
# and 10.0 um in run full5_c16). This session takes every leaf with wiring
# outside M2 to M5 in LEAF_DB, removes its wires and routes it again alone
# with the router held to M2 to M5, then writes LEAF_OUT. It stops with an
# error, and writes nothing, should any leaf stay outside M2 to M5, open or
# in a violation; the caller then keeps LEAF_DB as it was.
#
# The router stops on a guide above its top layer (DRT-0155), and every
# routed net keeps its guides from the global route stage, so the other
# nets lose their guides here and get them back before the database is
# written. They keep their wires, and the router's first step routes only
# nets without wires (flow/scripts/eco_route.tcl).
source flow/scripts/corners.tcl
source flow/scripts/eco_route.tcl
source flow/scripts/clock_trunk_route.tcl
read_db $::env(LEAF_DB)
set block [ord::get_db_block]
source $platform_dir/restrict/clock_rules.tcl
set_thread_count $::route_threads

# Length of a leaf's wire segments on layers outside M2 to M5, in dbu. Via
# metal counts apart, as in the conformance check.
proc wire_outside_leaf_layers {net} {
  global clock_leaf_layers
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set tech [ord::get_db_tech]
  set low [[$tech findLayer [lindex $clock_leaf_layers 0]] getRoutingLevel]
  set high [[$tech findLayer [lindex $clock_leaf_layers 1]] getRoutingLevel]
  set length 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < $low || $level > $high} {
        incr length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      }
    }
  }
  return $length
}

set mend {}
set before 0
foreach net [clock_nets] {
  if {[clock_net_is_leaf $net]} {
    set length [wire_outside_leaf_layers $net]
    if {$length > 0} {
      lappend mend $net
      incr before $length
      utl::report [format "Leaf %s: %.2f um outside %s to %s" [$net getName] [ord::dbu_to_microns $length] {*}$clock_leaf_layers]
    }
  }
}
utl::report "figure leaf_mend leaves [llength $mend]"
utl::report [format "figure leaf_mend outside_um_before %.2f" [ord::dbu_to_microns $before]]
if {[llength $mend] == 0} {
  write_db $::env(LEAF_OUT)
  exit 0
}

set other {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $mend $net] < 0} {
    lappend other $net
  }
}
set held [hold_guides $other]
foreach net $mend {
  odb::dbWire_destroy [$net getWire]
}
set_routing_layers -signal [join $clock_leaf_layers -] -clock [join $clock_leaf_layers -]
set start [clock seconds]
route_incremental $build_dir/reports/leaf_mend_drc.rpt
set violations [drt::detailed_route_num_drvs]
restore_guides $held
utl::report "figure leaf_mend seconds [expr {[clock seconds] - $start}]"
utl::report "figure leaf_mend drc_violations $violations"

set after 0
foreach net $mend {
  incr after [wire_outside_leaf_layers $net]
}
set open [open_nets $mend]
utl::report [format "figure leaf_mend outside_um_after %.2f" [ord::dbu_to_microns $after]]
utl::report "figure leaf_mend open_nets [llength $open]"
if {$violations > 0 || [llength $open] > 0 || $after > 0} {
  utl::error FLW 261 "Leaf mend left $violations violations, [llength $open] open leaves and\
    [format %.2f [ord::dbu_to_microns $after]] um outside the leaf layers; nothing written."
}
write_db $::env(LEAF_OUT)
