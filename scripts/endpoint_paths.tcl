# =============================================================================
# endpoint_paths.tcl: the worst setup path of each listed endpoint, in parts
# =============================================================================

# Times one database as a stage timed it and writes, for each endpoint pin
# (see below for which), the worst setup path at
# the slow corner: slack, data arrival, data required, capture clock delay
# and clock skew, in ps. The launch clock arrival is the capture delay plus
# the skew (launch less capture after common-path pessimism removal), and
# the data path is the arrival less the launch clock arrival.
# scripts/endpoint_delta.py compares two such lists, a stage's and
# sign-off's, and splits their difference into data path and clock skew.
#
# ENDPOINT_STAGE chooses the parasitics as the stage had them:
#   place  ideal clocks with the clock model of flow/clock_model.tcl, estimated wires
#   cts    propagated clocks, estimated wires
#   grt    propagated clocks, global-route wires
#   final  propagated clocks, ENDPOINT_SPEF (sign-off's SPEF of the slow corner)
#
# With ENDPOINT_REACH set to a file name, the script also writes where each
# path runs: the endpoint pin, the startpoint pin, the cell centres of the
# startpoint and the endpoint (x and y in um), their Manhattan distance and
# the Manhattan length of the path through the centres of its cells, in um.
# scripts/endpoint_delta.py --reach reads it.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set stage $::env(ENDPOINT_STAGE)
if {$stage ni {place cts grt final}} {
  fail "ENDPOINT_STAGE is '$stage', not place, cts, grt or final"
}

set ::env(CORNERS) slow
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
load_design $::env(ENDPOINT_DATABASE)
switch $stage {
  place {
    source $::flow_dir/clock_model.tcl
    apply_clock_model
    estimate_parasitics -placement
  }
  cts {
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  final {
    read_spef $::env(ENDPOINT_SPEF)
  }
}

# The endpoints: ENDPOINT_LIST, or else the 1,000 worst setup endpoints of
# sign-off's timing facts (ENDPOINT_SIGNOFF, the sta.tsv of function mode at
# SS), as the flow target judges them
set pins {}
if {[info exists ::env(ENDPOINT_LIST)] && $::env(ENDPOINT_LIST) ne ""} {
  set channel [open $::env(ENDPOINT_LIST)]
  while {[gets $channel line] >= 0} {
    if {[llength $line] < 1} {
      fail "$::env(ENDPOINT_LIST): empty line"
    }
    lappend pins [lindex $line 0]
  }
  close $channel
} else {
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
  if {[dict size $signoff] < 1000} {
    fail "$::env(ENDPOINT_SIGNOFF) holds [dict size $signoff] setup endpoints"
  }
  foreach {pin slack} [lrange [lsort -stride 2 -index 1 -real $signoff] 0 1999] {
    lappend pins $pin
  }
}
if {![llength $pins]} {
  fail "no endpoint listed"
}

# Centre of a pin's cell, or of a port's shape, in um
set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
proc pin_centre {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "" && $iterm ne "NULL"} {
    set box [[$iterm getInst] getBBox]
  } else {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} {
      fail "no cell or port for pin [get_full_name $pin]"
    }
    set box [$bterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

set reach ""
if {[info exists ::env(ENDPOINT_REACH)] && $::env(ENDPOINT_REACH) ne ""} {
  set reach [open $::env(ENDPOINT_REACH) w]
}

set output [open $::env(ENDPOINT_OUTPUT) w]
set untimed 0
foreach pin $pins {
  # A pin that the stage does not have yet (a cell that a later stage adds)
  # counts as untimed
  set found [get_pins -quiet $pin]
  if {![llength $found]} {
    puts $output "$pin untimed"
    incr untimed
    continue
  }
  set ends [find_timing_paths -to $found -path_delay max -group_path_count 1 -corner slow]
  if {![llength $ends]} {
    puts $output "$pin untimed"
    incr untimed
    continue
  }
  set end [lindex $ends 0]
  set values {}
  foreach method {slack data_arrival_time data_required_time target_clk_delay clk_skew} {
    lappend values [format %.1f [expr {[$end $method] * 1e12}]]
  }
  puts $output "$pin $values"

  if {$reach ne ""} {
    set start [get_property $end startpoint]
    set points [get_property $end points]
    if {![llength $points]} {
      fail "the path to $pin has no points"
    }
    set length 0.0
    set previous ""
    foreach point $points {
      set here [pin_centre [get_property $point pin]]
      if {$previous ne ""} {
        set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0])
                          + abs([lindex $here 1] - [lindex $previous 1])}]
      }
      set previous $here
    }
    set from [pin_centre $start]
    set to   [pin_centre [lindex [get_pins $pin] 0]]
    set distance [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    puts $reach [format "%s %s %.1f %.1f %.1f %.1f %.1f %.1f" $pin [get_full_name $start] \
                   {*}$from {*}$to $distance $length]
  }
}
close $output
if {$reach ne ""} {
  close $reach
}
puts "endpoint_paths: [llength $pins] endpoints, $untimed untimed, written to $::env(ENDPOINT_OUTPUT)"
