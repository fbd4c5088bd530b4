# =============================================================================
# cts.tcl: clock tree, SRAM clock taps and timing repair
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan_reorder.tcl
source $flow_dir/clock_balance.tcl
source $flow_dir/clock_model.tcl

load_design 4_1_scan.odb

# The placement stages time clock gates and SRAMs with pin latencies. None
# may reach the tree, whose clocks must propagate from the root to every sink.
remove_clock_model

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# Arrivals of the rising clock edge, which every register and SRAM uses
proc arrival {pin_name min_max} {
  rise_arrival [get_pins $pin_name] $min_max
}

proc rise_arrival {pin min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} {
    fail "no arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc value_range {values} {
  format "%10.1f %10.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc hold_state {} {
  list [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min]
}

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own. They are
# taken off and tapped from their lane's register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  lappend srams [list $inst [$net getName]]
  $clock_pin disconnect
}
if {[llength $srams] == 0} {
  fail "no SRAM found"
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Dummy loads would put plain inverters on the clock nets, which hold only
# buffers, clock inverters and clock gates. The tree builder puts the clock
# gates on a tree of their own, clustered like macros (4 sinks over 177 um by
# default); clustered like the registers, they arrived 20 to 40 ps earlier
# and closer together on run 013's placement.
repair_clock_inverters
utl::teeStringBegin
clock_tree_synthesis \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 50 \
  -macro_clustering_size 20 \
  -macro_clustering_max_diameter 50 \
  -sink_clustering_buffer BUFx12_ASAP7_75t_L \
  -dont_use_dummy_load \
  -repair_clock_nets
set tree_log [utl::teeStringEnd]

# The tree builder balances latency with chains of buffers named delaybuf_
set tool_delay_buffers "none reported"
regexp {Total number of delay buffers: (\d+)} $tree_log -> tool_delay_buffers
set delay_buffers 0
set delay_chains  0
set longest_chain 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  incr delay_buffers
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver ne "" && [string match delaybuf_* [[$driver getInst] getName]]} {
    continue
  }
  incr delay_chains
  set length 1
  set current $inst
  while {1} {
    set loads {}
    foreach iterm [[[$current findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match delaybuf_* [[lindex $loads 0] getName]]} {
      break
    }
    set current [lindex $loads 0]
    incr length
  }
  set longest_chain [expr {max($longest_chain, $length)}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------

set chain_count [tcl::mathop::+ {*}$::env(SCAN_CHAINS)]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [reorder_chain $block $chain] count leaves
  puts "chain $chain: $count flops on $leaves leaf nets"
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock taps
# -----------------------------------------------------------------------------

# Each SRAM is tapped from the tree net of its lane whose arrival leads the
# lane's flops by SRAM_CLOCK_LEAD_PS, so that hold at the SRAM inputs is met
# without delay buffers on each of its 160 inputs.
set sram_lead_ps  $::env(SRAM_CLOCK_LEAD_PS)
set tap_buffer_ps 25
set tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
report_worst_slack -max

proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Arrivals are read for every SRAM first, since a new tap invalidates them.
set taps {}
foreach entry $srams {
  lassign $entry sram root_name
  set root [$block findNet $root_name]

  # Lane flops behind the root, directly or through the tree
  set nets  [tree_nets $root]
  set sinks {}
  set flop_pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks [arrival [$iterm getName] max]
        lappend flop_pins [$iterm getName]
      }
    }
  }
  if {[llength $sinks] == 0} {
    fail "no flops on the tree of [$sram getName]"
  }
  set sinks  [lsort -real $sinks]
  set median [lindex $sinks [expr {[llength $sinks] / 2}]]
  set target [expr {$median - $sram_lead_ps - $tap_buffer_ps}]

  # Candidate nets are driven by a tree buffer or by the SRAM's own clock
  # gate, whose output is the earliest point behind the gate. The cost weighs
  # the arrival error in ps against the distance to the SRAM clock pin in um.
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e30
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|ICG)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]
    set error    [expr {abs([arrival [$driver getName] max] - $target)}]
    set cost     [expr {$error + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq ""} {
    fail "no tree net for [$sram getName]"
  }
  puts [format "tap %s: flops at %.1f ps, net %s" [$sram getName] $median [$best getName]]
  lappend taps [list $sram $median $best $flop_pins]
}

# A buffer beside each SRAM clock pin keeps the pin's slew within the
# SRAM's limit.
set index 0
foreach entry $taps {
  lassign $entry sram median net flop_pins
  set buffer [odb::dbInst_create $block $tap_master sram_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block sram_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $clock_net
  [$sram findITerm clk] connect $clock_net
  lassign [[$sram findITerm clk] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement

estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Leaf slew and port-register arrivals
# -----------------------------------------------------------------------------

# Clock-pin slew at the typical corner is held to 60 ps. Leaf nets whose
# sinks see more than CLOCK_LEAF_SLEW_PS at the slow corner here are split.
set split [split_slow_clock_nets $block $::env(CLOCK_LEAF_SLEW_PS) BUFx12_ASAP7_75t_L]
puts "clock slew: $split buffers on split leaf nets"

# Registers on the main clock's port paths must lie within 5% of the period
# of the mean arrival at the flops, which the port budgets count from. Late
# ones are tapped from earlier in their branch, early ones delayed. The scan
# ports of the main clock's chains (the first in SCAN_CHAINS) count too: the
# chain tails drive scan_out in both modes, and the heads take scan_in in
# shift.
set main_clock [lindex $::env(CLOCKS) 0]
set scan_ports {}
for {set chain 0} {$chain < [lindex $::env(SCAN_CHAINS) 0]} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set matched [expr {$name in $scan_ports}]
  foreach pattern $::env(PORT_REGISTER_PORTS) {
    set matched [expr {$matched || [string match $pattern $name]}]
  }
  if {$matched} {
    lappend core_ports $bterm
  }
}
set port_balance [balance_port_clocks $block $main_clock $core_ports $::env(PORT_CLOCK_BAND_PS) BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L]

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------

# The port budgets are taken relative to the tree's mean arrival, so the
# constraints are read again now that it exists.
set ::clock_tree_built 1
read_sdc $::sdc_file

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -sequence "unbuffer,sizeup,swap,buffer"

# Clock power and hold ahead of hold repair
utl::teeStringBegin
report_power -corner slow
set power_log [utl::teeStringEnd]
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_log -> clock_internal clock_switching clock_leakage clock_power]} {
  fail "no Clock group in report_power"
}
set hold_before [hold_state]

# The instance count moves with more than the hold buffers (run 013 gained
# 6,955 instances for 937 buffers), so the repair's own count is read.
utl::teeStringBegin
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set hold_log [utl::teeStringEnd]
set hold_buffers 0
if {![regexp {Inserted (\d+) hold buffers} $hold_log -> hold_buffers] && [lindex $hold_before 1] > 0} {
  fail "hold repair reported no buffer count"
}

set hold_after [hold_state]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

utl::redirectFileBegin $reports_dir/cts.txt
puts "setup"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "hold"
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_design_area
lassign $port_balance port_count port_low port_high port_mean port_taps port_delays port_over
puts [format "\nport registers of $main_clock (slow corner): %d, %.1f to %.1f ps against a mean of %.1f ps at the flops; %d taps, %d delay buffers" \
        $port_count $port_low $port_high $port_mean $port_taps $port_delays]
puts "clock leaf nets split for slew: [expr {$split / 2}]"

puts "\nSRAM clock taps (ps, slow corner, rising edge)"
puts [format "%-48s %8s %8s %8s %8s" sram arrival flops lead slew]
set sram_arrivals {}
set sram_leads    {}
set sram_slews    {}
foreach entry $taps {
  lassign $entry sram median net flop_pins
  set pin  [$sram getName]/clk
  set time [arrival $pin max]
  set flops {}
  foreach flop_pin $flop_pins {
    lappend flops [arrival $flop_pin max]
  }
  set flops [lsort -real $flops]
  set median [lindex $flops [expr {[llength $flops] / 2}]]
  set slew [expr {[get_property [get_pins $pin] slew_max] * 1.0}]
  lappend sram_arrivals $time
  lappend sram_leads    [expr {$median - $time}]
  lappend sram_slews    $slew
  puts [format "%-48s %8.1f %8.1f %8.1f %8.1f" [$sram getName] $time $median [expr {$median - $time}] $slew]
}

set register_arrivals {}
foreach pin [all_registers -clock [get_clocks $main_clock] -edge_triggered -clock_pins] {
  lappend register_arrivals [rise_arrival $pin max]
}

lassign $hold_before hold_slack_before hold_count_before
lassign $hold_after  hold_slack_after  hold_count_after
puts "\nClock tree (slow corner, ps unless stated)"
puts [format "%-42s %10s %10s   %s" figure min max target]
puts [format "%-42s %s   at most 500" "insertion, $main_clock registers ([llength $register_arrivals])" [value_range $register_arrivals]]
puts [format "%-42s %s   at most 500" "insertion, SRAMs ([llength $sram_arrivals])" [value_range $sram_arrivals]]
puts [format "%-42s %s   40 to 90"    "SRAM lead over lane flops" [value_range $sram_leads]]
puts [format "%-42s %s   at most 60 at typical" "SRAM clock-pin slew" [value_range $sram_slews]]
puts [format "%-42s %10d %10s   none" "delay-buffer chains, longest" $delay_chains $longest_chain]
puts [format "%-42s %10d %10s" "delay buffers, tree builder's own count" $delay_buffers $tool_delay_buffers]
puts [format "%-42s %10.1f %10.1f" "hold slack, before and after repair" $hold_slack_before $hold_slack_after]
puts [format "%-42s %10d %10d" "hold violations, before and after repair" $hold_count_before $hold_count_after]
puts [format "%-42s %10d" "hold buffers inserted" $hold_buffers]
puts [format "%-42s %10.3f" "clock power before hold repair (mW)" [expr {$clock_power * 1e3}]]
utl::redirectFileEnd

utl::redirectFileBegin $reports_dir/cts_paths.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1
utl::redirectFileEnd

puts [exec cat $reports_dir/cts.txt]

write_sdc $build_dir/4_cts.sdc
check_no_clock_latency $build_dir/4_cts.sdc

write_stage 4_cts.odb cts.png
