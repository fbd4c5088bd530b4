# =============================================================================
# lane_density.tcl: placement density over each lane column
# =============================================================================
#
# Usage: openroad -exit -no_init scripts/lane_density.tcl (with DB set to a
# database, such as build/prd/6_final.odb)
#
# Each lane's two SRAMs stand side by side along the south edge. A lane's
# column runs over the full core height, between the midpoints to the
# neighbouring lanes' SRAM pairs (the core edge for the outer lanes). For
# each column the script prints the standard-cell area against the free
# area (the core area less the SRAMs and their halos), and which share of
# that cell area belongs to the lane itself. Physical-only cells (taps and
# fillers) are left out. The script fails if it finds no SRAM pair or a
# lane without cells.

set db_file $::env(DB)
read_db $db_file
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set halo   [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 0.0}]

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# The database holds names with escaped brackets
proc plain_name {inst} {
  string map [list \\ ""] [$inst getName]
}

# SRAM pairs by lane
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {^g_lane\[(\d+)\]} [plain_name $inst] -> lane]} {
    fail "SRAM [$inst getName] belongs to no lane"
  }
  dict lappend pairs $lane $inst
}
if {[dict size $pairs] == 0} {
  fail "no SRAM found in $db_file"
}

# Column bounds from the pairs' extents
set spans {}
dict for {lane insts} $pairs {
  set x0 1e30
  set x1 -1e30
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
  }
  lappend spans [list $lane $x0 $x1]
}
set spans [lsort -real -index 1 $spans]
set columns {}
for {set index 0} {$index < [llength $spans]} {incr index} {
  lassign [lindex $spans $index] lane x0 x1
  if {$index == 0} {
    set left [$core xMin]
  } else {
    set left [expr {([lindex $spans [expr {$index - 1}] 2] + $x0) / 2.0}]
  }
  if {$index == [llength $spans] - 1} {
    set right [$core xMax]
  } else {
    set right [expr {($x1 + [lindex $spans [expr {$index + 1}] 1]) / 2.0}]
  }
  lappend columns [list $lane $left $right]
}

# Areas in um2, by column
proc overlap {a0 a1 b0 b1} {
  expr {max(0.0, min($a1, $b1) - max($a0, $b0))}
}

set height [expr {([$core yMax] - [$core yMin]) / $micron}]
set result {}
foreach column $columns {
  lassign $column lane left right
  set free [expr {($right - $left) / $micron * $height}]
  set cells 0.0
  set own   0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set width [overlap $left $right [$box xMin] [$box xMax]]
    if {$width <= 0} {
      continue
    }
    set area [expr {$width / $micron * ([$box yMax] - [$box yMin]) / $micron}]
    if {[$master getType] eq "BLOCK"} {
      set x0 [expr {[$box xMin] - $halo * $micron}]
      set x1 [expr {[$box xMax] + $halo * $micron}]
      set h  [expr {([$box yMax] - [$box yMin]) / $micron + 2 * $halo}]
      set free [expr {$free - [overlap $left $right $x0 $x1] / $micron * $h}]
      continue
    }
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cells [expr {$cells + $area}]
    if {[string first "g_lane\[$lane\]" [plain_name $inst]] == 0} {
      set own [expr {$own + $area}]
    }
  }
  if {$cells == 0} {
    fail "no cells in the column of lane $lane"
  }
  lappend result [list $lane [expr {$left / $micron}] [expr {$right / $micron}] $free $cells $own]
}

puts "Placement density by lane column ([file tail $db_file])"
puts [format "%-5s %16s %12s %12s %9s %10s" lane "x (um)" "free (um2)" "cells (um2)" density "own share"]
foreach row $result {
  lassign $row lane x0 x1 free cells own
  puts [format "%-5s %7.1f-%-7.1f %12.1f %12.1f %8.1f%% %9.1f%%" $lane $x0 $x1 $free $cells \
          [expr {100.0 * $cells / $free}] [expr {100.0 * $own / $cells}]]
}
