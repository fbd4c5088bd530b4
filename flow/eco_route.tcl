# =============================================================================
# eco_route.tcl: incremental detailed routing after the ECO
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routing.tcl

set script [file normalize [info script]]

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# The router keeps its own copy of the design once it has read it, so wires
# destroyed after a stopped route are not seen again in that session. The
# stage therefore runs this script again in a new session for each round of
# routing. A round that stops with DRT-1231 exits with status 3 and leaves
# 5_eco_retry.odb for the next.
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
  file delete $build_dir/5_eco.odb $build_dir/5_eco_retry.odb

  set input 5_eco_grt.odb
  for {set round 1} {$round <= $::env(ECO_ROUTE_ROUNDS)} {incr round} {
    puts "ECO route round $round on $input"
    set start   [clock seconds]
    set status  [run_round $round $input]
    set minutes [expr {([clock seconds] - $start) / 60}]
    if {$status == 0} {
      puts "ECO route round $round finished in $minutes minutes"
      exit 0
    }
    if {$status != 3} {
      fail "ECO route round $round failed with status $status after $minutes minutes"
    }
    puts "ECO route round $round stopped with DRT-1231 after $minutes minutes"
    set input 5_eco_retry.odb
  }
  fail "ECO route stopped with DRT-1231 in each of $::env(ECO_ROUTE_ROUNDS) rounds"
}

load_design $::env(ECO_ROUTE_INPUT) 0
set block [ord::get_db_block]

# Signal nets with two or more pins and no wires
proc open_net_count {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}

proc destroy_inst_wires {inst {kept_types {POWER GROUND}}} {
  set destroyed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in $kept_types} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# =============================================================================
# Cells around the ECO
# =============================================================================

if {$::env(ECO_ROUTE_ROUND) == 1} {
  remove_unloaded_buffers $block

  set open_nets [open_net_count $block]
  puts "ECO: $open_nets nets without wires"

  set changed {}
  foreach inst [$block getInsts] {
    if {[odb::dbBoolProperty_find $inst eco_changed] ne "NULL"} {
      lappend changed $inst
    }
  }
  puts "ECO: [llength $changed] cells placed or resized by the ECO"
  if {$open_nets > 0 && [llength $changed] == 0} {
    fail "nets without wires, but no cell carries the ECO's mark"
  }

  # ---------------------------------------------------------------------------
  # Neighbours of the changed cells
  # ---------------------------------------------------------------------------

  # A changed cell puts new pins and obstructions beside the kept wires of
  # its neighbours. The nets of every cell within one row and
  # ECO_NEIGHBOUR_SITES sites of it are routed again with the ECO's own, so
  # that the router places them around the new cell from its first
  # iteration rather than ripping them up later. Clock nets keep their
  # wires, because a rerouted leaf moves the clock arrival at every flop on
  # it, and the ECO's hold repair rests on the extracted tree.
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
        if {[$other_box xMax] < $xlo || [$other_box xMin] > $xhi
            || [$other_box yMax] < $ylo || [$other_box yMin] > $yhi} {
          continue
        }
        dict set neighbours [$other getName] $other
      }
    }
  }

  set destroyed 0
  dict for {name inst} $neighbours {
    incr destroyed [destroy_inst_wires $inst {POWER GROUND CLOCK}]
  }
  puts "ECO: [dict size $neighbours] cells beside the changed ones, wires of $destroyed nets destroyed"

  # With ECO_ROUTE_SCOPE = full every signal net is routed again along the
  # ECO's global route; clock nets keep their wires for the reason above.
  if {$::env(ECO_ROUTE_SCOPE) eq "full"} {
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    puts "ECO: full scope, wires of $destroyed more signal nets destroyed"
  } elseif {$::env(ECO_ROUTE_SCOPE) ne "incremental"} {
    fail "ECO_ROUTE_SCOPE is $::env(ECO_ROUTE_SCOPE), not full or incremental"
  }
}

# =============================================================================
# Routing round
# =============================================================================

# DRT prints a pin's name as the database holds it, brackets escaped
proc pin_instance {block pin} {
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    fail "DRT-1231 names $pin, whose instance is not found"
  }
  return $inst
}

set open_nets [open_net_count $block]
puts "ECO: $open_nets nets to route"

if {$open_nets > 0} {
  utl::teeStringBegin
  set failed [catch {route_and_repair_antennas eco} message]
  set log [utl::teeStringEnd]

  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
      fail "detailed route: $message"
    }

    # Every net of the named cell is routed again, not only the named pin's,
    # so that another pin of the same cell does not stop the next round
    set destroyed 0
    foreach {match pin} $pins {
      set inst [pin_instance $block $pin]
      set count [destroy_inst_wires $inst]
      puts "ECO: DRT-1231 at $pin, wires of $count nets on [$inst getName] destroyed"
      incr destroyed $count
    }

    # With no wire left to free, the next round would stop the same way
    if {$destroyed == 0} {
      fail "DRT-1231 on cells whose nets have no wires left"
    }
    write_db $build_dir/5_eco_retry.odb
    exit 3
  }
} else {
  check_antennas -report_file $reports_dir/eco_antennas.rpt
}

if {![design_is_routed]} {
  write_db $build_dir/5_eco_failed.odb
  fail "unrouted nets after the ECO"
}

write_db $build_dir/5_eco.odb
