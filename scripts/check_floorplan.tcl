# =============================================================================
# check_floorplan.tcl: placed design against the floorplan and scan targets
# =============================================================================

source $::env(ORFS_VARS)
source [file join [file dirname [file normalize [info script]]] .. flow netlist.tcl]

set build_dir $::env(BUILD_DIR)
set failures 0

proc check {name passed detail} {
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Starting utilization
# -----------------------------------------------------------------------------

# Synthesized cells and macros over the core, as the floorplan was sized
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $build_dir/1_synth.odb
set area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set start [expr {100.0 * $area / $core_area}]
set target $::env(START_UTILIZATION)
check utilization [expr {abs($start - $target) <= 1.0}] [format "%.2f%% against %s%% +/- 1" $start $target]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
check die_area [expr {$die_area <= $::env(DIE_AREA_GOAL)}] \
  [format "%.3f x %.3f um, %.1f um2 against at most %s" \
     [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $die_area $::env(DIE_AREA_GOAL)]

# -----------------------------------------------------------------------------
# Macros: orientation and keep-outs
# -----------------------------------------------------------------------------

set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}

proc covered {x1 y1 x2 y2} {
  foreach box $::blockages {
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      return 1
    }
  }
  return 0
}

set lane_pattern    [string cat $::env(MACRO_SLICE_KEY) {[a-z]*[^0-9a-z/]*([0-9]+)}]
set antenna_pattern [string cat $::env(MACRO_PAIR_KEY) {[a-z]*[^0-9a-z/]*([0-9]+)}]

set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $lane_pattern $name -> lane] && [regexp $antenna_pattern $name -> antenna]} {
      dict set srams $lane $antenna $inst
    } else {
      check macro_name 0 $name
    }
  }
}

set wrong_orient {}
set no_halo      {}
set open_channel {}
set unlocked     {}
foreach lane [dict keys $srams] {
  foreach antenna {0 1} orient {MY R0} {
    if {![dict exists $srams $lane $antenna]} {
      lappend wrong_orient "lane $lane antenna $antenna missing"
      continue
    }
    set inst [dict get $srams $lane $antenna]
    if {[$inst getOrient] ne $orient} {
      lappend wrong_orient "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getHalo] eq "NULL"} {
      lappend no_halo [$inst getName]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend unlocked [$inst getName]
    }
  }
  if {[dict size [dict get $srams $lane]] == 2} {
    set west [[dict get $srams $lane 0] getBBox]
    set east [[dict get $srams $lane 1] getBBox]
    if {![covered [$west xMax] [$west yMin] [$east xMin] [$west yMax]]} {
      lappend open_channel "lane $lane"
    }
  }
}
check macro_count    [expr {[dict size $srams] > 0}] "[dict size $srams] slices"
check macro_orient   [expr {$wrong_orient eq ""}] [expr {$wrong_orient eq "" ? "antenna 0 MY, antenna 1 R0" : $wrong_orient}]
check macro_status   [expr {$unlocked eq ""}] [expr {$unlocked eq "" ? "FIRM or LOCKED" : $unlocked}]
check macro_halo     [expr {$no_halo eq ""}] [expr {$no_halo eq "" ? "every SRAM" : $no_halo}]
check channel_keepout [expr {$open_channel eq ""}] [expr {$open_channel eq "" ? "hard blockage in every channel" : $open_channel}]

# -----------------------------------------------------------------------------
# Pins by edge
# -----------------------------------------------------------------------------

set edge_of_prefix {}
foreach edge {west east north south} {
  foreach prefix $::env(PINS_[string toupper $edge]) {
    lappend edge_of_prefix $prefix $edge
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {prefix edge} $edge_of_prefix {
    if {[string match $prefix* $name]} {
      set expected $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {$expected eq "" || [llength $pins] == 0} {
    lappend misplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set on_edge [dict create \
    west  [expr {[$box xMin] == [$die xMin]}] \
    east  [expr {[$box xMax] == [$die xMax]}] \
    north [expr {[$box yMax] == [$die yMax]}] \
    south [expr {[$box yMin] == [$die yMin]}]]
  if {![dict get $on_edge $expected] || $layer in {M8 M9}} {
    lappend misplaced "$name ($layer)"
  }
}
check pin_edges [expr {$misplaced eq ""}] [expr {$misplaced eq "" ? "every port on its edge" : [lrange $misplaced 0 9]}]

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set layers_ok [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}]
check signal_layers $layers_ok "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER), MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"

set signal_above {}
set supply_layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set name [$layer getName]
      if {$name in {M8 M9}} {
        if {$supply} {
          dict set supply_layers $name 1
        } else {
          lappend signal_above [$net getName]
        }
      }
    }
  }
}
check supply_layers [expr {$signal_above eq "" && [dict size $supply_layers] == 2}] \
  "M8 and M9: supply straps on [lsort [dict keys $supply_layers]], signal nets [llength $signal_above]"

# -----------------------------------------------------------------------------
# Scan flip-flops
# -----------------------------------------------------------------------------

# Only the asynchronously cleared reset synchronizer stages and the first
# stage of each synchronizer may stay plain.
set top     $::env(DESIGN_NAME)
set modules [read_netlist $build_dir/1_synth.v]
set allowed [dict create]
foreach found [find_instances $modules $top $::env(SYNC_MODULE)] {
  lassign $found path type
  foreach {flop net} [dict get $modules $type data] {
    if {$net in [dict get $modules $type inputs]} {
      dict set allowed $path/$flop 1
    }
  }
}
set reset_syncs [llength [find_instances $modules $top $::env(RESET_SYNC_MODULE)]]

set scan  0
set async 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[string match DFFASR* $master]} {
    incr async
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    if {![dict exists $allowed [string map {\\ ""} [$inst getName]]]} {
      lappend plain "[$inst getName] ($master)"
    }
  }
}
check scan_flops [expr {$plain eq "" && $async == 2 * $reset_syncs && $scan > 0}] \
  "$scan scan, $async asynchronous ($reset_syncs reset synchronizers), [dict size $allowed] synchronizer first stages, [llength $plain] other plain: [lrange $plain 0 4]"

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------

# A gate whose SE is tied or left open misses shift edges.
set gates 0
set untied {}
set scan_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    lappend untied "[$inst getName] (open)"
    continue
  }
  set source $net
  while {1} {
    set next ""
    foreach driver [$source getITerms] {
      if {[$driver isOutputSignal]} {
        set master [[$driver getInst] getMaster]
        if {[regexp {^BUF} [$master getName]]} {
          set next [[[$driver getInst] findITerm A] getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set source $next
  }
  if {[$source getName] ne [$scan_net getName]} {
    lappend untied "[$inst getName] ([$source getName])"
  }
}
check clock_gate_test [expr {$gates > 0 && $untied eq ""}] \
  "$gates clock gates, [llength $untied] with SE not on scan_en: [lrange $untied 0 4]"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
