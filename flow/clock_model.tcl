# =============================================================================
# clock_model.tcl: expected clock arrivals ahead of the tree
# =============================================================================

# Before the tree the registers sit at the ideal clock edge. Each clock gate
# is clocked ahead of its registers by its leaf subtree, and each SRAM ahead
# of its lane registers by the tap lead of the tree stage, so both are given
# a negative pin latency. The timer copies a pin latency to every clock sink
# downstream, so the gate output is set back to zero to leave the registers
# behind it at the ideal edge.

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

proc apply_clock_model {} {
  lassign [clock_model_instances] gates srams
  set_clock_latency -$::env(CLOCK_GATE_LEAD_PS) [instance_pins $gates CLK]
  set_clock_latency 0                           [instance_pins $gates GCLK]
  set_clock_latency -$::env(SRAM_CLOCK_LEAD_PS) [instance_pins $srams clk]
  puts [format "clock model: %d clock gates lead by %s ps, %d SRAMs by %s ps" \
          [llength $gates] $::env(CLOCK_GATE_LEAD_PS) [llength $srams] $::env(SRAM_CLOCK_LEAD_PS)]
}

# A pin latency left in place keeps the clock ideal from that pin on, even
# once clocks are propagated.
proc remove_clock_model {} {
  lassign [clock_model_instances] gates srams
  unset_clock_latency [concat [instance_pins $gates CLK] [instance_pins $gates GCLK] [instance_pins $srams clk]]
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
  puts [format "clock gates %d, lead %s ps; SRAMs %d, lead %s ps" \
          [llength $gates] $::env(CLOCK_GATE_LEAD_PS) [llength $srams] $::env(SRAM_CLOCK_LEAD_PS)]
  foreach clock $::env(CLOCKS) {
    report_checks -to $enables -path_group $clock -path_delay max -corner slow -format full_clock_expanded -digits 1
  }
  report_checks -to [get_pins [$register getName]/D] -path_group $main_clock -path_delay max -corner slow -format full_clock_expanded -digits 1
  report_checks -to $sram_inputs -path_group $main_clock -path_delay max -corner slow -format full_clock_expanded -digits 1
  utl::redirectFileEnd
}
