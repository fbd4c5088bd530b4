# =============================================================================
# wire_rc.tcl: the hold estimate takes the set-up's resistance divided by
# SIGNAL_R_SCALE, and the setup estimate the set-up's line as it stands
# =============================================================================

# Usage: TECH_DIR=... SIGNAL_R_SCALE=... tclsh tests/checks/wire_rc.tcl
# set_wire_rc is recorded rather than applied, so that no tool is needed.

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

set calls {}
proc set_wire_rc {args} {
  lappend ::calls $args
}

source [file join [file dirname [info script]] ../../flow/wire_rc.tcl]

set line [signal_wire_rc_line]
use_signal_wire_rc setup
use_signal_wire_rc hold
if {[llength $calls] != 2} {
  fail "[llength $calls] calls of set_wire_rc, not two"
}
lassign $calls setup hold
foreach call [list $setup $hold] {
  if {[lindex $call 0] ne "-signal"} {
    fail "set_wire_rc called without -signal: $call"
  }
}
set setup [lrange $setup 1 end]
set hold  [lrange $hold 1 end]
foreach option {-h_resistance -v_resistance -h_capacitance -v_capacitance} {
  set given [dict get $line $option]
  set divisor [expr {[string match *resistance $option] ? $::env(SIGNAL_R_SCALE) : 1.0}]
  if {abs([dict get $setup $option] - $given) > 1e-12 * abs($given)} {
    fail "setup $option is [dict get $setup $option], not the set-up's $given"
  }
  if {abs([dict get $hold $option] * $divisor - $given) > 1e-9 * abs($given)} {
    fail "hold $option is [dict get $hold $option], not $given / $divisor"
  }
}
puts "PASS  wire RC: hold resistance is the set-up's divided by $::env(SIGNAL_R_SCALE), capacitance equal"
