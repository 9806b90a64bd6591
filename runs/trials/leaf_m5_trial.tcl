# Trial of a leaf mend after the main route: every leaf clock net with wiring
# outside M2 to M5 loses its wires and is routed again alone, with the
# detailed router held to M5 as its top layer (set_routing_layers -signal
# M2-M5 -clock M2-M5, since the installed router refuses -top_routing_layer
# with DRT-0510), in the incremental steps of the ECO's route
# (flow/scripts/eco_route.tcl). DB names a routed database (6_eco.odb);
# BUILD_DIR takes the reports and trial_leaf.odb. THREADS sets the router's
# thread count. Run from the project's root with the platform built.
set corners {ss}
source flow/scripts/corners.tcl
source flow/scripts/clock_network.tcl
source flow/scripts/eco_route.tcl
read_db $::env(DB)
set block [ord::get_db_block]
source $platform_dir/restrict/clock_rules.tcl
set_thread_count $::env(THREADS)

# The conformance check's own reading of a wire (scripts/check_conformance.tcl).
set stream [open scripts/check_conformance.tcl]
set text [read $stream]
close $stream
if {![regexp {\nproc wire_shapes \{net\} \{.*?\n\}\n} $text wire_proc]} {
  error "no wire_shapes in scripts/check_conformance.tcl"
}
eval $wire_proc

proc upper_leaf_length {net} {
  set length 0
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2 kind
    if {$kind ne "via" && $layer ni {M2 M3 M4 M5}} {
      incr length [expr {max($x2 - $x1, $y2 - $y1)}]
    }
  }
  return $length
}

# Every net's wire as text, to find what the mend changed besides the leaves.
proc wire_digest {net} {
  return [join [wire_shapes $net] ";"]
}

set network [clock_network [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]]
set mend {}
set total 0
foreach entry [dict get $network nets] {
  lassign $entry net leaf
  if {$leaf} {
    set length [upper_leaf_length $net]
    if {$length > 0} {
      lappend mend $net
      incr total $length
      utl::report [format "leaf %s: %.2f um outside M2 to M5 before" [$net getName] [ord::dbu_to_microns $length]]
    }
  }
}
utl::report [format "figure trial_leaf nets_to_mend %d" [llength $mend]]
utl::report [format "figure trial_leaf upper_um_before %.2f" [ord::dbu_to_microns $total]]
if {[llength $mend] == 0} {
  error "no leaf net to mend in $::env(DB)"
}

set digests {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $mend $net] < 0} {
    dict set digests [$net getName] [wire_digest $net]
  }
}

foreach net $mend {
  odb::dbWire_destroy [$net getWire]
}

# The router stops on a guide above its top layer (DRT-0155), and every
# routed net keeps its guides from the global route stage, so the other nets
# lose their guides for the mend and get them back after it, as in the trunk
# pass (flow/scripts/clock_trunk_route.tcl).
source flow/scripts/clock_trunk_route.tcl
set other {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $mend $net] < 0} {
    lappend other $net
  }
}
set held [hold_guides $other]
utl::report "figure trial_leaf held_guides [llength $held]"

set start [clock seconds]
set_routing_layers -signal M2-M5 -clock M2-M5
detailed_route -single_step_dr -output_drc $build_dir/reports/trial_leaf_drc.rpt -verbose 1
drt::step_dr {*}$eco_route_first_step
if {[drt::detailed_route_num_drvs] > 0} {
  set grid [$block getGCellGrid]
  set past_grid [expr {max([llength [$grid getGridX]], [llength [$grid getGridY]])}]
  drt::step_dr 7 $past_grid 3 8 8 8 0.95 3 1
  foreach step $eco_route_repair_steps {
    if {[drt::detailed_route_num_drvs] == 0} {
      break
    }
    drt::step_dr {*}$step
  }
}
drt::step_end
utl::report "figure trial_leaf route_seconds [expr {[clock seconds] - $start}]"
utl::report "figure trial_leaf drc_violations [drt::detailed_route_num_drvs]"
restore_guides $held

set after 0
foreach net $mend {
  set length [upper_leaf_length $net]
  incr after $length
  utl::report [format "leaf %s: %.2f um outside M2 to M5 after, joined %d" [$net getName] \
    [ord::dbu_to_microns $length] [net_is_joined $net]]
}
utl::report [format "figure trial_leaf upper_um_after %.2f" [ord::dbu_to_microns $after]]
set changed 0
dict for {name digest} $digests {
  if {[wire_digest [$block findNet $name]] ne $digest} {
    incr changed
    if {$changed <= 20} {
      utl::report "other net changed: $name"
    }
  }
}
utl::report "figure trial_leaf other_nets_changed $changed"
write_db $build_dir/trial_leaf.odb
