source flow/scripts/corners.tcl
source flow/scripts/stage_figures.tcl
source flow/scripts/repair.tcl
read_db $build_dir/4_place.odb
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# CLOCK WIRE ESTIMATE
# The platform's clock wire (51 ohm/um) is far above the layers that the
# tree uses. Leaves run on M2 to M5 and most of their length on M4 and M5.
set_wire_rc -clock -layers {M4 M5}

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, balanced apart from
# the flops, which clocks the banks well ahead of their interface registers.
# The banks leave the clock net here and join a register leaf afterwards.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
      utl::error FLW 211 "[$inst getName]/clk is on [[$pin getNet] getName], not on clk."
    }
    $pin disconnect
    lappend banks $inst
  }
}
utl::report "SRAM clock pins off the tree: [llength $banks]"

# CLOCK GATES BESIDE THEIR REGISTERS
# Each copy of a gate adds a load to its enable, which the placement's
# repair never saw (64 copies on one NAND2x1 gave a 1.5 ns edge).
source flow/scripts/clock_gate_clones.tcl
clone_clock_gates 30.0 64

# SCAN ENABLE TREE AGAIN
# The copies of the gates load their originals' enable leaves.
source flow/stages/scan_enable_tree.tcl
estimate_parasitics -placement
repair_design

# CLOCK TREES
# core_clk and ring_clk get a tree each, and every clock gate output its
# own subtree under the gate. The tree builder takes the gates as sinks of
# a tree of their own, balanced against the registers by the delay of
# their subtrees. Its stock clustering of 4 gates within 168 um would join
# gates from opposite ends of the block under one buffer.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 40 \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets

# GATE LEAVES
# A clock gate's CLK pin loads its leaf with 2.13 fF at SS, four and a half
# times a register's 0.46 fF (the kit's LVT SS Liberty), and the tree
# builder clusters gates by count as it clusters registers. A BUFx8 with
# seven gates and a dummy load reached 62.5 ps at SS on global routes, over
# the 60 ps clock-path limit (clknet_leaf_55_clk, run full4_c16). Every
# tree buffer that drives a gate takes the largest buffer of the list; the
# latency balance below then sees the faster gate tree.
set gate_leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set gate_leaves {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUFx(4|8)_} [[[$driver getInst] getMaster] getName]]} {
    dict set gate_leaves [[$driver getInst] getName] [$driver getInst]
  }
}
foreach buffer [dict values $gate_leaves] {
  $buffer swapMaster $gate_leaf_master
}
utl::report "figure cts gate_leaves_upsized [dict size $gate_leaves]"

# SRAMS ON THE REGISTER TREE
# Each bank is fed from beside the nearest leaf buffer of ungated registers,
# because the registers nearest a bank are mostly behind clock gates, whose
# leaves it must not share. The way to the pin gets a buffer every 40 um,
# and the chain taps the tree as many buffer levels above that leaf as it
# adds, so the bank is clocked with the registers and its 50 ps input hold
# is not paid for by a late clock. The last buffer stands at the pin: one
# 40 um from it left the pin at 72.8 ps at SS on global routes.
proc ungated_clock {net} {
  while {$net ne "NULL"} {
    if {[$net getName] eq "clk"} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc tree_net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $level]
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [ungated_clock [$driver getNet]]} {
      dict set leaf_buffers [[$driver getInst] getName] [$driver getInst]
    }
  }
}
set chain_step [ord::microns_to_dbu 40.0]
set chain_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach bank $banks {
  set pin [$bank findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best {}
  foreach leaf [dict values $leaf_buffers] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  lassign $best distance leaf
  lassign [$leaf getLocation] leaf_x leaf_y
  set count [expr {max(1, ($distance + $chain_step - 1) / $chain_step)}]
  lassign [tree_net_above [[$leaf findITerm A] getNet] [expr {$count - 1}]] net levels
  for {set step 0} {$step < $count} {incr step} {
    set name sram_clock_${index}_$step
    set buffer [odb::dbInst_create $block $chain_master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$leaf_x + ($x - $leaf_x) * ($step + 1) / $count}] [expr {$leaf_y + ($y - $leaf_y) * ($step + 1) / $count}]
    $buffer setPlacementStatus PLACED
  }
  $pin connect $net
  utl::report [format "%s/clk beside %s, %.1f um away: %d buffers, tapped %d levels above the leaf" \
    [$bank getName] [$leaf getName] [ord::dbu_to_microns $distance] $count [expr {$levels + 1}]]
  incr index
}

# LONG CLOCK WIRES
# The clock ports stand at the block's edge, up to 150 um from the roots
# that the tree builder puts at the middle of the sinks, and some trunk
# nets of the register tree reach 60 um by 35 um. At 60 um two such nets
# gave 76.7 ps at SS on global routes (run tree3_c16), at 40 um none.
repair_clock_nets -max_wire_length 40

# LATENCY BALANCE
source flow/scripts/clock_balance.tcl
balance_clock_latency 40.0 5

# SCAN CHAINS BY CLOCK LEAF
# Each chain keeps its flops and takes them leaf by leaf, so that few hops
# cross from one subtree to another (flow/scripts/restitch_by_leaf.tcl).
source flow/scripts/restitch_by_leaf.tcl
restitch_chains_by_leaf 16

# PROPAGATED CONSTRAINTS
# The port budgets are measured from the mean clock arrival, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_stage_figures cts_built
write_db $build_dir/5_cts_built.odb

# TIMING REPAIR
# The hold margin covers the step from placement estimates to extracted
# wires. The hold buffers (HB*xp67) may be used here, since each of them
# gives the delay of several plain buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_setup_and_hold 5 15 100 200

# LEGALIZATION
source $platform_dir/restrict/padding.tcl
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage_figures cts

write_db $build_dir/5_cts.odb
