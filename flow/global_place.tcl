# =============================================================================
# global_place.tcl: timing-driven global placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

load_design 2_floorplan.odb

set_dont_use $::env(DONT_USE_CELLS)

# -----------------------------------------------------------------------------
# Constraint checks
# -----------------------------------------------------------------------------

# check_setup prints nothing on a clean design, so any line it prints
# (unconstrained endpoint, unclocked register, loop) stops the flow.
utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  fail "check_setup is not clean"
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

source $flow_dir/clock_model.tcl
apply_clock_model

# CI places without timing to stay within its time budget; the checks it
# needs (constraints, macros, supplies) do not depend on timing.
set timing_driven [expr {[info exists ::env(GPL_TIMING_DRIVEN)] ? $::env(GPL_TIMING_DRIVEN) : 1}]

# With PLACE_LANE_SEED = 1 the main placement starts from the initial
# placement with each lane's cells moved over its SRAM slice
# (flow/lane_seed.tcl)
set start_args {}
if {[info exists ::env(PLACE_LANE_SEED)] && $::env(PLACE_LANE_SEED)} {
  global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
  source $flow_dir/lane_seed.tcl
  lane_seed
  set start_args -skip_initial_place
}
global_placement {*}[expr {$timing_driven ? "-timing_driven" : ""}] {*}$start_args \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement

utl::redirectFileBegin $reports_dir/global_place.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
utl::redirectFileEnd
puts [exec cat $reports_dir/global_place.txt]

write_stage 3_1_global_place.odb global_place.png
