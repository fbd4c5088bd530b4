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

switch -- $::env(ECO_CHECK_CASE) {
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
