# =============================================================================
# trace_chains.tcl: scan chains traced through a netlist
# =============================================================================

set netlist $::env(NETLIST)
set out_dir $::env(CHAIN_DIR)
file mkdir $out_dir

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_verilog $netlist
link_design prd
set block [ord::get_db_block]

set report   [open $out_dir/chains.txt w]
set failures 0

proc note {line} {
  puts $line
  puts $::report $line
}

# Only the first twenty failures are printed, the rest are counted.
proc failure {line} {
  if {[incr ::failures] <= 20} {
    note "FAIL  $line"
  }
}

# -----------------------------------------------------------------------------
# Netlist helpers
# -----------------------------------------------------------------------------

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# The one driver of a net: {port NAME}, {pin ITERM} or {none TEXT}
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {none "no net"}
  }
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [list pin $iterm]
    }
  }
  if {[llength $drivers] != 1} {
    return [list none "[llength $drivers] drivers on [$net getName]"]
  }
  return [lindex $drivers 0]
}

# Input pin of a buffer or inverter, with the inversion it adds
proc repeater_input {inst} {
  set master [master_of $inst]
  if {[regexp {^(BUF|HB)} $master]} {
    set inversion 0
  } elseif {[regexp {^(INV|CKINV)} $master]} {
    set inversion 1
  } else {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      return [list $iterm $inversion]
    }
  }
  return {}
}

# Clock port reaching a net through repeaters and clock gates
proc clock_source {net} {
  set inversion 0
  set hops 0
  while {[incr hops] < 200} {
    if {[dict exists $::clock_of_net $net]} {
      return [dict get $::clock_of_net $net]
    }
    lassign [driver_of $net] kind what
    if {$kind eq "port"} {
      set source [expr {$inversion ? "inverted $what" : $what}]
      break
    }
    if {$kind ne "pin"} {
      set source "undriven"
      break
    }
    set inst [$what getInst]
    if {[string match ICG* [master_of $inst]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [repeater_input $inst]
    if {$input eq ""} {
      set source "[master_of $inst] [$inst getName]"
      break
    }
    set inversion [expr {$inversion ^ [lindex $input 1]}]
    set net [[lindex $input 0] getNet]
  }
  if {$hops >= 200} {
    set source "loop"
  }
  return $source
}
set clock_of_net [dict create]

proc clock_of_flop {inst} {
  set net [[$inst findITerm CLK] getNet]
  set source [clock_source $net]
  dict set ::clock_of_net $net $source
  return $source
}

# Cell driving a net, seen through repeaters
proc source_cell {net} {
  for {set hops 0} {$hops < 50} {incr hops} {
    lassign [driver_of $net] kind what
    if {$kind ne "pin"} {
      return [list $kind $what]
    }
    set inst [$what getInst]
    set input [repeater_input $inst]
    if {$input eq ""} {
      return [list cell $inst]
    }
    set net [[lindex $input 0] getNet]
  }
  return {none loop}
}

# Clocks of the flops in the combinational fan-in of a net
proc cone_clocks {net} {
  set clocks {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0 && [dict size $seen] < 200} {
    set pending [lassign $pending net]
    lassign [driver_of $net] kind what
    if {$kind ne "pin"} {
      continue
    }
    set inst [$what getInst]
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    if {[regexp {^(DFF|SDF)} [master_of $inst]]} {
      lappend clocks [clock_of_flop $inst]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [lsort -unique $clocks]
}

# -----------------------------------------------------------------------------
# Sequential cells
# -----------------------------------------------------------------------------

set scan_flops  {}
set plain_flops {}
set latches     {}
set gates       0
set macros      0
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } elseif {[regexp {^SDF[HL]x} $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^DFF} $master]} {
    lappend plain_flops $inst
  } elseif {[regexp {^D[HL]Lx} $master]} {
    lappend latches $inst
  } elseif {[regexp {^ICG} $master]} {
    incr gates
  }
}

# -----------------------------------------------------------------------------
# Chains, from each scan_out back to its scan_in
# -----------------------------------------------------------------------------

set chain_domain {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 apb_clk}
set chain_of [dict create]
set plusargs {}

note [format "%-6s %7s %8s %9s  %s" chain length inverted repeaters clock]
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    failure "chain $chain: no port scan_out\[$chain\]"
    continue
  }
  set net [$port getNet]
  set flops {}
  set repeaters 0
  set inversion 0
  set broken ""
  while {1} {
    lassign [driver_of $net] kind what
    if {$kind eq "port"} {
      if {$what ne "scan_in\[$chain\]"} {
        set broken "reaches port $what"
      }
      break
    }
    if {$kind ne "pin"} {
      set broken $what
      break
    }
    set inst [$what getInst]
    set master [master_of $inst]
    set pin [[$what getMTerm] getName]
    if {[regexp {^SDFHx} $master] && $pin eq "QN"} {
      if {[dict exists $chain_of $inst]} {
        set broken "[$inst getName] seen twice"
        break
      }
      dict set chain_of $inst $chain
      lappend flops $inst
      set inversion [expr {$inversion ^ 1}]
      set net [[$inst findITerm SI] getNet]
      continue
    }
    set input [repeater_input $inst]
    if {$input eq ""} {
      set broken "driven by $master [$inst getName] pin $pin"
      break
    }
    incr repeaters
    set inversion [expr {$inversion ^ [lindex $input 1]}]
    set net [[lindex $input 0] getNet]
  }

  set length [llength $flops]
  if {$broken ne ""} {
    failure "chain $chain: broken after $length flops from scan_out, $broken"
    continue
  }
  if {$length == 0} {
    failure "chain $chain: no flop between scan_in and scan_out"
    continue
  }

  # Every flop of a chain on the chain's own clock
  set domains [dict create]
  foreach inst $flops {
    dict lappend domains [clock_of_flop $inst] [$inst getName]
  }
  set expected [dict get $chain_domain $chain]
  foreach domain [dict keys $domains] {
    if {$domain ne $expected} {
      set names [dict get $domains $domain]
      failure "chain $chain: [llength $names] flops on $domain, first [lindex $names 0]"
    }
  }

  note [format "%-6d %7d %8s %9d  %s" $chain $length [expr {$inversion ? "yes" : "no"}] $repeaters [dict keys $domains]]
  lappend plusargs "+length$chain=$length" "+invert$chain=$inversion"
}

# -----------------------------------------------------------------------------
# Flops off the chains
# -----------------------------------------------------------------------------

# A plain flop is allowed off the chains only as the first stage of a
# prd_sync (register stage1, every flop behind its D on the other clock) or
# as an asynchronously cleared reset synchronizer stage (RESETN from a reset
# port).
set other {core_clk apb_clk apb_clk core_clk}
set sync_stages  {}
set reset_stages {}
foreach inst $plain_flops {
  set name   [$inst getName]
  set master [master_of $inst]
  if {[regexp {^DFFASR} $master]} {
    lassign [source_cell [[$inst findITerm RESETN] getNet]] kind what
    if {$kind eq "port" && $what in {core_rst_n apb_rst_n}} {
      lappend reset_stages $name
    } else {
      failure "off chain: $name ($master), RESETN not from a reset port"
    }
    continue
  }
  set own [clock_of_flop $inst]
  set sources [cone_clocks [[$inst findITerm D] getNet]]
  if {[string match */stage1* $name] && [dict exists $other $own]
      && $sources eq [list [dict get $other $own]]} {
    lappend sync_stages $name
  } else {
    failure "off chain: $name ($master on $own), not a synchronizer first stage"
  }
}
foreach inst $scan_flops {
  if {![dict exists $chain_of $inst]} {
    failure "off chain: scan flop [$inst getName] ([master_of $inst])"
  }
}
foreach inst $latches {
  failure "off chain: latch [$inst getName] ([master_of $inst])"
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set sequential [expr {[llength $scan_flops] + [llength $plain_flops] + [llength $latches]}]
note ""
note [format "%-34s %6d" "sequential cells" $sequential]
note [format "%-34s %6d" "flops on chains" [dict size $chain_of]]
note [format "%-34s %6d" "synchronizer first stages" [llength $sync_stages]]
note [format "%-34s %6d" "reset synchronizer cleared stages" [llength $reset_stages]]
note [format "%-34s %6d" "clock gates (not counted)" $gates]
note [format "%-34s %6d" "macros (not counted)" $macros]
foreach name [lsort [concat $sync_stages $reset_stages]] {
  puts $report "  off chain: $name"
}

set channel [open $out_dir/plusargs.txt w]
puts $channel [join $plusargs " "]
close $channel

if {$failures > 0} {
  note "chain trace: $failures failures, [expr {min($failures, 20)}] printed"
  close $report
  exit 1
}
note "chain trace: clean"
close $report

# -----------------------------------------------------------------------------
# Scan cone for the shift simulation
# -----------------------------------------------------------------------------

# Only cells that reach a scan_out port, or the SI, SE or CLK pin of a flop
# or the SE or CLK pin of a clock gate, can act in shift. The rest is
# removed, and D and ENA pins are left open so that they read X: a flop
# that does not take SI, or a clock gate that SE does not hold open, then
# puts an X on its chain.
set cut_pins {D ENA}
set keep [dict create]
set pending {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend pending [[$block findBTerm "scan_out\[$chain\]"] getNet]
}
foreach inst [dict keys $chain_of] {
  dict set keep $inst 1
  foreach pin {SI SE CLK} {
    lappend pending [[$inst findITerm $pin] getNet]
  }
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  lassign [driver_of $net] kind what
  if {$kind ne "pin"} {
    continue
  }
  set inst [$what getInst]
  if {[dict exists $keep $inst]} {
    continue
  }
  dict set keep $inst 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
        && [[$iterm getMTerm] getName] ni $cut_pins} {
      lappend pending [$iterm getNet]
    }
  }
}

foreach inst [$block getInsts] {
  if {![dict exists $keep $inst]} {
    odb::dbInst_destroy $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $cut_pins} {
      $iterm disconnect
    }
  }
}
write_verilog $out_dir/scan_cone.v
puts "scan cone: [dict size $keep] cells written to $out_dir/scan_cone.v"
