if {[info exists ::env(VIEW_MODE)]} {
  # STAND-ALONE CONSTRAINTS
  # Sign-off reads each mode's constraints one corner at a time, and the
  # sign-off command's SDC procedures resolve each port budget to the
  # register nearest that corner's mean clock arrival. A session here does
  # the same for one mode and one corner. write_sdc keeps that register as
  # the reference pin, so the written file needs nothing from the sign-off
  # install.
  set mode $::env(VIEW_MODE)
  set corners [list $::env(VIEW_CORNER)]
  set corner_name [string tolower $::env(VIEW_CORNER)]
  source flow/scripts/corners.tcl
  source scripts/port_slacks.tcl
  read_db $build_dir/7_final.odb
  read_spef -corner $::env(VIEW_CORNER) $build_dir/7_final.spef
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc

  set views $build_dir/views
  file mkdir $views
  set sdc $views/balta_frm_${mode}_$corner_name.sdc
  write_sdc -no_timestamp $sdc.new
  set stream [open $sdc.new]
  set text [read $stream]
  close $stream
  set stream [open $sdc w]
  puts $stream "# Written by flow/stages/views.tcl from constraints/$mode.sdc on the final database at corner $corner_name; times in ps, loads in fF"
  puts -nonewline $stream $text
  close $stream
  file delete $sdc.new
  set pairs [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text]
  set references {}
  foreach {match clock pin} $pairs {
    lappend references "$clock $pin"
  }
  foreach reference [lsort -unique $references] {
    utl::report "$mode $corner_name: port budgets of [lindex $reference 0] refer to [lindex $reference 1]"
  }

  # The read-back of the written file must give these figures again.
  file mkdir $build_dir/reports
  write_port_slacks $build_dir/reports/sdc_${mode}_${corner_name}_sourced.txt
} else {
  # One session for each corner, because with several corners loaded the fast
  # timing view took the slow corner's clock-to-output.
  set corners [list $::env(VIEW_CORNER)]
  set corner_name [string tolower $::env(VIEW_CORNER)]
  source flow/scripts/corners.tcl
  # The view times the functional mode.
  read_db $build_dir/7_final.odb
  set views $build_dir/views
  file mkdir $views

  # CONSTRAINTS
  # The view is written without any driving cell. A driver's delay and its
  # slew at the port count into the arcs of the timing view (about 25 ps at
  # the clock ports), and the chip's timing adds its own driver again.
  set stream [open constraints/func.sdc]
  set text [read $stream]
  close $stream
  if {![regexp -line {^set_driving_cell .*\{clk ring_clk\}.*$} $text]} {
    utl::error FLW 251 "No clock port driving cell found in constraints/func.sdc."
  }
  regsub -all -line {^set_driving_cell .*$} $text {} text
  set stream [open $views/func_view.sdc w]
  puts $stream $text
  close $stream
  set ::clock_tree_built 1
  read_constraints $views/func_view.sdc
  source $platform_dir/setRC.tcl

  # TIMING VIEW
  read_spef -corner $::env(VIEW_CORNER) $build_dir/7_final.spef
  write_timing_model -scene $::env(VIEW_CORNER) -library_name balta_frm_$corner_name \
    $views/balta_frm_$corner_name.lib

  # MEAN CLOCK ARRIVAL
  # Port budgets count from the mean clock arrival at the registers, which
  # the model does not carry. It is measured here without the clock ports'
  # driving cell, as the model's arcs are.
  set stream [open $views/balta_frm_${corner_name}_clock_arrival.txt w]
  puts $stream "# Written by flow/stages/views.tcl: clock, its port, and the mean arrival at its registers from the port in ps, corner $corner_name"
  foreach clock [all_clocks] {
    puts $stream [format "%s %s %.3f" [get_full_name $clock] [get_full_name [get_property $clock sources]] \
      [mean_clock_arrival [get_full_name $clock]]]
  }
  close $stream

  # PHYSICAL VIEWS AND NETLIST
  # Written once, with the typical corner. The kit has one set of extraction
  # rules, so one SPEF serves every corner.
  if {$corner_name eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $views/balta_frm.lef

    # RESERVED TRACKS IN THE ABSTRACT
    # -bloat_occupied_layers covers every used layer whole, which would close
    # the reserved M6 and M7 tracks to the chip's router. On those layers the
    # obstruction is cut into strips between the reserved tracks, each kept
    # one track spacing clear of them.
    source $platform_dir/restrict/reserved_tracks.tcl
    set stream [open $views/balta_frm.lef]
    set text [read $stream]
    close $stream
    if {![regexp {\n  SIZE ([\d.]+) BY ([\d.]+) ;} $text -> width height]} {
      utl::error FLW 252 "No SIZE in $views/balta_frm.lef."
    }
    foreach {layer_name track} $reserved_tracks {
      set first [expr {round([dict get $track first] * 1000)}]
      set step [expr {round([dict get $track step] * 1000)}]
      set clear [expr {round(([dict get $track pitch] - [dict get $track width] / 2) * 1000)}]
      set across [expr {[dict get $track axis] eq "y" ? $width : $height}]
      set along [expr {round(([dict get $track axis] eq "y" ? $height : $width) * 1000)}]
      set strips {}
      set low 0
      for {set center $first} {$center < $along} {incr center $step} {
        if {$center - $clear > $low} {
          lappend strips $low [expr {$center - $clear}]
        }
        set low [expr {$center + $clear}]
      }
      if {$low < $along} {
        lappend strips $low $along
      }
      set rects ""
      foreach {low high} $strips {
        set low [format %.3f [expr {$low / 1000.0}]]
        set high [format %.3f [expr {$high / 1000.0}]]
        if {[dict get $track axis] eq "y"} {
          append rects "     RECT  0 $low $across $high ;\n"
        } else {
          append rects "     RECT  $low 0 $high $across ;\n"
        }
      }
      set whole "    LAYER $layer_name ;\n     RECT  0 0 $width $height ;\n"
      if {[string first $whole $text] < 0} {
        utl::error FLW 253 "No whole-outline $layer_name obstruction in $views/balta_frm.lef."
      }
      set text [string map [list $whole "    LAYER $layer_name ;\n$rects"] $text]
      utl::report "Abstract $layer_name obstruction: [expr {[llength $strips] / 2}] strips between reserved tracks"
    }
    set stream [open $views/balta_frm.lef w]
    puts -nonewline $stream $text
    close $stream

    write_verilog $views/balta_frm.v
    file copy -force $build_dir/7_final.spef $views/balta_frm.spef
    file copy -force $build_dir/final.gds $views/balta_frm.gds
  }
}
