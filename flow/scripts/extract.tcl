# Extracted wires reach the timer only through a SPEF, which every loaded
# corner reads for itself. A single read left the fast corner's hold off.
proc extract_wires {spef} {
  global platform_dir corners
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
