# =============================================================================
# eco_route.tcl: detailed routing after the ECO
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

load_design 5_eco_grt.odb 0

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------

set open_nets 0
set signal_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend signal_nets $net
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "ECO: $open_nets nets without wires"

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# The router's incremental mode (the unchanged nets keep their wires) stopped
# with DRT-1231, a pin without an access point, on pins that the ECO had not
# touched, in its third iteration, in two of three attempts on one database;
# each attempt took over an hour, since the incremental mode still visits the
# whole block in its first three iterations. The route stage, which routes
# every net from the global routes, has not met that error in any run, and
# takes about as long as one incremental attempt. So, once the ECO has changed any net,
# every signal net loses its wires and the block is routed afresh along the
# same global routes.
if {$open_nets > 0} {
  set destroyed 0
  foreach net $signal_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO: wires of $destroyed more nets destroyed; routing every signal net"

  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set route_args [list \
    -droute_end_iter      $::env(DRT_ITERATIONS) \
    -output_drc           $reports_dir/eco_drc.rpt \
    -drc_report_iter_step 8 \
    -verbose 1]

  detailed_route {*}$route_args

  # As in the route stage: diodes and a new route until the check is clean
  # or the rounds run out
  for {set round 0} {$round < $::env(ANTENNA_ITERATIONS)} {incr round} {
    if {[check_antennas] == 0} {
      break
    }
    repair_antennas
    global_connect
    detailed_route {*}$route_args
  }
}
check_antennas -report_file $reports_dir/eco_antennas.rpt

if {![design_is_routed]} {
  write_db $build_dir/5_eco_failed.odb
  fail "unrouted nets after the ECO"
}

write_db $build_dir/5_eco.odb
