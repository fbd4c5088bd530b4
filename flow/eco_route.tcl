# =============================================================================
# eco_route.tcl: incremental detailed routing after the ECO
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routing.tcl
source $flow_dir/eco_nets.tcl

set script [file normalize [info script]]
set prefix $::env(ECO_ROUTE_PREFIX)

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# The router keeps its own copy of the design once it has read it, so wires
# destroyed after a stopped route are not seen again in that session. The
# stage therefore runs this script again in a new session for each round of
# routing. A round that must free more wires exits with status 3 and leaves
# ${prefix}_retry.odb for the next.
proc run_round {round input} {
  global script
  set command [list env ECO_ROUTE_ROUND=$round ECO_ROUTE_INPUT=$input \
    openroad -exit -no_init -threads [ord::thread_count] $script]
  if {![catch {exec {*}$command >@ stdout 2>@ stderr}]} {
    return 0
  }
  if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
    return [lindex $::errorCode 2]
  }
  fail "ECO route round $round: $::errorCode"
}

if {![info exists ::env(ECO_ROUTE_ROUND)]} {
  file delete $build_dir/5_eco.odb $build_dir/${prefix}_retry.odb

  set input ${prefix}_grt.odb
  for {set round 1} {$round <= $::env(ECO_ROUTE_ROUNDS)} {incr round} {
    puts "ECO route round $round on $input"
    set start   [clock seconds]
    set status  [run_round $round $input]
    set minutes [expr {([clock seconds] - $start) / 60.0}]
    if {$status == 0} {
      puts [format "ECO route round %d finished in %.1f minutes" $round $minutes]
      exit 0
    }
    if {$status != 3} {
      fail [format "ECO route round %d failed with status %d after %.1f minutes" $round $status $minutes]
    }
    puts [format "ECO route round %d stopped after %.1f minutes, more wires freed for the next" $round $minutes]
    set input ${prefix}_retry.odb
  }
  fail "ECO route unfinished after $::env(ECO_ROUTE_ROUNDS) rounds"
}

set round $::env(ECO_ROUTE_ROUND)
load_design $::env(ECO_ROUTE_INPUT) 0
set block [ord::get_db_block]

# =============================================================================
# Cells of the ECO and their neighbours
# =============================================================================

# The set is found once, in the first round, and kept as a mark on each
# cell: the cells that the ECO placed, moved or resized (marked
# eco_changed by flow/eco.tcl), and every cell within one row and
# ECO_NEIGHBOUR_SITES sites of one of them. Only nets of these cells, and
# with incremental scope nets whose wires cross a changed cell on
# ECO_OVER_CELL_LEVEL and below, may be routed again.
if {$round == 1} {
  remove_unloaded_buffers $block

  set changed {}
  foreach inst [$block getInsts] {
    if {[has_mark $inst eco_changed]} {
      lappend changed $inst
    }
  }
  puts "ECO: [llength $changed] cells placed, moved or resized by the ECO"

  set site     [[lindex [$block getRows] 0] getSite]
  set margin_x [expr {$::env(ECO_NEIGHBOUR_SITES) * [$site getWidth]}]
  set margin_y [$site getHeight]

  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [expr {[$box yMin] / $margin_y}] $inst
  }

  set neighbours [dict create]
  foreach inst $changed {
    set box  [$inst getBBox]
    set xlo  [expr {[$box xMin] - $margin_x}]
    set xhi  [expr {[$box xMax] + $margin_x}]
    set ylo  [expr {[$box yMin] - $margin_y}]
    set yhi  [expr {[$box yMax] + $margin_y}]
    set low  [expr {[$box yMin] / $margin_y - 2}]
    set high [expr {[$box yMax] / $margin_y + 1}]
    for {set row $low} {$row <= $high} {incr row} {
      if {![dict exists $rows $row]} {
        continue
      }
      foreach other [dict get $rows $row] {
        set other_box [$other getBBox]
        if {[$other_box xMax] <= $xlo || [$other_box xMin] >= $xhi
            || [$other_box yMax] <= $ylo || [$other_box yMin] >= $yhi} {
          continue
        }
        if {![has_mark $other eco_changed]} {
          dict set neighbours [$other getName] $other
        }
      }
    }
  }

  foreach inst $changed {
    odb::dbBoolProperty_create $inst eco_scope 1
  }
  set destroyed 0
  dict for {name inst} $neighbours {
    odb::dbBoolProperty_create $inst eco_scope 1
    incr destroyed [llength [destroy_inst_wires $inst]]
  }
  puts "ECO: [dict size $neighbours] cells within $::env(ECO_NEIGHBOUR_SITES) sites and one row of them, wires of $destroyed nets freed"

  # With incremental scope, the nets whose wires cross a changed cell on
  # its pin layers are freed as well (flow/eco_nets.tcl)
  if {$::env(ECO_ROUTE_SCOPE) eq "incremental"} {
    set start [clock seconds]
    lassign [free_nets_over_changed $block $::env(ECO_OVER_CELL_LEVEL)] over over_clocks
    set level_name [[[ord::get_db] getTech] findRoutingLayer $::env(ECO_OVER_CELL_LEVEL)]
    puts "ECO: wires of [llength $over] more nets over changed cells on [$level_name getName] and below freed\
          ([expr {[clock seconds] - $start}] s); [llength $over_clocks] clock nets there keep theirs"
    if {[llength $over_clocks] > 0} {
      puts "ECO: clock nets over changed cells: [lrange $over_clocks 0 9]"
    }
  }

  # With ECO_ROUTE_SCOPE = full every signal net but the clock nets is
  # routed again along the ECO's global route.
  if {$::env(ECO_ROUTE_SCOPE) eq "full"} {
    set destroyed 0
    foreach net [$block getNets] {
      if {![is_routable_signal $net] || [is_clock_net $net] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    puts "ECO: full scope, wires of $destroyed more signal nets freed"
  } elseif {$::env(ECO_ROUTE_SCOPE) ne "incremental"} {
    fail "ECO_ROUTE_SCOPE is $::env(ECO_ROUTE_SCOPE), not full or incremental"
  }
}

# =============================================================================
# Nets to route
# =============================================================================

set open_nets {}
foreach net [$block getNets] {
  if {[is_routable_signal $net] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open_nets $net
  }
}
set unrouted [nets_to_route $open_nets]

set channel [open $reports_dir/${prefix}_unrouted_round$round.txt w]
puts $channel "# nets routed by ECO route round $round, scope $::env(ECO_ROUTE_SCOPE), with the changed and neighbouring cells that each reaches"
dict for {name entry} $unrouted {
  lassign $entry clock reached
  puts $channel "$name[expr {$clock ? " (clock)" : ""}] [join $reached {, }]"
}
close $channel
puts "ECO: [dict size $unrouted] nets to route, listed in $reports_dir/${prefix}_unrouted_round$round.txt"
check_nets_to_route $unrouted $::env(ECO_ROUTE_SCOPE)

# =============================================================================
# Routing round
# =============================================================================

# The incremental route keeps every wire that it did not free. In ripup
# mode INCR the router routes only nets that had no wires when it read the
# design, and never rips up the others. The first step uses worker boxes of
# 7 gcells at offset 0, the boxes of the router's first iteration. A worker
# sees the wires beyond its box as fixed, so a violation on a box edge can
# only be cleared by a step in which that edge lies inside a box: the later
# steps use boxes of 14 gcells at offsets 0 and -7 in turn, whose edges lie
# on the first step's grid (edges that the first step showed free of
# DRT-1231) and each of which has inside it the edges of the other. Run 019
# kept every step on the grid of 14 at offset 0, so violations on those
# edges could never be cleared.
proc logged {command} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} message]
  append ::route_log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
}

proc route_incremental {} {
  global reports_dir prefix
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  logged {detailed_route -single_step_dr -output_drc $reports_dir/${prefix}_drc.rpt -verbose 1}

  set shape_cost  8
  set marker_cost 32
  set violations  -1
  for {set step 0} {$step < $::env(ECO_ROUTE_STEPS)} {incr step} {
    set start [string length $::route_log]
    if {$step == 0} {
      logged {drt::step_dr 7 0 3 $shape_cost 0 $shape_cost 0.95 3 1}
    } else {
      set offset [expr {$step % 2 ? 0 : -7}]
      logged {drt::step_dr 14 $offset 8 $shape_cost $marker_cost [expr {2 * $shape_cost}] 0.95 3 0}
    }
    set log [string range $::route_log $start end]
    set counts [regexp -all -inline {Number of violations = (\d+)} $log]
    if {[llength $counts] == 0} {
      fail "ECO route step $step reported no violation count"
    }
    set violations [lindex $counts end]
    puts "ECO route step $step: $violations violations"
    if {$violations == 0} {
      break
    }
  }
  drt::step_end
  return $violations
}

set kept [kept_wire_signatures $block $unrouted]
puts "ECO: [dict size $kept] routed signal nets to keep"

if {[dict size $unrouted] > 0} {
  set ::route_log ""
  if {$::env(ECO_ROUTE_SCOPE) eq "full"} {
    set failed [catch {logged {route_and_repair_antennas $prefix}} message]
    set violations 0
  } else {
    set failed [catch {route_incremental} violations]
    set message $violations
  }
  set log "$::route_log\n$message"

  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
      fail "detailed route: $message"
    }

    # A named pin of a clock net, or of a cell outside the set, stops the
    # stage. Otherwise the named cell's nets are freed for the next round.
    set freed {}
    foreach {match pin} $pins {
      lappend freed {*}[destroy_inst_wires [access_failure_cell $block $pin]]
    }
    if {[llength $freed] == 0} {
      fail "DRT-1231 on cells whose nets have no wires left"
    }
    puts "ECO: wires of [llength $freed] nets of the named cells freed for the next round"
    write_db $build_dir/${prefix}_retry.odb
    exit 3
  }
  if {$violations > 0} {
    write_db $build_dir/5_eco_failed.odb
    fail "$violations routing violations left after $::env(ECO_ROUTE_STEPS) steps"
  }
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# With incremental scope every wire outside the set must be as it was
set moved [changed_kept_wires $block $kept]
set channel [open $reports_dir/${prefix}_moved_wires_round$round.txt w]
puts $channel "# kept nets whose wires the ECO route changed"
puts $channel [join $moved \n]
close $channel
check_kept_wires $moved $::env(ECO_ROUTE_SCOPE)

set antenna_violations [check_antennas -report_file $reports_dir/${prefix}_antennas.rpt]
if {$antenna_violations > 0} {
  write_db $build_dir/5_eco_failed.odb
  fail "$antenna_violations antenna violations after the ECO route"
}

if {![design_is_routed]} {
  write_db $build_dir/5_eco_failed.odb
  fail "unrouted nets after the ECO"
}

puts "ECO: [dict size $unrouted] nets routed, [dict size $kept] kept, [llength $moved] of them changed"
write_db $build_dir/5_eco.odb
