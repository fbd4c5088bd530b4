# =============================================================================
# endpoint_skew.tcl: optimistic pre-route endpoints by unit, with clock skew
# =============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set worst_count 1000
set margin      $::env(ENDPOINT_MARGIN_PS)

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# -----------------------------------------------------------------------------
# Sign-off and stage slacks
# -----------------------------------------------------------------------------

# Setup slack rows of sign-off's timing facts: slack, max, check, path
# group, slack in ns, endpoint pin
set signoff [dict create]
set channel [open $::env(ENDPOINT_SIGNOFF)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] < 6 || [lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"
      || ![string match *setup [lindex $fields 2]]} {
    continue
  }
  set pin   [lindex $fields 5]
  set slack [expr {[lindex $fields 4] * 1000.0}]
  if {![dict exists $signoff $pin] || $slack < [dict get $signoff $pin]} {
    dict set signoff $pin $slack
  }
}
close $channel
if {[dict size $signoff] < $worst_count} {
  fail "$::env(ENDPOINT_SIGNOFF) holds [dict size $signoff] setup endpoints"
}

# Pin and slack in ps, one a line, as flow/endpoints.tcl writes them
set stage [dict create]
set channel [open $::env(ENDPOINT_STAGE_LIST)]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 2} {
    fail "$::env(ENDPOINT_STAGE_LIST): cannot read '$line'"
  }
  lassign $line pin slack
  if {![dict exists $stage $pin] || $slack < [dict get $stage $pin]} {
    dict set stage $pin $slack
  }
}
close $channel

# -----------------------------------------------------------------------------
# Optimistic endpoints
# -----------------------------------------------------------------------------

# The same rule as the flow target: the stage's slack less its margin is
# better than sign-off's, and an endpoint that the stage did not time counts.
set worst [lrange [lsort -stride 2 -index 1 -real $signoff] 0 [expr {2 * $worst_count - 1}]]
set optimistic {}
set untimed    {}
foreach {pin slack} $worst {
  if {![dict exists $stage $pin]} {
    lappend untimed $pin
  } elseif {[dict get $stage $pin] - $margin > $slack} {
    lappend optimistic $pin
  }
}
puts [format "%d of the %d worst sign-off endpoints beat sign-off with the %s ps margin, %d untimed" \
  [llength $optimistic] $worst_count $margin [llength $untimed]]

# -----------------------------------------------------------------------------
# Clock skew at sign-off
# -----------------------------------------------------------------------------

set ::env(CORNERS) slow
set ::clock_tree_built 1
load_design $::env(ENDPOINT_DATABASE)
read_spef $::env(ENDPOINT_SPEF)
report_worst_slack -max

# Skew is the launch clock's arrival less the capture clock's, after common
# path pessimism removal, so a positive value costs setup.
set units [dict create]
foreach pin $optimistic {
  set ends [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1 -corner slow]
  if {![llength $ends]} {
    fail "no path to $pin"
  }
  set skew [expr {[[lindex $ends 0] clk_skew] * 1e12}]
  set excess [expr {[dict get $stage $pin] - $margin - [dict get $signoff $pin]}]
  if {[string match */ENA $pin]} {
    set unit "clock-gate enable"
  } elseif {[regexp {^g_lane\[[0-9]+\]\.lane/([a-z_]+)/} $pin -> submodule]} {
    set unit "lane $submodule"
  } else {
    set unit [lindex [split $pin /] 0]
  }
  dict lappend units $unit [list $excess $skew]
}

puts [format "%-20s %6s %14s %14s %12s %12s" unit count "excess median" "excess max" "skew median" "skew max"]
foreach unit [lsort [dict keys $units]] {
  set rows    [dict get $units $unit]
  set excess  [lmap row $rows {lindex $row 0}]
  set skews   [lmap row $rows {lindex $row 1}]
  puts [format "%-20s %6d %14.1f %14.1f %12.1f %12.1f" $unit [llength $rows] \
    [median $excess] [tcl::mathfunc::max {*}$excess] [median $skews] [tcl::mathfunc::max {*}$skews]]
}
