# Hold endpoints that repair_timing leaves (RSZ-0064), such as a register
# whose input comes straight from a port, get a hold buffer of their own in
# front of the pin, as long as setup keeps room for it. Margins in ps. On
# extracted wires the new nets are left to the timer's own estimate.
proc mend_hold {hold_margin setup_room rounds {estimate 1}} {
  set buffer [lindex [get_lib_cells HB4xp67_ASAP7_75t_L] 0]
  set mended 0
  for {set round 0} {$round < $rounds} {incr round} {
    # A new search frees the paths of the last one, so the pins come first.
    set candidates [lmap path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin] {
      $path pin
    }]
    set pins {}
    foreach pin $candidates {
      set setup [find_timing_paths -path_delay max -to $pin]
      if {[llength $setup] == 1 && [[lindex $setup 0] slack] * 1e12 > $setup_room} {
        dict set pins [get_full_name $pin] $pin
      }
    }
    if {[dict size $pins] == 0} {
      break
    }
    foreach pin [dict values $pins] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $buffer -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_mend -net_name hold_mend
      incr mended
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  utl::report "Hold buffers in front of leftover endpoints: $mended"
}
