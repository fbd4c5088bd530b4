# =============================================================================
# bad_floorplan.tcl: a placed database broken for the floorplan check
# =============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# One SRAM turned to R0 and moved, one clock gate's SE tied off
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set tie [odb::dbNet_create $block bad_tie]
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $tie
    break
  }
}

write_db $::env(BAD_ODB)
