set platform_dir $::env(PLATFORM_DIR)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the supply, M5 ties every rail together below M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# M5 straps cross the banks' M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 1.944 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen -skip_trim

# M5 TO M8 STACKS
# A stack stands where an M5 strap crosses an M8 strap and uses only free
# tracks: M6 pads on the odd tracks of the reserved pattern, M7 pads likewise,
# each one track wide. Single cuts keep the kit's cut spacing (V5 0.058 um,
# V7 0.078 um pitch). No M6 or M7 shape reaches a reserved track.
source $platform_dir/restrict/reserved_tracks.tcl
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m6_first [ord::microns_to_dbu [dict get $reserved_tracks M6 first]]
set m6_pitch [ord::microns_to_dbu [dict get $reserved_tracks M6 pitch]]
set m7_first [ord::microns_to_dbu [dict get $reserved_tracks M7 first]]
set m7_pitch [ord::microns_to_dbu [dict get $reserved_tracks M7 pitch]]
set half [expr {[$m6 getWidth] / 2}]
set pad_end [ord::microns_to_dbu 0.027]
set v5_end [ord::microns_to_dbu 0.023]
set v5_pitch [ord::microns_to_dbu 0.058]
set v7_pitch [ord::microns_to_dbu 0.078]

proc odd_tracks {first pitch low high} {
  set tracks {}
  set index [expr {int(ceil(double($low - $first) / $pitch))}]
  for {} {$first + $index * $pitch <= $high} {incr index} {
    if {$index % 2 == 1} {
      lappend tracks [expr {$first + $index * $pitch}]
    }
  }
  return $tracks
}

proc cut_row {low high pitch} {
  set count [expr {($high - $low) / $pitch + 1}]
  set start [expr {$low + (($high - $low) - ($count - 1) * $pitch) / 2}]
  set cuts {}
  for {set index 0} {$index < $count} {incr index} {
    lappend cuts [expr {$start + $index * $pitch}]
  }
  return $cuts
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc over_bank {strap} {
  global banks
  lassign $strap x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  foreach bank $banks {
    lassign $bank bx1 by1 bx2 by2
    if {$x > $bx1 && $x < $bx2 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps_m5 {}
  set straps_m8 {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getTechLayer] eq $m5} {
        lappend straps_m5 $shape
      } elseif {[$box getTechLayer] eq $m8} {
        lappend straps_m8 $shape
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set stacks 0
  set edges 0
  set bare 0
  set cuts 0
  foreach strap5 $straps_m5 {
    lassign $strap5 ax1 ay1 ax2 ay2
    set strap_stacks 0
    set crossings [lsort -integer -index 1 [lmap strap8 $straps_m8 {
      expr {[lindex $strap8 0] < $ax2 && [lindex $strap8 2] > $ax1 && [lindex $strap8 1] < $ay2 && [lindex $strap8 3] > $ay1 ? $strap8 : [continue]}
    }]]
    # Over a bank, M6 is the only free horizontal layer. Its straps carry a
    # few milliamps, so they stack only at their two end crossings and
    # leave the M6 tracks in between to the buses that cross the rows.
    if {[over_bank $strap5] && [llength $crossings] > 2} {
      set crossings [list [lindex $crossings 0] [lindex $crossings end]]
    }
    foreach strap8 $crossings {
      lassign $strap8 bx1 by1 bx2 by2
      set x1 [expr {max($ax1, $bx1)}]
      set x2 [expr {min($ax2, $bx2)}]
      set y1 [expr {max($ay1, $by1)}]
      set y2 [expr {min($ay2, $by2)}]
      if {$x2 <= $x1 || $y2 <= $y1} {
        continue
      }
      # A strap end that only grazes the other strap holds no pad.
      set rows_m6 [odd_tracks $m6_first $m6_pitch [expr {$y1 + $pad_end}] [expr {$y2 - $pad_end}]]
      set columns_m7 [odd_tracks $m7_first $m7_pitch [expr {$x1 + $pad_end}] [expr {$x2 - $pad_end}]]
      if {[llength $rows_m6] == 0 || [llength $columns_m7] == 0} {
        incr edges
        continue
      }
      foreach y $rows_m6 {
        odb::dbSBox_create $swire $m6 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] STRIPE
        foreach x [cut_row [expr {$x1 + $v5_end}] [expr {$x2 - $v5_end}] $v5_pitch] {
          odb::dbSBox_create $swire $via56 $x $y STRIPE
          incr cuts
        }
      }
      foreach x $columns_m7 {
        odb::dbSBox_create $swire $m7 [expr {$x - $half}] $y1 [expr {$x + $half}] $y2 STRIPE
        foreach y $rows_m6 {
          odb::dbSBox_create $swire $via67 $x $y STRIPE
          incr cuts
        }
        foreach y [cut_row [expr {$y1 + $pad_end}] [expr {$y2 - $pad_end}] $v7_pitch] {
          odb::dbSBox_create $swire $via78 $x $y STRIPE
          incr cuts
        }
      }
      incr stacks
      incr strap_stacks
    }
    if {$strap_stacks == 0} {
      incr bare
    }
  }
  if {$bare > 0} {
    utl::error FLW 711 "$net_name: $bare M5 straps reach no M8 strap."
  }
  utl::report "$net_name: $stacks stacks from M5 to M8 with $cuts cuts, $edges grazing crossings left out"
}
