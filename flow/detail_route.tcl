# =============================================================================
# detail_route.tcl: detailed routing and antenna repair
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routing.tcl

set ::clock_tree_built 1
load_design 5_1_grt.odb

if {![grt::have_routes]} {
  fail "5_1_grt.odb holds no global routes"
}

remove_unloaded_buffers [ord::get_db_block]

# -----------------------------------------------------------------------------
# Detailed route and antennas
# -----------------------------------------------------------------------------

route_and_repair_antennas route

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

if {![design_is_routed]} {
  write_db $build_dir/5_route_failed.odb
  fail "unrouted nets left"
}

utl::redirectFileBegin $reports_dir/route.txt
report_design_area
utl::redirectFileEnd
puts [exec cat $reports_dir/route.txt]

write_stage 5_route.odb route.png
