# =============================================================================
# routing.tcl: detailed routing steps of the route and ECO stages
# =============================================================================

# -----------------------------------------------------------------------------
# Dangling buffers
# -----------------------------------------------------------------------------

# Repair can leave a buffer whose loads all went to another driver. Its
# one-pin output net stops the router (DRT-0222), so the buffer is removed,
# and again for any buffer that this leaves without loads.
proc remove_unloaded_buffers {block} {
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
}

# -----------------------------------------------------------------------------
# Detailed route and antennas
# -----------------------------------------------------------------------------

# Each antenna repair places diodes and routes again, until the check is
# clean or the rounds run out. A router error is passed on to the caller.
proc route_and_repair_antennas {prefix} {
  global reports_dir

  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  set route_args [list \
    -droute_end_iter      $::env(DRT_ITERATIONS) \
    -output_drc           $reports_dir/${prefix}_drc.rpt \
    -drc_report_iter_step 8 \
    -verbose 1]

  detailed_route {*}$route_args

  for {set round 0} {$round < $::env(ANTENNA_ITERATIONS)} {incr round} {
    if {[check_antennas] == 0} {
      break
    }
    repair_antennas
    global_connect
    detailed_route {*}$route_args
  }
  check_antennas -report_file $reports_dir/${prefix}_antennas.rpt
}
