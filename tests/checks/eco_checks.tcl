# =============================================================================
# eco_checks.tcl: the routed ECO's net checks on planted inputs
# =============================================================================

# ECO_CHECK_CASE picks the planted fault; the case 'good' must pass.
source [file join [file dirname [info script]] ../../flow/common.tcl]
source $flow_dir/eco_nets.tcl

read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]

# A flop, its clock net and its data net
set flop ""
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  set data_pin  [$inst findITerm D]
  if {$clock_pin ne "NULL" && $data_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [$data_pin getNet] ne "NULL"} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  fail "no flop with clock and data nets"
}
set clock_net [[$flop findITerm CLK] getNet]
set data_net  [[$flop findITerm D] getNet]
if {![is_clock_net $clock_net] || [is_clock_net $data_net]} {
  fail "clock net test: [$clock_net getName] [is_clock_net $clock_net], [$data_net getName] [is_clock_net $data_net]"
}

# A wire of a net across the flop's outline on a layer, from its west to
# its east edge along the middle of the cell
proc wire_across {net inst layer_name} {
  set tech [[ord::get_db] getTech]
  set box  [$inst getBBox]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer $layer_name] ROUTED
  $encoder addPoint [expr {[$box xMin] - 100}] $y
  $encoder addPoint [expr {[$box xMax] + 100}] $y
  $encoder end
}

# Two signal nets of other cells, neither on the flop
proc other_signal_nets {block flop count} {
  set found {}
  foreach net [$block getNets] {
    if {[llength $found] == $count} {
      break
    }
    if {![is_routable_signal $net] || [is_clock_net $net] || [llength [$net getITerms]] < 2} {
      continue
    }
    set on_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $flop} {
        set on_flop 1
      }
    }
    if {!$on_flop} {
      lappend found $net
    }
  }
  if {[llength $found] < $count} {
    fail "fewer than $count signal nets off the flop"
  }
  return $found
}

switch -- $::env(ECO_CHECK_CASE) {
  over_cell {
    # An M2 wire across a changed flop is freed, an M4 wire is kept, and a
    # clock net's M2 wire is kept and reported
    lassign [other_signal_nets $block $flop 2] low high
    set clock_other ""
    foreach net [$block getNets] {
      if {[is_clock_net $net] && $net ne $clock_net} {
        set clock_other $net
        break
      }
    }
    if {$clock_other eq ""} {
      set clock_other $clock_net
    }
    wire_across $low $flop M2
    wire_across $high $flop M4
    wire_across $clock_other $flop M2
    odb::dbBoolProperty_create $flop eco_changed 1
    lassign [free_nets_over_changed $block $::env(ECO_CHECK_LEVEL)] freed clocks
    if {$freed ne [list [$low getName]] || [$low getWire] ne "NULL"} {
      fail "over_cell: freed '$freed', not the M2 net [$low getName] alone"
    }
    if {[$high getWire] eq "NULL" || [$clock_other getWire] eq "NULL"} {
      fail "over_cell: the M4 wire or the clock wire was freed"
    }
    if {$clocks ne [list [$clock_other getName]]} {
      fail "over_cell: clock nets over the cell reported as '$clocks'"
    }
    check_nets_to_route [nets_to_route [list $low]] incremental
    puts "PASS  ECO checks: the M2 net over a changed flop is freed and accepted, the M4 and clock wires are kept"
  }

  good {
    odb::dbBoolProperty_create $flop eco_changed 1
    odb::dbBoolProperty_create $flop eco_scope 1
    check_nets_to_route [nets_to_route [list $data_net]] incremental
    access_failure_cell $block [[$flop findITerm D] getName]
    check_kept_wires {} incremental
    puts "PASS  ECO checks: a changed flop's data net and pin are accepted"
  }
  clock_net {
    odb::dbBoolProperty_create $flop eco_changed 1
    check_nets_to_route [nets_to_route [list $clock_net]] incremental
  }
  outside_net {
    check_nets_to_route [nets_to_route [list $data_net]] incremental
  }
  clock_pin {
    odb::dbBoolProperty_create $flop eco_scope 1
    access_failure_cell $block [[$flop findITerm CLK] getName]
  }
  outside_pin {
    access_failure_cell $block [[$flop findITerm D] getName]
  }
  kept_wire {
    check_kept_wires [list [$data_net getName]] incremental
  }
  default {
    fail "unknown case $::env(ECO_CHECK_CASE)"
  }
}
