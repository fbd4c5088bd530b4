# =============================================================================
# detail_route.tcl: detailed routing and antenna repair
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_design 5_1_grt.odb

if {![grt::have_routes]} {
  fail "5_1_grt.odb holds no global routes"
}

# -----------------------------------------------------------------------------
# Dangling buffers
# -----------------------------------------------------------------------------

# Repair can leave a buffer whose loads all went to another driver. Its
# one-pin output net stops the router (DRT-0222), so the buffer is removed,
# and again for any buffer that this leaves without loads.
set block   [ord::get_db_block]
set removed 0
set found   1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "removed $removed buffers without loads"

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set route_args [list \
  -droute_end_iter      $::env(DRT_ITERATIONS) \
  -output_drc           $reports_dir/route_drc.rpt \
  -drc_report_iter_step 8 \
  -verbose 1]

detailed_route {*}$route_args

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# Each repair places diodes and routes again until the check is clean or the
# rounds run out.
for {set round 0} {$round < $::env(ANTENNA_ITERATIONS)} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $reports_dir/route_antennas.rpt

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
