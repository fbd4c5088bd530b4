# =============================================================================
# pins.tcl: ports by edge and prefix
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

load_design 2_3_macros.odb 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# The logic band starts above the tallest macro and its halo.
set band_ly [um [$core yMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_ly [expr {max($band_ly, [um [[$inst getBBox] yMax]] + $::env(MACRO_HALO))}]
  }
}
set band_uy [um [$core yMax]]
set die_ux  [um [$die xMax]]
set middle  [expr {$die_ux / 2.0}]

# North ports spread over a centred share of the edge, south ports over a
# centred width in um.
set north_half [expr {$die_ux * $::env(PINS_NORTH_SHARE) / 2.0}]
set south_half [expr {$::env(PINS_SOUTH_WIDTH) / 2.0}]
set regions [dict create \
  west  [format "left:%.3f-%.3f"   $band_ly $band_uy] \
  east  [format "right:%.3f-%.3f"  $band_ly $band_uy] \
  north [format "top:%.3f-%.3f"    [expr {$middle - $north_half}] [expr {$middle + $north_half}]] \
  south [format "bottom:%.3f-%.3f" [expr {$middle - $south_half}] [expr {$middle + $south_half}]]]

set edge_of_prefix {}
foreach edge {west east north south} {
  foreach prefix $::env(PINS_[string toupper $edge]) {
    lappend edge_of_prefix $prefix $edge
  }
}

# -----------------------------------------------------------------------------
# Ports by prefix
# -----------------------------------------------------------------------------

set ports [dict create west {} east {} north {} south {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {prefix side} $edge_of_prefix {
    if {[string match $prefix* $name]} {
      set edge $side
      break
    }
  }
  if {$edge eq ""} {
    fail "port $name has no edge"
  }
  dict lappend ports $edge $name
}

foreach edge {west east north south} {
  set names [lsort -dictionary [dict get $ports $edge]]
  set_io_pin_constraint -pin_names $names -region [dict get $regions $edge] -group -order
}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance_in_tracks -min_distance 2

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $reports_dir/pins.txt w]
foreach edge {west east north south} {
  puts $report [format "%-6s %-26s %4d ports" $edge [dict get $regions $edge] [llength [dict get $ports $edge]]]
}
close $report
puts [exec cat $reports_dir/pins.txt]

write_stage 2_4_pins.odb pins.png
