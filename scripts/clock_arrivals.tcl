# =============================================================================
# clock_arrivals.tcl: clock arrival, position and tree depth of each sink
# =============================================================================

# Writes one line per clock sink of the main clock on a database with a
# built tree (CLOCK_ARRIVALS_DATABASE), at the slow corner with estimated
# wires, as the tree stage times it:
#
#   kind    gate (a clock gate's CLK pin), register or sram
#   pin     the sink pin
#   x y     its location in um
#   arrival rising-edge arrival in ps
#   levels  buffers and inverters between the clock root and the pin
#   gate    the clock gate above a register, or - where none is
#
# Used to derive and judge the clock model of flow/clock_model.tcl.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set ::env(CORNERS) slow
set ::clock_tree_built 1
load_design $::env(CLOCK_ARRIVALS_DATABASE)
estimate_parasitics -placement

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set main_clock [lindex $::env(CLOCKS) 0]

proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  expr {[$path arrival] * 1e12}
}

# Walks up from a sink through buffers and inverters to a clock gate's
# output or to a port, and returns the levels passed and the gate found
proc trace_up {iterm} {
  set levels 0
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list $levels -]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return [list $levels -]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list $levels [$inst getName]]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list $levels -]
    }
    incr levels
    set net [[$inst findITerm A] getNet]
  }
}

set channel [open $::env(CLOCK_ARRIVALS_OUTPUT) w]
puts $channel "kind\tpin\tx\ty\tarrival\tlevels\tgate"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set kind gate
    set iterm [$inst findITerm CLK]
  } elseif {$master eq $::env(MACRO_MASTER)} {
    set kind sram
    set iterm [$inst findITerm clk]
  } else {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      continue
    }
    set kind register
  }
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$iterm getName]]
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap clock $clocks {get_name $clock}] $main_clock] < 0} {
    continue
  }
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  lassign [trace_up $iterm] levels gate
  lassign [$iterm getAvgXY] found x y
  puts $channel [format "%s\t%s\t%.2f\t%.2f\t%.1f\t%d\t%s" $kind [$iterm getName] \
                   [expr {$x / $micron}] [expr {$y / $micron}] $arrival $levels $gate]
}
close $channel
