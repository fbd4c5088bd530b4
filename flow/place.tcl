# =============================================================================
# place.tcl: repair, legalization and placement reports
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

load_design 3_1_global_place.odb

source $flow_dir/clock_model.tcl
apply_clock_model

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

remove_buffers
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 2 [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_tie_fanout -separation 2 [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]

# -----------------------------------------------------------------------------
# Legalization and setup repair
# -----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

# The placement margin makes placed paths look worse than at sign-off by the
# amount that the later stages are found to lose.
if {![info exists ::env(PLACE_SETUP_MARGIN_PS)]} {
  fail "no PLACE_SETUP_MARGIN_PS: run make tech"
}
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS) -sequence "unbuffer,sizeup,swap,buffer"

detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement

utl::redirectFileBegin $reports_dir/place.txt
puts "setup"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "hold"
report_worst_slack -min -digits 1
report_design_area
utl::redirectFileEnd

utl::redirectFileBegin $reports_dir/place_paths.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
utl::redirectFileEnd

report_clock_model $reports_dir/place_clock_model.txt

utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  fail "check_setup is not clean"
}

# Global-route congestion estimate, signals on M2 to M7 only
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $reports_dir/place_congestion.rpt

puts [exec cat $reports_dir/place.txt]

write_stage 3_place.odb place.png
