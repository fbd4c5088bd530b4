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

# APB and irq spread over the middle half of the north edge, clock, reset and
# scan over 60 um at the centre of the south edge.
set regions [dict create \
  west  [format "left:%.3f-%.3f"   $band_ly $band_uy] \
  east  [format "right:%.3f-%.3f"  $band_ly $band_uy] \
  north [format "top:%.3f-%.3f"    [expr {$middle - $die_ux / 4.0}] [expr {$middle + $die_ux / 4.0}]] \
  south [format "bottom:%.3f-%.3f" [expr {$middle - 30.0}] [expr {$middle + 30.0}]]]

set edge_of_prefix {
  re_        west
  term_      west
  sym_       east
  crc_       east
  apb_       north
  irq        north
  core_      south
  scan_      south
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
