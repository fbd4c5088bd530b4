# =============================================================================
# scan_swap.tcl: plain flip-flops replaced by scan flip-flops
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/netlist.tcl

load_design 2_1_floorplan.odb 0

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Synchronizer first stages
# -----------------------------------------------------------------------------

# The first stage of every synchronizer (SYNC_MODULE) is the flop whose D
# comes straight from the module's input. It samples a foreign clock and
# stays out of the chains.
set modules [read_netlist $build_dir/1_synth.v]
set excluded [dict create]
foreach found [find_instances $modules $::env(DESIGN_NAME) $::env(SYNC_MODULE)] {
  lassign $found path type
  set inputs [dict get $modules $type inputs]
  foreach {flop net} [dict get $modules $type data] {
    if {$net in $inputs} {
      dict set excluded $path/$flop 1
    }
  }
}
if {[dict size $excluded] == 0} {
  fail "no $::env(SYNC_MODULE) first stage found in 1_synth.v"
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  fail "no scan_en net"
}

set swapped [dict create]
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $excluded [string map {\\ ""} $name]]} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    fail "no scan flop for $master_name"
  }
  set output [[$inst findITerm QN] getNet]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  # SE goes to scan_en. Until the chains are stitched, SI reads the flop's own
  # QN, which gives placement the pin load and the short shift path of a
  # chain without a constant net of some 9,000 loads.
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
  dict incr swapped $master_name
}

if {[llength $kept] != [dict size $excluded]} {
  fail "[dict size $excluded] synchronizer first stages in the netlist, [llength $kept] found in the database"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $reports_dir/scan_swap.txt w]
foreach master [lsort [dict keys $swapped]] {
  puts $report [format "%-28s %6d" $master [dict get $swapped $master]]
}
puts $report "kept as plain flops:"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
puts [exec cat $reports_dir/scan_swap.txt]

write_db $build_dir/2_2_scan.odb
