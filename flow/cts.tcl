# =============================================================================
# cts.tcl: clock tree, SRAM clock gates and timing repair
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan_reorder.tcl
source $flow_dir/clock_balance.tcl
source $flow_dir/clock_model.tcl
source $flow_dir/wire_rc.tcl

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

# A gate drives the root buffer of its own subtree. ICGx1 took 38 to 76 ps
# into it on run 014's tree, with up to 113 ps of slew, so every gate with
# more than a few registers is upsized first.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
  fail "no master $::env(CLOCK_GATE_CELL)"
}
set upsized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks >= $::env(CLOCK_GATE_MIN_SINKS) && [[$inst getMaster] getArea] < [$gate_master getArea]} {
    $inst swapMaster $gate_master
    incr upsized
  }
}
puts "clock gates upsized to [$gate_master getName]: $upsized"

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
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay-buffer trim, then the chains left
set trimmed_delay_buffers [trim_delay_buffers $block]
set delay_buffers 0
set delay_chains  0
set longest_chain 0
foreach inst [$block getInsts] {
  if {![is_delay_buffer $inst]} {
    continue
  }
  incr delay_buffers
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver ne "" && [is_delay_buffer [$driver getInst]]} {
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
    if {[llength $loads] != 1 || ![is_delay_buffer [lindex $loads 0]]} {
      break
    }
    set current [lindex $loads 0]
    incr length
  }
  set longest_chain [expr {max($longest_chain, $length)}]
}

# The tree builder left nets of 80 um and more between its levels, with up
# to 150 ps of slew at the next buffer on run 014's placement. Long clock
# wires are buffered.
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_UM)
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
# SRAM clock gates
# -----------------------------------------------------------------------------

# Each SRAM gets its own copy of the clock gate that drives its clock in the
# netlist, with the same enable and test enable, and a buffer, both beside
# its clock pin. The copy is clocked from the ungated tree at the point
# whose arrival puts the SRAM SRAM_CLOCK_LEAD_PS ahead of the registers
# behind the original gate, so that hold at the SRAM inputs is met without
# delay buffers on each of its 160 inputs. A tap on the original gate's
# output would load that gate's own subtree and delay its registers.
set sram_lead_ps $::env(SRAM_CLOCK_LEAD_PS)
set sram_gate_master   [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE_CELL)]
set sram_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
if {$sram_gate_master eq "NULL"} {
  fail "no master $::env(SRAM_CLOCK_GATE_CELL)"
}

# Registers behind a gate, through its buffer tree
proc tree_registers {root} {
  set pins {}
  foreach entry [domain_nets $root] {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc iterm_arrival {iterm} {
  rise_arrival [get_pins [$iterm getName]] max
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Ungated tree net, driven by a buffer of even parity, whose driver arrival
# is nearest the wanted one. The cost weighs the error in ps against the
# distance to the SRAM clock pin in um.
proc nearest_tap {candidates wanted x y} {
  global micron
  set best ""
  set best_cost 1e30
  foreach entry $candidates {
    lassign $entry net parity
    set driver [net_driver $net]
    if {$parity != 0 || $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($micron)}]
    set cost [expr {abs([iterm_arrival $driver] - $wanted) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

refresh_timing
set sram_gates {}
set index 0
foreach entry $srams {
  lassign $entry sram root_name
  set root   [$block findNet $root_name]
  set driver [net_driver $root]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    fail "[$sram getName]: its clock net $root_name is not driven by a clock gate"
  }
  set gate [$driver getInst]

  set flop_pins [tree_registers $root]
  if {[llength $flop_pins] == 0} {
    fail "no registers behind [$gate getName]"
  }
  set flops {}
  foreach pin $flop_pins {
    lappend flops [iterm_arrival $pin]
  }
  set flop_median [median $flops]

  set copy [odb::dbInst_create $block $sram_gate_master sram_clock_gate_$index]
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set gated_net [odb::dbNet_create $block sram_gated_clock_$index]
  $gated_net setSigType CLOCK
  [$copy findITerm GCLK] connect $gated_net

  # The gate's output alone gave 148 ps of slew at the SRAM clock pin
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block sram_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $clock_net
  [$sram findITerm clk] connect $clock_net
  lassign [[$sram findITerm clk] getAvgXY] found x y
  foreach inst [list $copy $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  set candidates [domain_nets [domain_root [[$gate findITerm CLK] getNet]]]
  lappend sram_gates [list $sram $copy $flop_median $flop_pins $candidates]
  incr index
}
detailed_placement
estimate_parasitics -placement

# The copy's own delay is taken from the original gate first, then from the
# copy as placed, and the tap is chosen again.
foreach pass {0 1} {
  refresh_timing
  set changed 0
  foreach entry $sram_gates {
    lassign $entry sram copy flop_median flop_pins candidates
    set wanted_pin [expr {$flop_median - $sram_lead_ps}]
    set clock_pin [$copy findITerm CLK]
    if {$pass == 0} {
      set gate_delay $::env(SRAM_CLOCK_GATE_DELAY_PS)
    } else {
      set gate_delay [expr {[iterm_arrival [$sram findITerm clk]] - [iterm_arrival $clock_pin]}]
    }
    lassign [$clock_pin getAvgXY] found x y
    set tap [nearest_tap $candidates [expr {$wanted_pin - $gate_delay}] $x $y]
    if {$tap eq ""} {
      fail "no ungated tree net for [$sram getName]"
    }
    if {[$clock_pin getNet] ne $tap} {
      if {[$clock_pin getNet] ne "NULL"} {
        $clock_pin disconnect
      }
      $clock_pin connect $tap
      incr changed
    }
  }
  estimate_parasitics -placement
  puts "SRAM clock gates: pass $pass, $changed taps chosen"
}

set taps {}
foreach entry $sram_gates {
  lassign $entry sram copy flop_median flop_pins candidates
  set tap [[$copy findITerm CLK] getNet]
  puts [format "SRAM clock gate %s: flops at %.1f ps, clocked from %s" [$sram getName] $flop_median [$tap getName]]
  lappend taps [list $sram $flop_median $tap [lmap pin $flop_pins {$pin getName}]]
}

repair_clock_nets
estimate_parasitics -placement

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
# Hold is repaired and timed with the layers' own wire resistance
# (flow/wire_rc.tcl); setup with the set-up's fitted estimate.
use_signal_wire_rc hold
estimate_parasitics -placement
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
use_signal_wire_rc setup
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

utl::redirectFileBegin $reports_dir/cts.txt
puts "setup"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "hold (signal wires at the layers' own resistance)"
use_signal_wire_rc hold
estimate_parasitics -placement
report_worst_slack -min -digits 1
use_signal_wire_rc setup
estimate_parasitics -placement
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
puts [format "%-42s %s   at most 60" "SRAM clock-pin slew" [value_range $sram_slews]]
puts [format "%-42s %10d %10s   at most %d deep" "delay-buffer chains, longest" $delay_chains $longest_chain $::env(CLOCK_DELAY_CHAIN_MAX)]
puts [format "%-42s %10d %10s" "delay buffers left, tree builder's count" $delay_buffers $tool_delay_buffers]
puts [format "%-42s %10d" "delay buffers trimmed" $trimmed_delay_buffers]
puts [format "%-42s %10.1f %10.1f" "hold slack, before and after repair" $hold_slack_before $hold_slack_after]
puts [format "%-42s %10d %10d" "hold violations, before and after repair" $hold_count_before $hold_count_after]
puts [format "%-42s %10d" "hold buffers inserted" $hold_buffers]
puts [format "%-42s %10.3f" "clock power before hold repair (mW)" [expr {$clock_power * 1e3}]]
utl::redirectFileEnd

utl::redirectFileBegin $reports_dir/cts_paths.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1
use_signal_wire_rc hold
estimate_parasitics -placement
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1
use_signal_wire_rc setup
estimate_parasitics -placement
utl::redirectFileEnd

puts [exec cat $reports_dir/cts.txt]

write_sdc $build_dir/4_cts.sdc
check_no_clock_latency $build_dir/4_cts.sdc

write_stage 4_cts.odb cts.png
