# =============================================================================
# unit_map.tcl: instance boxes by unit, for the layout picture
# =============================================================================

read_db $::env(MAP_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(MAP_TXT) w]

set die [$block getDieArea]
puts $out "die 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [string match FILL* [$master getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[regexp {^g_lane\[(\d+)\]} $name -> lane]} {
    set unit lane$lane
  } elseif {[regexp {^(ingress|egress|track|regs|cdc)/} $name -> top]} {
    set unit $top
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $unit \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
