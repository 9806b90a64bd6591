# CLOCK LATENCY BALANCE
# The tree builder balances the tree of clock gates against the tree of
# ungated registers only coarsely, and the gated registers came out up to
# 90 ps ahead of the ungated ones. Here every subtree whose latest sink is
# more than a window ahead of the clock's latest sink gets a chain of delay
# buffers at its input, as high in the tree as the whole subtree allows.
# It works on the caller's parasitics and is repeated, since the first
# pass only estimates the delay of one stage.

source flow/scripts/clock_arrivals.tcl

proc clock_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|INV)} $master] ? "A" : ([string match ICG* $master] ? "CLK" : "")}]
}

proc clock_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Latest sink arrival below a net, or nothing when no sink hangs there
# (a dummy load).
proc subtree_latest {net} {
  global subtree_cache sink_arrivals
  set name [$net getName]
  if {[info exists subtree_cache($name)]} {
    return $subtree_cache($name)
  }
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {[info exists sink_arrivals($pin_name)]} {
      set value $sink_arrivals($pin_name)
    } elseif {[clock_tree_cell $inst] eq [[$iterm getMTerm] getName] && [clock_tree_output $inst] ne "NULL"} {
      set value [subtree_latest [clock_tree_output $inst]]
    } else {
      continue
    }
    if {$value ne "" && ($latest eq "" || $value > $latest)} {
      set latest $value
    }
  }
  set subtree_cache($name) $latest
  return $latest
}

proc insert_delay_chain {iterm count master} {
  global delay_index
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set step 0} {$step < $count} {incr step} {
    while {[$block findInst clock_delay_$delay_index] ne "NULL" || [$block findNet clock_delay_${delay_index}_net] ne "NULL"} {
      incr delay_index
    }
    set buffer [odb::dbInst_create $block $master clock_delay_$delay_index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_delay_${delay_index}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $iterm connect $net
}

# Walks down from a net and delays every subtree that ends before the
# target, by whole stages of the given delay.
proc delay_early_subtrees {net target stage_ps master} {
  set inserted 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_tree_cell $inst] ne [[$iterm getMTerm] getName] || [clock_tree_output $inst] eq "NULL"} {
      continue
    }
    set latest [subtree_latest [clock_tree_output $inst]]
    if {$latest eq ""} {
      continue
    }
    set count [expr {int(round(($target - $latest) / $stage_ps))}]
    if {$count > 0} {
      insert_delay_chain $iterm $count $master
      incr inserted $count
    } else {
      incr inserted [delay_early_subtrees [clock_tree_output $inst] $target $stage_ps $master]
    }
  }
  return $inserted
}

proc balance_clock_latency {window_ps passes} {
  global subtree_cache sink_arrivals delay_index
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set delay_index 0
  set stage_ps 15.0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set inserted 0
    foreach clock [all_clocks] {
      array unset sink_arrivals
      array unset subtree_cache
      set spread {}
      foreach sink [clock_sink_pins $clock] {
        set arrival [rise_arrival [lindex $sink 0]]
        if {$arrival eq ""} {
          utl::error FLW 281 "No clock arrival at [lindex $sink 0]."
        }
        set sink_arrivals([lindex $sink 0]) $arrival
        lappend spread $arrival
      }
      set latest [tcl::mathfunc::max {*}$spread]
      set earliest [tcl::mathfunc::min {*}$spread]
      set start_nets {}
      foreach source [get_property $clock sources] {
        lappend start_nets [[$block findBTerm [get_full_name $source]] getNet]
      }
      set count 0
      foreach net $start_nets {
        incr count [delay_early_subtrees $net [expr {$latest - $window_ps}] $stage_ps $master]
      }
      utl::report [format "Clock balance pass %d, %s: sinks %.1f to %.1f ps, %d delay buffers" \
        $pass [get_name $clock] $earliest $latest $count]
      incr inserted $count
    }
    if {$inserted == 0} {
      break
    }
  }
  estimate_parasitics -placement
}
