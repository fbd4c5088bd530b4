# =============================================================================
# floorplan.tcl: fixed die, core, rows and tracks
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

load_design 1_synth.odb 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Synthesized area
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# -----------------------------------------------------------------------------
# Die and core
# -----------------------------------------------------------------------------

set site_name  $::env(PLACE_SITE)
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set margin $::env(CORE_MARGIN)

# The outline is fixed. Rows and sites are rounded to the nearest whole
# count inside the margin, and the die follows the snapped core.
set rows        [expr {round(($::env(DIE_HEIGHT) - 2.0 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set sites       [expr {round(($::env(DIE_WIDTH) - 2.0 * $margin) / $site_width)}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin}]

set die_area [expr {$die_width * $die_height}]
if {$die_area > $::env(DIE_AREA_GOAL)} {
  fail [format "die %.3f x %.3f um is %.1f um2, above the goal of %s um2" \
          $die_width $die_height $die_area $::env(DIE_AREA_GOAL)]
}

initialize_floorplan \
  -site     $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $::env(MAKE_TRACKS)

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Synthesized cells and macros over the core
set start [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $reports_dir/floorplan.txt w]
puts $report [format "%-28s %12.1f" "cell area (um2)"          $cell_area]
puts $report [format "%-28s %12.1f" "macro area (um2)"         $macro_area]
puts $report [format "%-28s %12.3f x %.3f" "die (um)"          $die_width $die_height]
puts $report [format "%-28s %12.1f" "die area (um2)"           $die_area]
puts $report [format "%-28s %12.3f x %.3f" "core (um)"         $core_width $core_height]
puts $report [format "%-28s %12.2f" "starting utilization (%)" $start]
puts $report [format "%-28s %12s"   "target (%)"               $::env(START_UTILIZATION)]
close $report
puts [exec cat $reports_dir/floorplan.txt]

write_stage 2_1_floorplan.odb floorplan.png
