# =============================================================================
# final.tcl: filler cells and the final views
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# The routed database has its clock tree, so the SDC propagates the clocks and
# takes the port budgets from the tree's mean arrival.
set ::clock_tree_built 1
load_design 5_eco.odb

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Filler cells
# -----------------------------------------------------------------------------

# Decap cells carry M1 shapes that can break spacing to wires routed before
# them, so only the plain fillers go in after routing.
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
if {[llength $fillers] == 0} {
  fail "no filler cell in FILL_CELLS"
}
filler_placement $fillers
global_connect
check_placement -verbose

# Stored global connections give the fillers their rails. A supply pin left
# off its net would stop sign-off's grid check, so the stage stops here.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins are on no net after global_connect"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Masters without signal pins (taps, fillers, decaps) stay out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

set instances [llength [$block getInsts]]
set netlist_instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical_only} {
    incr netlist_instances
  }
}

utl::redirectFileBegin $reports_dir/final.txt
puts "instances          $instances"
puts "netlist instances  $netlist_instances"
report_design_area
utl::redirectFileEnd
puts [exec cat $reports_dir/final.txt]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

write_stage 6_final.odb final.png full

write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_only $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc

# Units, macros and the clock tree, with a legend
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
set picture $::env(DESIGN_NAME)_routed.png
if {[catch {exec $::env(PYTHON_EXE) $flow_dir/picture.py $build_dir/6_final.def $reports_dir/$picture units {*}$lefs} message]} {
  fail "picture $picture: $message"
}
