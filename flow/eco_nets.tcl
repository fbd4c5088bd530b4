# =============================================================================
# eco_nets.tcl: clock nets and kept wires of the routed ECO
# =============================================================================

# A clock net is one that the tree builder typed CLOCK, or one that reaches
# a pin of clock use, an SRAM clock pin or a clock gate's output. The SRAMs'
# clock pins are of signal use in their LEF, and the SRAM gate copies and
# their buffers are made by the tree stage, not by the tree builder.
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set master [[$iterm getInst] getMaster]
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
    if {[$master getName] eq $::env(MACRO_MASTER) && [$mterm getName] eq "clk"} {
      return 1
    }
    if {[string match ICG* [$master getName]] && [$mterm getName] eq "GCLK"} {
      return 1
    }
  }
  return 0
}

proc has_mark {object mark} {
  expr {[odb::dbBoolProperty_find $object $mark] ne "NULL"}
}

proc is_routable_signal {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Every wire that the ECO route must keep, by the length of its route and
# the number of entries of its wire. A net rerouted by the router changes
# at least one of them.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  list [$wire length] [$wire count]
}

proc kept_wire_signatures {block unrouted} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {![is_routable_signal $net] || [dict exists $unrouted [$net getName]]} {
      continue
    }
    set signature [wire_signature $net]
    if {$signature ne ""} {
      dict set signatures [$net getName] $signature
    }
  }
  return $signatures
}

# Kept nets whose wires changed, as a list of names
proc changed_kept_wires {block signatures} {
  set changed {}
  dict for {name signature} $signatures {
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_signature $net] ne $signature} {
      lappend changed $name
    }
  }
  return $changed
}

# -----------------------------------------------------------------------------
# Wires over changed cells
# -----------------------------------------------------------------------------

# A changed cell's pins lie on the lowest layers, and a kept wire of another
# net that runs there across the cell's outline blocks their access, which
# the router cannot clear when it moves no kept wire (ripup mode INCR). The
# signal nets with a wire or via on a routing layer at level max_level or
# below (the via's lower layer) inside the outline of a cell marked
# eco_changed therefore lose their wires too, and are marked eco_over.
# Clock nets keep theirs (the ECO never unroutes a clock net), and are
# returned in the second list so that the stage reports them.
proc free_nets_over_changed {block max_level} {
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![has_mark $inst eco_changed]} {
      continue
    }
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend boxes $x,$y $outline
      }
    }
  }

  set freed  {}
  set clocks {}
  set itr    [odb::new_dbWirePathItr]
  set path   [odb::new_dbWirePath]
  set pshape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {![is_routable_signal $net] || [$net getWire] eq "NULL" || [has_mark $net eco_over]} {
      continue
    }
    set over ""
    $itr begin [$net getWire]
    while {$over eq "" && [$itr getNextPath $path]} {
      while {$over eq "" && [$itr getNextShape $pshape]} {
        set shape [odb::dbWirePathShape_shape_get $pshape]
        if {[$shape isVia]} {
          set layer [[$shape getTechVia] getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $max_level} {
          continue
        }
        set xlo [$shape xMin]
        set ylo [$shape yMin]
        set xhi [$shape xMax]
        set yhi [$shape yMax]
        for {set x [expr {$xlo / $bin}]} {$over eq "" && $x <= $xhi / $bin} {incr x} {
          for {set y [expr {$ylo / $bin}]} {$over eq "" && $y <= $yhi / $bin} {incr y} {
            if {![dict exists $boxes $x,$y]} {
              continue
            }
            foreach outline [dict get $boxes $x,$y] {
              lassign $outline bxlo bylo bxhi byhi name
              if {$xlo < $bxhi && $xhi > $bxlo && $ylo < $byhi && $yhi > $bylo} {
                set over $name
                break
              }
            }
          }
        }
      }
    }
    if {$over eq ""} {
      continue
    }
    if {[is_clock_net $net]} {
      lappend clocks [$net getName]
      continue
    }
    odb::dbWire_destroy [$net getWire]
    odb::dbBoolProperty_create $net eco_over 1
    lappend freed [$net getName]
  }
  return [list $freed $clocks]
}

# -----------------------------------------------------------------------------
# Checks of the ECO route
# -----------------------------------------------------------------------------

# Each net to route, with whether it is a clock net and the cells of the
# set (marked eco_changed or eco_scope) that it reaches, or the mark of a
# net over a changed cell (eco_over)
proc nets_to_route {nets} {
  set result [dict create]
  foreach net $nets {
    set reached {}
    if {[has_mark $net eco_over]} {
      lappend reached "(wire over a changed cell)"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[has_mark $inst eco_changed]} {
        lappend reached "[$inst getName] (changed)"
      } elseif {[has_mark $inst eco_scope]} {
        lappend reached "[$inst getName] (neighbour)"
      }
    }
    dict set result [$net getName] [list [is_clock_net $net] $reached]
  }
  return $result
}

# A clock net never loses its wires, and with incremental scope no net
# outside the set does
proc check_nets_to_route {nets scope} {
  set clocks  {}
  set outside {}
  dict for {name entry} $nets {
    lassign $entry clock reached
    if {$clock} {
      lappend clocks $name
    } elseif {[llength $reached] == 0 && $scope eq "incremental"} {
      lappend outside $name
    }
  }
  if {[llength $clocks] > 0} {
    fail "[llength $clocks] clock nets without wires before the ECO route: [lrange $clocks 0 9]"
  }
  if {[llength $outside] > 0} {
    fail "[llength $outside] nets without wires reach no changed or neighbouring cell: [lrange $outside 0 9]"
  }
}

proc check_kept_wires {moved scope} {
  if {$scope eq "incremental" && [llength $moved] > 0} {
    fail "the ECO route changed the wires of [llength $moved] nets that it had to keep: [lrange $moved 0 9]"
  }
}

# DRT prints a pin's name as the database holds it, brackets escaped
proc pin_iterm {block pin} {
  set split     [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set pin_name  [string range $pin [expr {$split + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    fail "DRT-1231 names $pin, whose instance is not found"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    fail "DRT-1231 names $pin, whose pin is not found"
  }
  return $iterm
}

# Distance in um from a cell to the nearest changed cell
proc nearest_changed {block inst} {
  set micron [$block getDbUnitsPerMicron]
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set best ""
  foreach other [$block getInsts] {
    if {![has_mark $other eco_changed]} {
      continue
    }
    set box [$other getBBox]
    set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($micron)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [$other getName] [format %.2f $distance]]
    }
  }
  return $best
}

# The cell of a pin that DRT-1231 names, whose nets the next round may
# free. A clock pin or net, or a cell outside the set, stops the stage.
proc access_failure_cell {block pin} {
  set iterm [pin_iterm $block $pin]
  set inst  [$iterm getInst]
  set net   [$iterm getNet]
  set micron [$block getDbUnitsPerMicron]
  set placed [lmap value [$inst getLocation] {format %.2f [expr {$value / double($micron)}]}]
  puts "ECO: DRT-1231 at $pin, [[$inst getMaster] getName] at ($placed) um, nearest changed cell [nearest_changed $block $inst]"
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ($net ne "NULL" && [is_clock_net $net])} {
    fail "DRT-1231 names $pin on a clock net, which the ECO never unroutes"
  }
  if {![has_mark $inst eco_scope]} {
    fail "DRT-1231 names $pin, outside the changed cells and their neighbours"
  }
  return $inst
}

# Non-clock signal nets of one cell lose their wires
proc destroy_inst_wires {inst} {
  set destroyed {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![is_routable_signal $net] || [is_clock_net $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend destroyed [$net getName]
    }
  }
  return $destroyed
}
