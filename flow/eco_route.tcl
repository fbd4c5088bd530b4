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

# On a routed block the router can stop with DRT-1231 (a pin without an
# access point) on nets that the ECO did not touch. The wires of those nets
# are destroyed and the route is run again.
proc route_with_retries {block route_args {attempts 3}} {
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
      fail "detailed route: $message"
    }
    foreach {match pin} $pins {
      set pin [string map {\\ ""} $pin]
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        fail "DRT-1231 names $pin, which is not found"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO: wires of [$net getName] destroyed after DRT-1231 at $pin"
    }
  }
  fail "detailed route: DRT-1231 after $attempts attempts"
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

if {$open_nets > 0} {
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set route_args [list \
    -droute_end_iter $::env(DRT_ITERATIONS) \
    -output_drc      $reports_dir/eco_drc.rpt \
    -verbose 1]

  route_with_retries $block $route_args
  if {[check_antennas] > 0} {
    repair_antennas
    global_connect
    route_with_retries $block $route_args
  }
}
check_antennas -report_file $reports_dir/eco_antennas.rpt

if {![design_is_routed]} {
  write_db $build_dir/5_eco_failed.odb
  fail "unrouted nets after the ECO"
}

write_db $build_dir/5_eco.odb
