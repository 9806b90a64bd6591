# Leaves against the tree plan's rule that a leaf buffer drives at most 16
# registers within 30 um (design review row T11). For every leaf of DB (a
# clock net that reaches a register clock pin or a macro), its driver's
# master, its register clock pins, and the largest Manhattan distance from
# the driver's pin to one of them. Prints a summary and every leaf that
# breaks the rule. Run from the project's root with PLATFORM_DIR set.
set corners {tt}
source flow/scripts/corners.tcl
source flow/scripts/clock_network.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set network [clock_network [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]]
set leaves 0
set by_kind {}
set broken {}
foreach entry [dict get $network nets] {
  lassign $entry net leaf
  if {!$leaf} {
    continue
  }
  incr leaves
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    lappend broken [list [$net getName] none 0 0]
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  lassign [$driver getAvgXY] found dx dy
  set registers 0
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || ![get_property $pin is_register_clock]} {
      continue
    }
    incr registers
    lassign [$iterm getAvgXY] found sx sy
    set far [expr {max($far, abs($sx - $dx) + abs($sy - $dy))}]
  }
  set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
  dict incr by_kind $kind
  if {$registers > 16 || $far > [ord::microns_to_dbu 30.0]} {
    lappend broken [list [$net getName] $master $registers [format %.1f [ord::dbu_to_microns $far]]]
  }
}
puts "leaf_rule: $leaves leaves ([join [lmap {k v} $by_kind {format "%s %d" $k $v}] {, }]), [llength $broken] over 16 registers or 30 um"
set over_count 0
set over_reach 0
foreach item $broken {
  lassign $item name master registers far
  if {$registers > 16} { incr over_count }
  if {$far > 30.0} { incr over_reach }
  puts "leaf_rule: $name $master registers $registers farthest $far um"
}
puts "leaf_rule: over 16 registers $over_count, over 30 um $over_reach"
