source flow/scripts/corners.tcl
source flow/scripts/clock_trunk_route.tcl
source flow/scripts/eco_route.tcl

# The detailed router is the one step that gains from more threads.
set_thread_count $::route_threads

set pass $::env(TRUNK_PASS)
read_db $build_dir/$::env(TRUNK_INPUT)
source $platform_dir/restrict/clock_rules.tcl
set_routing_layers -signal M2-M7

# Clearance round the wires of earlier passes, across and along each
# layer's direction. An obstruction counts as a wide shape, and on M4 and M5
# a shape over 0.025 um wide needs 0.072 um of spacing: at 0.07 um the
# odd-level pass of a trial started with 16,037 spacing violations there.
# The router's min-area patches, which the wire path walk does not return,
# reach up to 0.092 um along the track from a via's centre (M4 in run
# full8_c16's final DEF), so the end clearance is 0.17 um. Across, 0.1 um
# leaves no room for a wire on the next track: at 0.12 um all round,
# odd-level wires of a trial ran there beside the even ones for 21.2 um,
# up to 2.6 um at a time, on M4 and M5.
set wire_margins {M2 {0.05 0.05} M3 {0.05 0.05} M4 {0.1 0.17} M5 {0.1 0.17}}

# TREE LEVELS
# Each level parity is routed in a session of its own, so that the
# openings round a cell's input and output pins are never open together.
# With both open, wires ran through the openings of the next cell's pins,
# which left 175 um of trunk wiring off M6/M7 in run full5_c16. The
# openings are 0.1 um on M2 and M3, 0.15 um on M4 and 0.3 um on M5, and
# iterations 0 to 4 leave the rest to the repair pass.
if {$pass in {even odd}} {
  set nets [trunk_nets_of_parity [expr {$pass eq "odd"}]]
  route_clock_trunk $nets route_trunk_$pass $build_dir/reports/route_trunk_${pass}_drc.rpt \
    {M2 0.1 M3 0.1 M4 0.15 M5 0.3} $wire_margins 4
}

# REPAIR
# The nets still in a violation lose their wires and are routed again
# alone, with only their own openings open. Those are made 0.45 um on M4
# and M5, which lets a via stack step past a 0.216 um M5 strap over the pin
# (most violations against the grid were there), while the openings of two
# pins of one net merge only where the pins stand within about 0.9 um, so
# that a wire between them stays inside the one micron of pin access. What
# is left after that goes to the main route with its guides.
if {$pass eq "repair"} {
  set nets [trunk_route_nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_clock_trunk $nets route_trunk_repair $build_dir/reports/route_trunk_repair_drc.rpt \
    {M2 0.1 M3 0.1 M4 0.45 M5 0.45} $wire_margins 6
}

write_db $build_dir/$::env(TRUNK_OUTPUT)
