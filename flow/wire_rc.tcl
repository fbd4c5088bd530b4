# =============================================================================
# wire_rc.tcl: estimated signal-wire RC for setup or for hold
# =============================================================================

# The technology set-up (layer_rc.tcl, written by flow/tech/gen_tech.tcl)
# gives estimated signal wires the layers' mean resistance times
# SIGNAL_R_SCALE, fitted to extraction on the mean of all sinks. The factor
# makes nets of one to three sinks 38 to 46% long, which is optimistic for
# hold, so hold is repaired and timed with the layers' own resistance: the
# same line divided by the factor. Capacitance and clock wires are the same
# in both.
#
#   use_signal_wire_rc setup   the set-up's line as it stands
#   use_signal_wire_rc hold    its resistance divided by SIGNAL_R_SCALE
#
# The caller runs estimate_parasitics afterwards.

proc signal_wire_rc_line {} {
  set file $::env(TECH_DIR)/layer_rc.tcl
  if {![file readable $file]} {
    fail "wire RC: $file is missing"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set found [lsearch -all -inline -regexp $lines {^\s*set_wire_rc\s+-signal\s}]
  if {[llength $found] != 1} {
    fail "wire RC: [llength $found] set_wire_rc -signal lines in $file, not one"
  }
  set options [lrange [lindex $found 0] 2 end]
  set values [dict create]
  foreach option {-h_resistance -h_capacitance -v_resistance -v_capacitance} {
    set index [lsearch -exact $options $option]
    if {$index < 0 || ![string is double -strict [lindex $options [expr {$index + 1}]]]} {
      fail "wire RC: no number for $option in $file"
    }
    dict set values $option [lindex $options [expr {$index + 1}]]
  }
  if {[llength $options] != 8} {
    fail "wire RC: unexpected options in $file: $options"
  }
  return $values
}

proc use_signal_wire_rc {mode} {
  set values [signal_wire_rc_line]
  set scale $::env(SIGNAL_R_SCALE)
  if {![string is double -strict $scale] || $scale < 1.0 || $scale > 3.0} {
    fail "wire RC: SIGNAL_R_SCALE is '$scale', outside 1 to 3"
  }
  switch -- $mode {
    setup {
      set divisor 1.0
    }
    hold {
      set divisor $scale
    }
    default {
      fail "wire RC: mode '$mode' is neither setup nor hold"
    }
  }
  foreach option {-h_resistance -v_resistance} {
    dict set values $option [expr {[dict get $values $option] / $divisor}]
  }
  set_wire_rc -signal {*}$values
  set ::signal_wire_rc_mode $mode
  puts [format "wire RC for %s: signal R %.4e / %.4e, C %.4e / %.4e (H / V, per um)" $mode \
          [dict get $values -h_resistance] [dict get $values -v_resistance] \
          [dict get $values -h_capacitance] [dict get $values -v_capacitance]]
}
