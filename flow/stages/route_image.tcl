set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/balta_frm"}]
read_db $build_dir/7_final.odb

# ROUTED LAYOUT
# Signal and clock wiring over the macros, with the supply nets left out
# so that the routing stays visible.
save_image -width 300 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} \
  $build_dir/reports/route.png
