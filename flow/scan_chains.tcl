# =============================================================================
# scan_chains.tcl: scan chains stitched by location
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

load_design 3_place.odb 0

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set band_height [expr {4.32 * $micron}]

# -----------------------------------------------------------------------------
# Clock domain of each scan flop
# -----------------------------------------------------------------------------

# The clock net of a flop is followed back through clock gates, buffers and
# inverters to the clock port that feeds it.
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops [dict create]
foreach clock $::env(CLOCKS) {
  dict set flops $clock {}
}
set off_chain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    if {[regexp {^(DFF|ASYNC_DFF|DH|DL)} $master]} {
      lappend off_chain "[$inst getName] $master"
    }
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    fail "scan flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Flops go up one half of their stripe and down the other in horizontal
# bands, so that both ends of a chain lie near the scan ports on the south
# edge.
proc band_order {entries band_height up} {
  set bands [dict create]
  foreach entry $entries {
    lassign $entry inst x y
    dict lappend bands [expr {int($y / $band_height)}] $entry
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if {!$up} {
    set keys [lreverse $keys]
  }
  set forward 1
  foreach key $keys {
    set band [lsort -integer -index 1 [dict get $bands $key]]
    if {!$forward} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set forward [expr {!$forward}]
  }
  return $order
}

proc u_order {entries band_height} {
  set sorted [lsort -integer -index 1 $entries]
  set half   [expr {[llength $sorted] / 2}]
  set up     [band_order [lrange $sorted 0 [expr {$half - 1}]] $band_height 1]
  set down   [band_order [lrange $sorted $half end] $band_height 0]
  return [concat $up $down]
}

# The flops of each clock are cut into vertical stripes, one per chain,
# and the chains are numbered clock by clock in the order of CLOCKS.
set chains       [dict create]
set chain_clocks [dict create]
set chain        0
foreach clock $::env(CLOCKS) clock_chains $::env(SCAN_CHAINS) {
  if {$clock eq "" || $clock_chains eq ""} {
    fail "CLOCKS and SCAN_CHAINS differ in length"
  }
  set sorted [lsort -integer -index 1 [dict get $flops $clock]]
  set count  [llength $sorted]
  if {$clock_chains < 1 && $count > 0} {
    fail "$count scan flops on $clock, which has no chain"
  }
  for {set index 0} {$index < $clock_chains} {incr index} {
    set first [expr {$index * $count / $clock_chains}]
    set last  [expr {($index + 1) * $count / $clock_chains - 1}]
    dict set chains $chain [u_order [lrange $sorted $first $last] $band_height]
    dict set chain_clocks $chain $clock
    incr chain
  }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set tie_masters {}
foreach {name pin} [list {*}$::env(TIELO_CELL_AND_PORT) {*}$::env(TIEHI_CELL_AND_PORT)] {
  lappend tie_masters $name
}
set out_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set in_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

dict for {chain order} $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "no scan ports for chain $chain"
  }

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  # Each scan input gets a buffer beside its pin, so that no port meets a
  # flop's SI directly; a short chain head would otherwise stay unbuffered.
  set in_buffer [odb::dbInst_create $block $in_buffer_master scan_in_buffer_$chain]
  set head_net  [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $head_net
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  $in_buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $in_buffer setPlacementStatus PLACED

  set previous $head_net
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The port was tied low in the RTL. Its tie cell goes, and a buffer beside
  # the last flop drives it.
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $tie_masters} {
      fail "scan_out\[$chain\] is driven by [$inst getName]"
    }
    odb::dbInst_destroy $inst
  }
  set buffer [odb::dbInst_create $block $out_buffer scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [lindex $order end] last x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $reports_dir/scan_chains.txt w]
dict for {chain order} $chains {
  set first [[lindex $order 0 0] getName]
  set last  [[lindex $order end 0] getName]
  set clock [dict get $chain_clocks $chain]
  puts $report [format "chain %d  %-8s %5d flops  first %s  last %s" $chain $clock [llength $order] $first $last]
}
puts $report "off the chains:"
foreach entry [lsort $off_chain] {
  puts $report "  $entry"
}
puts $report ""
dict for {chain order} $chains {
  puts $report "chain $chain"
  foreach entry $order {
    puts $report "  [[lindex $entry 0] getName]"
  }
}
close $report
puts [exec head -[expr {[dict size $chains] + [llength $off_chain] + 1}] $reports_dir/scan_chains.txt]

write_db $build_dir/4_1_scan.odb
write_verilog $build_dir/4_1_scan.v
