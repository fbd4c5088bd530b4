# =============================================================================
# lane_seed.tcl: start global placement with each lane's cells over its SRAMs
# =============================================================================

# Sourced by flow/global_place.tcl when PLACE_LANE_SEED is 1, between the
# placer's initial placement (a quadratic placement of the whole netlist)
# and its main placement. The initial placement lets a lane's units drift
# apart: in run 019 lane 1's derotator ended in the south-west corner and
# its correlator in the north band, about 100 um away. Here the cells of
# each lane, found by the lane number in their instance path
# (MACRO_SLICE_KEY, as the macro stage numbers the SRAM slices), are moved
# together so that their centre lies on the centre of the free area of the
# lane's column (between the midpoints to the neighbouring slices' SRAMs,
# the core edge for the outer slices), and drawn in about that centre until
# the middle 80% of them span no more than the column's width. Other cells
# stay where the initial placement put them. The main placement then starts
# from there, so the lanes are a start, not a fence: the wire and density
# forces move any cell where they pull it.

proc lane_seed {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
  set key   $::env(MACRO_SLICE_KEY)

  # SRAM outlines with their halo, and each slice's x range
  set pattern [string cat $key {[a-z]*[^0-9a-z/]*([0-9]+)}]
  set macros {}
  set slices [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $pattern $name -> slice]} {
      fail "lane_seed: no $key number in the SRAM name $name"
    }
    if {[dict exists $slices $slice]} {
      lassign [dict get $slices $slice] xlo xhi
      dict set slices $slice [list [expr {min($xlo, [$box xMin])}] [expr {max($xhi, [$box xMax])}]]
    } else {
      dict set slices $slice [list [$box xMin] [$box xMax]]
    }
  }
  if {[dict size $slices] < 2} {
    fail "lane_seed: [dict size $slices] SRAM slices found"
  }

  # Columns between the midpoints of neighbouring slices
  set order [lsort -integer [dict keys $slices]]
  set columns [dict create]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set slice [lindex $order $i]
    lassign [dict get $slices $slice] xlo xhi
    if {$i == 0} {
      set left [$core xMin]
    } else {
      set left [expr {([lindex [dict get $slices [lindex $order [expr {$i - 1}]]] 1] + $xlo) / 2}]
    }
    if {$i == [llength $order] - 1} {
      set right [$core xMax]
    } else {
      set right [expr {($xhi + [lindex [dict get $slices [lindex $order [expr {$i + 1}]]] 0]) / 2}]
    }
    if {$right <= $left} {
      fail "lane_seed: slices are not ordered west to east by number"
    }
    dict set columns $slice [list $left $right]
  }

  # The free-area centre of each column, from a 1 um grid outside the SRAMs
  set step [expr {$dbu}]
  set targets [dict create]
  dict for {slice column} $columns {
    lassign $column xlo xhi
    set sum_x 0.0
    set sum_y 0.0
    set points 0
    for {set x [expr {$xlo + $step / 2}]} {$x < $xhi} {set x [expr {$x + $step}]} {
      for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {set y [expr {$y + $step}]} {
        set free 1
        foreach box $macros {
          lassign $box mxlo mylo mxhi myhi
          if {$x > $mxlo && $x < $mxhi && $y > $mylo && $y < $myhi} {
            set free 0
            break
          }
        }
        if {$free} {
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr points
        }
      }
    }
    if {$points == 0} {
      fail "lane_seed: column of $key $slice has no free area"
    }
    dict set targets $slice [list [expr {$sum_x / $points}] [expr {$sum_y / $points}]]
  }

  # Each lane's cells as the initial placement left them
  set cell_pattern [string cat {^[a-z_]*} $key {[a-z_]*\\?\[([0-9]+)\\?\]}]
  set members [dict create]
  set other 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      continue
    }
    if {[regexp $cell_pattern [$inst getName] -> lane] && [dict exists $columns $lane]} {
      dict lappend members $lane $inst
    } else {
      incr other
    }
  }

  # Each lane's cloud is moved so that its centre lies on its column's
  # free-area centre, and drawn in about that centre until the middle 80% of
  # its cells span no more than the column's width
  foreach slice $order {
    if {![dict exists $members $slice]} {
      fail "lane_seed: no cell of $key $slice"
    }
    set insts [dict get $members $slice]
    set xs {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      lappend xs $x
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set xs [lsort -real $xs]
    set spread [expr {[lindex $xs [expr {$count * 9 / 10}]] - [lindex $xs [expr {$count / 10}]]}]
    lassign [dict get $columns $slice] xlo xhi
    set scale [expr {$spread > $xhi - $xlo ? double($xhi - $xlo) / $spread : 1.0}]
    lassign [dict get $targets $slice] target_x target_y
    foreach inst $insts {
      set box [$inst getBBox]
      set width  [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set x [expr {$target_x + $scale * (([$box xMin] + [$box xMax]) / 2.0 - $centre_x) - $width / 2.0}]
      set y [expr {$target_y + $scale * (([$box yMin] + [$box yMax]) / 2.0 - $centre_y) - $height / 2.0}]
      set x [expr {round(min(max($x, [$core xMin]), [$core xMax] - $width))}]
      set y [expr {round(min(max($y, [$core yMin]), [$core yMax] - $height))}]
      $inst setLocation $x $y
    }
    puts [format "lane_seed: %s %s, %d cells, centre (%.1f, %.1f) to (%.1f, %.1f) um, drawn in by %.2f" \
            $key $slice $count [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] \
            [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] $scale]
  }
  puts "lane_seed: $other other cells left where they were"
}
