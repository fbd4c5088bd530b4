# =============================================================================
# clock_model.tcl: expected clock arrivals ahead of the tree
# =============================================================================

# Before the tree the registers sit at the ideal clock edge, because the
# tree builder balances the register groups of the gates against each other
# and against the ungated registers. A clock gate's CLK pin leads its own
# registers by the depth of its leaf tree: the gate, the gated net's root
# buffer and a level for each doubling of its register count, plus the wire
# across the registers' spread. Each SRAM leads its lane registers by the
# tap lead of the tree stage. Every pin latency carries the 5% derate on its
# unshared insertion, late for a launch and early for a capture.
#
# The timer copies a pin latency to every clock sink downstream, so the gate
# output is set back to the registers' own latency.

proc clock_model_instances {} {
  set gates {}
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {$master eq $::env(MACRO_MASTER)} {
      lappend srams $inst
    }
  }
  if {[llength $gates] == 0 || [llength $srams] == 0} {
    fail "clock model: [llength $gates] clock gates and [llength $srams] SRAMs found"
  }
  list $gates $srams
}

proc instance_pins {instances pin} {
  set pins {}
  foreach inst $instances {
    lappend pins [get_pins [$inst getName]/$pin]
  }
  return $pins
}

# Leaf depth of a gate in ps: its register count and their spread (half
# the perimeter of their box, in um)
proc gate_leaf_depth {gate} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set net [[$gate findITerm GCLK] getNet]
  set xs {}
  set ys {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set count [llength $xs]
  if {$count == 0} {
    return $::env(CLOCK_LEAF_BASE_PS)
  }
  set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
  expr {$::env(CLOCK_LEAF_BASE_PS) + $::env(CLOCK_LEAF_DOUBLING_PS) * log($count) / log(2)
        + $::env(CLOCK_LEAF_WIRE_PS_PER_UM) * $spread}
}

# Early and late latency of a sink that arrives lead_ps before the
# registers, with the derate on its insertion below the common point
proc derated_latency {pins lead_ps} {
  set unshared [expr {$::env(CLOCK_INSERTION_PS) - $lead_ps - $::env(CLOCK_COMMON_PS)}]
  set derate [expr {$::env(CLOCK_DERATE_PCT) / 100.0 * max($unshared, 0.0)}]
  set_clock_latency -min [expr {-$lead_ps - $derate}] $pins
  set_clock_latency -max [expr {-$lead_ps + $derate}] $pins
}

proc apply_clock_model {} {
  lassign [clock_model_instances] gates srams
  set unshared [expr {$::env(CLOCK_INSERTION_PS) - $::env(CLOCK_COMMON_PS)}]
  set derate [expr {$::env(CLOCK_DERATE_PCT) / 100.0 * $unshared}]
  foreach clock $::env(CLOCKS) {
    set_clock_latency -min [expr {-$derate}] [get_clocks $clock]
    set_clock_latency -max $derate [get_clocks $clock]
  }
  set leads {}
  foreach gate $gates {
    set lead [gate_leaf_depth $gate]
    lappend leads $lead
    derated_latency [get_pins [$gate getName]/CLK] $lead
    derated_latency [get_pins [$gate getName]/GCLK] 0.0
  }
  derated_latency [instance_pins $srams clk] $::env(SRAM_CLOCK_LEAD_PS)
  set leads [lsort -real $leads]
  set ::clock_model_summary [format "%d clock gates lead by %.1f to %.1f ps (median %.1f), %d SRAMs by %s ps, derate %.1f ps at the registers" \
    [llength $gates] [lindex $leads 0] [lindex $leads end] [lindex $leads [expr {[llength $leads] / 2}]] \
    [llength $srams] $::env(SRAM_CLOCK_LEAD_PS) $derate]
  puts "clock model: $::clock_model_summary"
}

# A pin latency left in place keeps the clock ideal from that pin on, even
# once clocks are propagated.
proc remove_clock_model {} {
  lassign [clock_model_instances] gates srams
  unset_clock_latency [concat [instance_pins $gates CLK] [instance_pins $gates GCLK] [instance_pins $srams clk]]
  foreach clock $::env(CLOCKS) {
    unset_clock_latency [get_clocks $clock]
  }
}

proc check_no_clock_latency {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[regexp {set_clock_latency[^\n]*} $text line]} {
    fail "$sdc holds a clock latency: $line"
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# The worst gate enable path of each clock, a register behind the worst gate
# of the main clock and the worst path into an SRAM, each with its clock
# arrival
proc report_clock_model {file} {
  lassign [clock_model_instances] gates srams
  set enables [instance_pins $gates ENA]
  set main_clock [lindex $::env(CLOCKS) 0]

  set worst [lindex [find_timing_paths -to $enables -path_group $main_clock -path_delay max -sort_by_slack] 0]
  set gate [sta::sta_to_db_inst [[$worst pin] instance]]
  set register ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      set register [$iterm getInst]
      break
    }
  }
  if {$register eq ""} {
    fail "clock model: no register behind [$gate getName]"
  }

  set sram_inputs {}
  foreach sram $srams {
    foreach iterm [$sram getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
        lappend sram_inputs [get_pins [$iterm getName]]
      }
    }
  }

  utl::redirectFileBegin $file
  puts "clock model: $::clock_model_summary"
  foreach clock $::env(CLOCKS) {
    report_checks -to $enables -path_group $clock -path_delay max -corner slow -format full_clock_expanded -digits 1
  }
  report_checks -to [get_pins [$register getName]/D] -path_group $main_clock -path_delay max -corner slow -format full_clock_expanded -digits 1
  report_checks -to $sram_inputs -path_group $main_clock -path_delay max -corner slow -format full_clock_expanded -digits 1
  utl::redirectFileEnd
}
