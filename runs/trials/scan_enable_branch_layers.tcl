# Wire length by layer of the scan_en tree's nets on a routed database DB: the branch nets (those that
# drive another tree buffer, which the global route stage puts on M6/M7) and the leaf nets apart.
# Each routed segment counts its longer side, vias apart. For runs/scan_enable_timing.rst.
read_db $::env(DB)
source flow/scripts/scan_enable_nets.tcl
lassign [scan_enable_tree_nets] branches all
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach {kind nets} [list branch $branches leaf [lmap n $all {expr {[lsearch -exact $branches $n] < 0 ? $n : [continue]}}]] {
  set length {}
  set unrouted 0
  foreach net $nets {
    if {[$net getWire] eq "NULL"} { incr unrouted; continue }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set side [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        dict incr length [[$shape getTechLayer] getName] $side
      }
    }
  }
  set total 0
  set upper 0
  foreach {layer value} $length {
    incr total $value
    if {$layer in {M6 M7}} { incr upper $value }
    puts [format "%s %s %.1f um" $kind $layer [expr {double($value) / $units}]]
  }
  puts [format "%s nets %d (unrouted %d): %.1f um, %.2f%% on M6/M7" $kind [llength $nets] $unrouted \
    [expr {double($total) / $units}] [expr {$total > 0 ? 100.0 * $upper / $total : 0}]]
}
