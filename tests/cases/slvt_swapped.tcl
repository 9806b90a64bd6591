read_db $::env(DB)

# Swap LVT logic cells to their SLVT twins, in instance order, until SLVT
# cells make up 30% of the standard cells, just over the 28% limit.
set db [ord::get_db]
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
}
set target [expr {int(ceil(0.30 * $cells))}]
set swapped 0
foreach inst [$block getInsts] {
  if {$slvt >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [string match TAPCELL* $name]} {
    continue
  }
  if {[$inst swapMaster $twin]} {
    incr slvt
    incr swapped
  }
}
puts "slvt_swapped: $swapped LVT instances swapped to SLVT in memory"

source scripts/check_slvt.tcl
