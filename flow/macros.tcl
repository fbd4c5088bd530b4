# =============================================================================
# macros.tcl: SRAM slices along the south edge
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

load_design 2_2_scan.odb 0

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

set row        [lindex [$block getRows] 0]
set site_width [um [[$row getSite] getWidth]]
set halo       $::env(MACRO_HALO)
set min_row    $::env(MIN_ROW_WIDTH)

proc snap_up {value} {
  return [expr {ceil($value / $::site_width - 1e-6) * $::site_width}]
}

# -----------------------------------------------------------------------------
# SRAMs by lane and antenna
# -----------------------------------------------------------------------------

# The number after each key in the instance path
set lane_pattern    [string cat $::env(MACRO_SLICE_KEY) {[a-z]*[^0-9a-z/]*([0-9]+)}]
set antenna_pattern [string cat $::env(MACRO_PAIR_KEY) {[a-z]*[^0-9a-z/]*([0-9]+)}]

set slices [dict create]
set sram_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[$master getName] ne $::env(MACRO_MASTER)} {
    fail "unexpected macro $name ([$master getName])"
  }
  if {![regexp $lane_pattern $name -> lane] || ![regexp $antenna_pattern $name -> antenna]} {
    fail "no lane and antenna in the SRAM name $name"
  }
  if {[dict exists $slices $lane $antenna]} {
    fail "two SRAMs for lane $lane antenna $antenna"
  }
  dict set slices $lane $antenna $inst
  set sram_master $master
}

set lanes [lsort -integer [dict keys $slices]]
if {[llength $lanes] == 0} {
  fail "no SRAM found"
}
foreach lane $lanes {
  if {[dict size [dict get $slices $lane]] != 2} {
    fail "lane $lane has [dict size [dict get $slices $lane]] SRAMs"
  }
}
if {[lindex $lanes end] != [llength $lanes] - 1} {
  fail "lane numbers $lanes are not contiguous"
}

# -----------------------------------------------------------------------------
# Channel width
# -----------------------------------------------------------------------------

# Every signal pin of both SRAMs leaves the channel mouth northwards on the
# vertical routing layers, of which only a share is counted as usable.
set signal_pins 0
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    incr signal_pins
  }
}

set lowest  [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set tracks_per_um 0.0
set vertical_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level >= $lowest && $level <= $highest} {
    set tracks_per_um [expr {$tracks_per_um + 1.0 / [um [$layer getPitch]]}]
    lappend vertical_layers [$layer getName]
  }
}

set channel_use $::env(SRAM_CHANNEL_USE)
set channel [snap_up [expr {2.0 * $signal_pins / ($tracks_per_um * $channel_use)}]]

# -----------------------------------------------------------------------------
# Slice positions
# -----------------------------------------------------------------------------

set macro_width  [um [$sram_master getWidth]]
set macro_height [um [$sram_master getHeight]]

# Each macro starts on a site, so back-to-back SRAMs keep the rounding gap
# of one macro width (20 nm), which no row or cell can use.
set pitch_ant1  [snap_up [expr {$macro_width + $channel}]]
set pitch_slice [expr {$pitch_ant1 + [snap_up $macro_width]}]
set row_width   [expr {[llength $lanes] * $pitch_slice}]
set core_width  [expr {$core_ux - $core_lx}]
if {$row_width > $core_width} {
  fail [format "SRAM row %.2f um is wider than the core %.2f um" $row_width $core_width]
}

# The row is centred when both end gaps can hold rows of the minimum width;
# otherwise it starts at the west edge and the east gap is blocked if short.
set gap [expr {floor(($core_width - $row_width) / 2.0 / $site_width) * $site_width}]
if {$gap - $halo < $min_row} {
  set gap 0.0
}
set row_lx [expr {$core_lx + $gap}]
set row_ux [expr {$row_lx + $row_width}]
set top    [expr {$core_ly + $macro_height}]

proc place_sram {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus LOCKED
}

proc hard_blockage {x1 y1 x2 y2} {
  odb::dbBlockage_create $::block \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
}

set report [open $reports_dir/macros.txt w]
puts $report [format "%-10s %-9s %-5s %10s %10s  %s" lane antenna orient x y instance]
foreach lane $lanes {
  set x [expr {$row_lx + $lane * $pitch_slice}]
  set ant0 [dict get $slices $lane 0]
  set ant1 [dict get $slices $lane 1]
  place_sram $ant0 $x $core_ly MY
  place_sram $ant1 [expr {$x + $pitch_ant1}] $core_ly R0

  # Channel: routing only, up to the halo above the SRAM tops
  hard_blockage [expr {$x + $macro_width}] $core_ly [expr {$x + $pitch_ant1}] [expr {$top + $halo}]

  foreach antenna {0 1} inst [list $ant0 $ant1] {
    set box [$inst getBBox]
    puts $report [format "%-10s %-9s %-5s %10.3f %10.3f  %s" $lane $antenna [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [$inst getName]]
  }
}

# -----------------------------------------------------------------------------
# Halos and short rows
# -----------------------------------------------------------------------------

foreach lane $lanes {
  foreach antenna {0 1} {
    set inst [dict get $slices $lane $antenna]
    set halo_units [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $halo_units $halo_units $halo_units $halo_units
  }
}

set east_gap [expr {$core_ux - $row_ux}]
if {$east_gap > 0 && $east_gap - $halo < $min_row} {
  hard_blockage $row_ux $core_ly $core_ux [expr {$top + $halo}]
}

cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $min_row

puts $report ""
puts $report [format "%-36s %10d" "SRAM signal pins" $signal_pins]
puts $report [format "%-36s %10.1f  (%s)" "vertical tracks per um" $tracks_per_um $vertical_layers]
puts $report [format "%-36s %10.2f" "usable share" $channel_use]
puts $report [format "%-36s %10.3f" "channel (um)" $channel]
puts $report [format "%-36s %10.3f" "slice pitch (um)" $pitch_slice]
puts $report [format "%-36s %10.3f" "west gap (um)" $gap]
puts $report [format "%-36s %10.3f" "east gap (um)" $east_gap]
close $report
puts [exec cat $reports_dir/macros.txt]

write_stage 2_3_macros.odb macros.png
