# =============================================================================
# bad_floorplan.tcl: a placed database broken for the floorplan check
# =============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# One SRAM turned to R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# One clock gate's SE tied off
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set tie [odb::dbNet_create $block bad_tie]
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $tie
    break
  }
}

# Die and core widened by 60 um, which leaves the starting utilization
# near 45% and the die over its area goal
set dbu   [$block getDbUnitsPerMicron]
set extra [expr {60 * $dbu}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
$block setDieArea  [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $extra}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $extra}] [$core yMax]]

write_db $::env(BAD_ODB)
