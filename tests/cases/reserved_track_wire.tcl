# Bad input for the conformance check's reserved-track count. Two wires are
# added to the database as a new net and the result is written to OUT:
# - one M7 segment on a reserved M7 track, which the check must count;
# - one path that runs on M6, climbs through a V6 via to M7, and comes down
#   again to a long M6 segment across the columns of the reserved M7 tracks.
#   It touches no reserved track, and the check must not count it. Read with
#   the layer after every via taken as the via's top layer (the fault found
#   in run full3_c16), its last M6 segment counts as an M7 one.
# - one path that starts on M6 and climbs through V6 and V7 to an M8
#   segment, for the floorplan check's routing layers: it must count two
#   shapes above M7 (the V7 via and the M8 segment). Read by the layer that
#   the path starts on, as that check once did, it counts none.
# The conformance check on OUT must fail with exactly one signal wire on
# reserved tracks, and the floorplan check with two shapes above M7.
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(PLATFORM_DIR)/restrict/reserved_tracks.tcl
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via67 NULL
foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
    set via67 $via
    break
  }
}
set via78 NULL
foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getName] eq "M7" && [[$via getTopLayer] getName] eq "M8"} {
    set via78 $via
    break
  }
}
if {$via67 eq "NULL" || $via78 eq "NULL"} {
  error "no M6 to M7 or M7 to M8 via in the technology"
}

# Track k of a layer: the reserved one, or the next free one a pitch above.
proc track {layer k free} {
  global reserved_tracks
  set track [dict get $reserved_tracks $layer]
  set at [expr {[dict get $track first] + $k * [dict get $track step] + ($free ? [dict get $track pitch] : 0)}]
  return [ord::microns_to_dbu $at]
}

set net [odb::dbNet_create $block case_reserved_track_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
# climbs and comes down, on free tracks only
$encoder newPath $m6 ROUTED
$encoder addPoint [track M7 100 1] [track M6 100 1]
$encoder addPoint [track M7 102 1] [track M6 100 1]
$encoder addTechVia $via67
$encoder addPoint [track M7 102 1] [track M6 104 1]
$encoder addTechVia $via67
$encoder addPoint [track M7 110 1] [track M6 104 1]
# on a reserved M7 track
$encoder newPath $m7 ROUTED
$encoder addPoint [track M7 120 0] [track M6 100 1]
$encoder addPoint [track M7 120 0] [track M6 108 1]
# climbs to M8 from a path that starts on M6
$encoder newPath $m6 ROUTED
$encoder addPoint [track M7 130 1] [track M6 100 1]
$encoder addTechVia $via67
$encoder addTechVia $via78
$encoder addPoint [track M7 134 1] [track M6 100 1]
$encoder end
write_db $::env(OUT)
