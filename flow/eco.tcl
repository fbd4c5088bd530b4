# =============================================================================
# eco.tcl: timing repair on the extracted routed design
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/weak_drivers.tcl
source $flow_dir/eco_nets.tcl

# Round 1 repairs the first route's extraction, round 2 the ECO route's
# where it falls below the margins, and the check times the last ECO route
set round $::env(ECO_ROUND)
switch -- $round {
  1       {set input 5_route.odb; set output 5_eco_grt.odb;  set report eco_round1}
  2       {set input 5_eco.odb;   set output 5_eco2_grt.odb; set report eco_round2}
  check   {set input 5_eco.odb;   set output "";             set report eco_routed}
  default {fail "ECO_ROUND is '$round', not 1, 2 or check"}
}

set ::clock_tree_built 1
load_design $input

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# The marks of an earlier round name cells that this round does not change
foreach inst [$block getInsts] {
  foreach mark {eco_changed eco_scope} {
    set property [odb::dbBoolProperty_find $inst $mark]
    if {$property ne "NULL"} {
      odb::dbProperty_destroy $property
    }
  }
}

# Cells on clock nets, whose masters the repair must leave as they are
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || ![is_clock_net $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set clock_cells [$inst getName] [$inst getMaster]
  }
}
puts "ECO: [dict size $clock_cells] cells on clock nets"

proc slack_line {} {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  return [list [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build_dir/objects/[file rootname $input].spef
}

# Without an estimate source a net that the repair changes keeps its
# extracted parasitics. A flop output that repair_design buffered away from
# most of its load then still looked 35 ps slower, and hold missed by 27 ps
# at sign-off (run 012). With placement as the source, changed nets are
# estimated again and the others keep their extraction.
est::set_parasitics_src placement

lassign [slack_line] setup_before hold_before
puts [format "extracted: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Slew and capacitance are judged on the extracted wires too. Unchanged
# cells stay where they are. Only new and resized cells are legalized, and
# the nets on them are routed again.
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set limits_before [utl::redirectStringEnd]
set slew_before [regexp -all -line {VIOLATED} $limits_before]
puts "extracted: $slew_before slew or capacitance violations"

# The full route after the repair lays new neighbours beside every wire, so
# long nets of x1 drivers get the same margin as at global route
set weak_before [llength [weak_driver_nets $::env(WEAK_DRIVER_SLEW_MARGIN_PCT) $::env(WEAK_DRIVER_SPAN_UM)]]
puts "extracted: $weak_before nets of x1 drivers over the target"

set repair [expr {$setup_before < $::env(ECO_SETUP_MARGIN_PS) || $hold_before < $::env(ECO_HOLD_MARGIN_PS) || $slew_before > 0 || $weak_before > 0}]
if {$round eq "check"} {
  set repair 0
}
if {$repair} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)
  set weak [weak_driver_nets $::env(WEAK_DRIVER_SLEW_MARGIN_PCT) $::env(WEAK_DRIVER_SPAN_UM)]
  lassign [strengthen_drivers $weak] resized buffered
  puts "weak drivers: [llength $weak] nets over the target, $resized sized up, $buffered buffered"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence "sizeup,swap,buffer"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)

  # A cell on a clock net that the repair resized takes its master back,
  # because its new pins would need the clock wires routed again, and a
  # rerouted leaf moves the arrival at every flop on it.
  set restored 0
  dict for {name master} $clock_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "the repair removed $name, a cell on a clock net"
    }
    if {[$inst getMaster] ne $master} {
      puts "ECO: [$inst getName] on a clock net resized to [[$inst getMaster] getName], [$master getName] restored"
      $inst swapMaster $master
      incr restored
    }
  }
  puts "ECO: $restored cells on clock nets restored to their masters"

  set changed {}
  set locked  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  # The legalizer moves only the new and resized cells. How far each moved
  # from where the repair put it is reported, because a cell far from its
  # place changes the timing that the repair judged.
  set micron [$block getDbUnitsPerMicron]
  set wanted [dict create]
  foreach inst $changed {
    dict set wanted [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moves {}
  foreach inst $changed {
    lassign [dict get $wanted [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
    lappend moves [list $distance [$inst getName] [[$inst getMaster] getName] \
      [expr {$x0 / double($micron)}] [expr {$y0 / double($micron)}] \
      [expr {$x1 / double($micron)}] [expr {$y1 / double($micron)}]]
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  set channel [open $reports_dir/${report}_moves.txt w]
  puts $channel [format "%-9s %-60s %-24s %s" "move (um)" cell master "from (um) -> to (um)"]
  foreach move $moves {
    lassign $move distance name master x0 y0 x1 y1
    puts $channel [format "%9.2f %-60s %-24s (%.2f, %.2f) -> (%.2f, %.2f)" $distance $name $master $x0 $y0 $x1 $y1]
  }
  close $channel
  set largest [lindex $moves 0]
  puts "ECO: [llength $changed] new or resized cells, largest legalization move [format %.2f [lindex $largest 0]] um ([lindex $largest 1])"

  # The mark tells the ECO route which cells changed, so that it can free
  # the wires around them
  foreach inst $changed {
    odb::dbBoolProperty_create $inst eco_changed 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      if {[is_clock_net $net]} {
        fail "the ECO changed [$inst getName] on clock net [$net getName]"
      }
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# The slack after repair rests on the extracted wires of unchanged nets and
# estimates for the new ones; the routed result is timed at sign-off.
lassign [slack_line] setup_after hold_after
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set limits_after [utl::redirectStringEnd]
set slew_after [regexp -all -line {VIOLATED} $limits_after]
set weak_after [llength [weak_driver_nets $::env(WEAK_DRIVER_SLEW_MARGIN_PCT) $::env(WEAK_DRIVER_SPAN_UM)]]
utl::redirectFileBegin $reports_dir/$report.txt
puts "ECO round $round on $input"
puts [format "%-10s %10s %10s" "" "extracted" "repaired"]
puts [format "%-10s %10.1f %10.1f" "setup (ps)" $setup_before $setup_after]
puts [format "%-10s %10.1f %10.1f" "hold (ps)" $hold_before $hold_after]
puts [format "%-10s %10d %10d" "slew, cap" $slew_before $slew_after]
puts [format "%-10s %10d %10d" "weak nets" $weak_before $weak_after]
report_tns -digits 1
report_design_area
utl::redirectFileEnd

utl::redirectFileBegin $reports_dir/${report}_paths.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1
utl::redirectFileEnd

puts [exec cat $reports_dir/$report.txt]

# After the ECO route the routed extraction decides: a violation stops the
# stage, and a margin missed in round 1 asks for round 2.
if {$round eq "check"} {
  if {$setup_before < 0 || $hold_before < 0 || $slew_before > 0} {
    fail [format "after the ECO route: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
            $setup_before $hold_before $slew_before]
  }
  exit 0
}
if {!$repair} {
  puts "ECO round $round: the margins are met, nothing to repair"
  exit 10
}

# The router runs in a session of its own, since with the timing data and
# parasitics loaded as well it needs more memory than the machine has.
write_db $build_dir/$output
