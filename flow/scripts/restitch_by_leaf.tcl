# SCAN CHAINS BY CLOCK LEAF
# The chains are stitched by location during placement, before the tree
# exists, so a chain hops between clock leaves at almost every step: a hop
# from a gated register, whose subtree ends early, into a later one needs
# hold buffers, since a direct hop from QN to SI has only about 34 ps of
# margin at FF (design review of the tree plan, row T4). In run full4_c16
# the tree stage's hold repair took 14,222 endpoints and 8,064 buffers, and
# 3,160 of the first 3,600 endpoints it repaired were scan inputs.
#
# Here each chain keeps its flops, and so its length and its strip of the
# core, but takes them leaf by leaf: the flops of one clock leaf net follow
# each other in their old order, and the leaves come in the order of their
# first flop in the old chain. A synchronizer's second stage stays behind its
# first stage. Only SI pins, the chain ends and the buffers that served
# nothing but a scan input change.

# The flop whose SI a chain net reaches through buffers, or the scan output
# port, with the pin on the given net where that way starts.
proc restitch_next {net} {
  set front [list [list $net ""]]
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set after {}
    foreach entry $front {
      lassign $entry current start
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          return [list port $bterm [expr {$start eq "" ? $bterm : $start}]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst [expr {$start eq "" ? $iterm : $start}]]
          }
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend after [list $output [expr {$start eq "" ? $iterm : $start}]]
          }
        }
      }
    }
    set front $after
  }
  return {}
}

# Flops of chain index in shift order, and the pin that its last flop drives.
proc restitch_walk {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    set step [restitch_next $net]
    if {$step eq ""} {
      utl::error FLW 261 "scan chain $index ends after [llength $flops] flops at net [$net getName]."
    }
    lassign $step kind target start
    if {$kind eq "port"} {
      if {[$target getName] ne "scan_out\[$index\]"} {
        utl::error FLW 262 "scan chain $index ends at [$target getName]."
      }
      return [list $flops $start]
    }
    if {[llength $flops] > 20000} {
      utl::error FLW 263 "scan chain $index does not end."
    }
    lappend flops $target
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 264 "[$target getName]/QN drives nothing."
    }
  }
}

# Number of steps in a flop list whose two flops sit on different clock nets.
proc restitch_leaf_hops {flops} {
  set hops 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
      incr hops
    }
  }
  return $hops
}

proc restitch_chains_by_leaf {chain_count} {
  set block [ord::get_db_block]
  set hops_before 0
  set hops_after 0
  set moved 0
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [restitch_walk $block $index] flops end_pin
    incr hops_before [restitch_leaf_hops $flops]

    # Units: a synchronizer's first stage with the flop that follows it.
    set units {}
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set flop [lindex $flops $i]
      set unit [list $flop]
      if {[regexp {^(.*)/stage1\$} [$flop getName] -> prefix]} {
        set next [lindex $flops [expr {$i + 1}]]
        if {$next eq "" || ![regexp {^(.*)/(q|stage2)\$} [$next getName] -> next_prefix] || $next_prefix ne $prefix} {
          utl::error FLW 265 "[$flop getName] is not followed by its second stage in chain $index."
        }
        lappend unit $next
        incr i
      }
      lappend units $unit
    }

    # Leaves in the order of their first unit, units in their old order.
    set leaves {}
    foreach unit $units {
      dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set order {}
    foreach leaf_units [dict values $leaves] {
      foreach unit $leaf_units {
        lappend order {*}$unit
      }
    }
    if {[llength $order] != [llength $flops]} {
      utl::error FLW 266 "chain $index: [llength $order] flops after the new order, [llength $flops] before."
    }

    # Restitch: the first flop keeps the first flop's source, every other
    # flop takes its predecessor's QN, and the pin at the chain's end moves
    # to the new last flop.
    set source [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $order old $flops {
      if {$flop ne $old} {
        incr moved
      }
    }
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    foreach flop $order {
      [$flop findITerm SI] connect $source
      set source [[$flop findITerm QN] getNet]
    }
    $end_pin disconnect
    $end_pin connect $source

    lassign [restitch_walk $block $index] check_flops
    if {$check_flops ne $order} {
      utl::error FLW 267 "chain $index does not follow its new order after the restitch."
    }
    incr hops_after [restitch_leaf_hops $order]
  }

  # Buffers left driving nothing served only a scan input.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "SIGNAL"} {
        continue
      }
      if {[llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      }
    }
  }
  utl::report "figure cts scan_leaf_hops_before $hops_before"
  utl::report "figure cts scan_leaf_hops_after $hops_after"
  utl::report "figure cts scan_flops_moved $moved"
  utl::report "figure cts scan_buffers_removed $removed"
}
