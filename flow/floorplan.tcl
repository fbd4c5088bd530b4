# =============================================================================
# floorplan.tcl: die, core, rows and tracks from the synthesized area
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

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT)
set margin      $::env(CORE_MARGIN)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# The die is 2:1, so the core height h solves (h/a - 2m)(h - 2m) = A on the
# die height h, with a the aspect ratio and m the core margin.
set a [expr {1.0 / $aspect}]
set b [expr {-2.0 * $margin * ($a + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set rows        [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set die_width   [expr {$die_height / $aspect}]
set sites       [expr {round(($die_width - 2.0 * $margin) / $site_width)}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin}]

initialize_floorplan \
  -site     $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $::env(MAKE_TRACKS)

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set start [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $reports_dir/floorplan.txt w]
puts $report [format "%-28s %12.1f" "cell area (um2)"          $cell_area]
puts $report [format "%-28s %12.1f" "macro area (um2)"         $macro_area]
puts $report [format "%-28s %12.3f x %.3f" "die (um)"          $die_width $die_height]
puts $report [format "%-28s %12.3f x %.3f" "core (um)"         $core_width $core_height]
puts $report [format "%-28s %12.2f" "starting utilization (%)" $start]
close $report
puts [exec cat $reports_dir/floorplan.txt]

write_stage 2_1_floorplan.odb floorplan.png
