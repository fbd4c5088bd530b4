# =============================================================================
# eco_route.tcl: detailed routing of the nets that the ECO changed
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# flow/eco_route.sh names the input: the ECO database, or the one that a
# stopped attempt wrote
load_design $::env(ECO_ROUTE_INPUT) 0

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
# access point) on nets that the ECO did not touch. The router keeps its
# own copy of the design between calls, so a retry runs in a new session:
# the wires of the named nets are destroyed, the database is written as
# 5_eco_retry.odb and the stage exits with status 3, on which
# flow/eco_route.sh runs this script again on that database.
proc find_pin_net {block pin} {
  # DRT prints the name as the database holds it (brackets escaped)
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set term_name [string range $pin [expr {$slash + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    fail "DRT-1231 names $pin, whose instance is not found"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "DRT-1231 names $pin, which has no net"
  }
  return [$iterm getNet]
}

proc route_once {block route_args} {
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
    set net [find_pin_net $block $pin]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: wires of [$net getName] destroyed after DRT-1231 at $pin"
  }
  write_db $::build_dir/5_eco_retry.odb
  puts "ECO: route stopped with DRT-1231; 5_eco_retry.odb written for the next attempt"
  exit 3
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

  route_once $block $route_args
  if {[check_antennas] > 0} {
    repair_antennas
    global_connect
    route_once $block $route_args
  }
}
check_antennas -report_file $reports_dir/eco_antennas.rpt

if {![design_is_routed]} {
  write_db $build_dir/5_eco_failed.odb
  fail "unrouted nets after the ECO"
}

write_db $build_dir/5_eco.odb
