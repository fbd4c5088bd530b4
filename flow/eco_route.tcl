# =============================================================================
# eco_route.tcl: detailed routing of the nets that the ECO changed
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

load_design 5_eco_grt.odb 0

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------

set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "ECO: $open_nets nets without wires"

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

if {$open_nets > 0} {
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set route_args [list \
    -droute_end_iter $::env(DRT_ITERATIONS) \
    -output_drc      $reports_dir/eco_drc.rpt \
    -verbose 1]

  detailed_route {*}$route_args
  if {[check_antennas] > 0} {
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
