# =============================================================================
# scan_reorder.tcl: scan chains reordered by clock leaf
# =============================================================================

# Each chain keeps its flops, but they are taken leaf net by leaf net, so that
# neighbours in a chain share their clock path almost to the flop. Shift hold
# then needs no delay cells for the on-chip variation of separate branches.

# The net behind the scan input's buffer
proc chain_head {block chain} {
  set buffer [$block findInst scan_in_buffer_$chain]
  if {$buffer eq "NULL"} {
    fail "no scan_in_buffer_$chain"
  }
  return [[$buffer findITerm Y] getNet]
}

proc chain_flops {block chain} {
  set net [chain_head $block $chain]
  set flops {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        if {$next ne ""} {
          fail "net [$net getName] feeds two scan inputs"
        }
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return [list $flops $net]
}

proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach inst $flops {
      lassign [$inst getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $inst
    lassign [$inst getLocation] x y
  }
  return $order
}

proc reorder_chain {block chain} {
  lassign [chain_flops $block $chain] flops last_net
  set count [llength $flops]
  if {$count == 0} {
    fail "chain $chain is empty"
  }

  # The output buffer reads the last QN
  set out_buffer ""
  foreach iterm [$last_net getITerms] {
    if {[[$iterm getInst] getName] eq "scan_out_buffer_$chain"} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq ""} {
    fail "chain $chain does not end on scan_out_buffer_$chain"
  }

  # Leaf groups in the order of their first flop in the placed chain, which
  # keeps the chain's route over the die
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }

  lassign [[lindex $flops 0] getLocation] x y
  set order {}
  dict for {leaf members} $groups {
    set members [nearest_order $members $x $y]
    lappend order {*}$members
    lassign [[lindex $members end] getLocation] x y
  }

  set previous [chain_head $block $chain]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set input [$out_buffer findITerm A]
  $input disconnect
  $input connect $previous

  return [list $count [dict size $groups]]
}
