# =============================================================================
# integration.tcl: pin, grid and clock figures of the integration notes
# =============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

# One corner a session, so that every arrival is that corner's own
set corner $::env(INTEGRATION_CORNER)
set ::env(CORNERS) $corner
set ::clock_tree_built 1
load_design $::env(INTEGRATION_DATABASE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
puts [format "outline  die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]

# -----------------------------------------------------------------------------
# Signal pins by bus
# -----------------------------------------------------------------------------

# A bus is the port name without its index. The position along the edge is y
# on the west and east edges and x on the north and south edges.
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port [$bterm getName] has [llength $pins] pin shapes"
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
    set position $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set position $y
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
    set position $x
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set position $x
  } else {
    fail "port [$bterm getName] is not on an edge"
  }
  regsub {\[[0-9]+\]$} [$bterm getName] "" bus
  dict lappend buses $bus [list $edge $layer $position [string tolower [$bterm getIoType]] \
    [um [$box getDX]] [um [$box getDY]]]
}
if {[dict size $buses] == 0} {
  fail "no signal port"
}

set rows {}
dict for {bus pins} $buses {
  set edges     [lsort -unique [lmap pin $pins {lindex $pin 0}]]
  set layers    [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set positions [lsort -integer [lmap pin $pins {lindex $pin 2}]]
  if {[llength $edges] != 1 || [llength $layers] != 1} {
    fail "bus $bus spans edges $edges on layers $layers"
  }
  set pitches {}
  foreach first [lrange $positions 0 end-1] second [lrange $positions 1 end] {
    lappend pitches [um [expr {$second - $first}]]
  }
  set pitch [expr {[llength $pitches] ? [format "%.3f" [tcl::mathfunc::max {*}$pitches]] : "-"}]
  lassign [lindex $pins 0] edge layer position direction width height
  lappend rows [list $edge [lindex $positions 0] $bus [llength $pins] $direction $layer \
    [um [lindex $positions 0]] [um [lindex $positions end]] $pitch $width $height]
}
puts [format "%-6s %-14s %5s %-6s %-5s %9s %9s %7s  %s" edge port width dir layer from to pitch shape]
set edge_order {west 0 east 1 north 2 south 3}
foreach row [lsort -command {apply {{a b} {
    expr {[dict get $::edge_order [lindex $a 0]] - [dict get $::edge_order [lindex $b 0]]}}}} \
    [lsort -index 1 -integer $rows]] {
  lassign $row edge _ bus count direction layer from to pitch width height
  puts [format "%-6s %-14s %5d %-6s %-5s %9.3f %9.3f %7s  %.3f x %.3f" \
    $edge $bus $count $direction $layer $from $to $pitch $width $height]
}

# -----------------------------------------------------------------------------
# Supply pins and upper grid
# -----------------------------------------------------------------------------

# Straps are grouped by net, layer and width, with the extent of their
# centres across the strap direction and the span along it.
proc strap_summary {label net boxes} {
  set groups [dict create]
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {[$box getDX] < [$box getDY]} {
      set key [list $layer vertical [um [$box getDX]]]
      dict lappend groups $key [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
    } else {
      set key [list $layer horizontal [um [$box getDY]]]
      dict lappend groups $key [list [um [expr {([$box yMin] + [$box yMax]) / 2}]] [um [$box xMin]] [um [$box xMax]]]
    }
  }
  dict for {key straps} $groups {
    lassign $key layer direction width
    set centres [lsort -real -unique [lmap strap $straps {lindex $strap 0}]]
    set low  [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 1}]]
    set high [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 2}]]
    set pitch "-"
    if {[llength $centres] > 1} {
      set pitch [format "%.3f" [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]]
    }
    puts [format "%-5s %-4s %-4s %-10s %4d straps  width %.3f  pitch %6s  centres %.3f to %.3f  span %.3f to %.3f" \
      $label $net $layer $direction [llength $centres] $width $pitch [lindex $centres 0] [lindex $centres end] $low $high]
  }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
  }

  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
  }
  if {![llength $boxes]} {
    fail "supply net $net_name has no pin"
  }
  strap_summary pin $net_name $boxes

  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9}} {
        lappend boxes $wire
      }
    }
  }
  if {![llength $boxes]} {
    fail "supply net $net_name has no M8 or M9 strap"
  }
  strap_summary grid $net_name $boxes
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts [format "blockage %-9s (%.3f, %.3f) to (%.3f, %.3f)" [expr {[$blockage isSoft] ? "soft" : "hard"}] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? 0.0 : [um [$halo xMin]]}]
  puts [format "macro %-46s %-3s (%.3f, %.3f) to (%.3f, %.3f) halo %.3f" [string map {\\ ""} [$inst getName]] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $margin]
}

# -----------------------------------------------------------------------------
# Clock arrival at every register and SRAM
# -----------------------------------------------------------------------------

if {[info exists ::env(INTEGRATION_SPEF)] && $::env(INTEGRATION_SPEF) ne ""} {
  read_spef $::env(INTEGRATION_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# A vertex holds its arrivals only once the whole design has been timed
report_worst_slack -max

# Only the rising edge is read. The worst arrival over both edges would be the
# falling one, which carries the half period on top of the insertion delay.
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set kind [expr {[string match fakeram* [get_property [$pin instance] ref_name]] ? "sram" : "register"}]
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [list [get_name $clock] $kind] [expr {[$path arrival] * 1e12}]
  }
}
if {[dict size $arrivals] == 0} {
  fail "no clocked register"
}
dict for {key values} $arrivals {
  lassign $key clock kind
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  puts [format "clock %-9s %-9s %6d pins  rise arrival %7.1f to %7.1f ps, mean %7.1f ps  (%s, %s)" \
    $clock $kind [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    $mean $corner $parasitics]
}
