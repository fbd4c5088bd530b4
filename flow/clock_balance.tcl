# =============================================================================
# clock_balance.tcl: corrections to the clock tree after it is built
# =============================================================================

# The corrections are judged at the slow corner on placement parasitics,
# right after the tree and ahead of timing repair.

# Masters that end a path: flops, latches, clock gates and macros
proc is_sequential_master {master} {
  return [expr {[$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

# The tree builder's delay buffers, named delaybuf_N_CLOCK at the top level
# or MODULE/delaybuf_N_CLOCK inside the module of the branch that they delay
proc is_delay_buffer {inst} {
  return [regexp {(^|/)delaybuf_[0-9]+_} [$inst getName]]
}

proc clock_pin_of {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Arrivals are read after a full timing update (refresh_timing), since the
# search reads no arrival on a pin whose level has not been searched since
# the netlist changed.
proc refresh_timing {} {
  sta::worst_slack_cmd max
}

proc pin_arrival {iterm} {
  set vertex [lindex [[get_pins [$iterm getName]] vertices] 0]
  set path [sta::vertex_worst_arrival_path $vertex max]
  if {$path eq "NULL"} {
    fail "no clock arrival at [$iterm getName]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# In the SDC's unit, ps
proc pin_slew {iterm} {
  return [get_property [get_pins [$iterm getName]] slew_max]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Places a new buffer between a net and some of its loads, at the loads'
# middle. Returns the buffer.
proc buffer_loads {block master net loads name} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found px py
    incr x $px
    incr y $py
  }
  set count [llength $loads]
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# -----------------------------------------------------------------------------
# Clock-pin slew
# -----------------------------------------------------------------------------

# Only leaf nets are split: nets of three loads or more that drive sinks
# alone (flops, clock gates, SRAMs). The tree's own nets are left as built.
proc split_slow_clock_nets {block limit_ps master_name {rounds 2}} {
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    refresh_timing
    set slow {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^(BUF|CKINV)} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set loads {}
      set worst 0
      set leaf 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          if {![is_sequential_master [[$iterm getInst] getMaster]]} {
            set leaf 0
            break
          }
          lappend loads $iterm
          set worst [expr {max($worst, [pin_slew $iterm])}]
        }
      }
      if {$leaf && $worst > $limit_ps && [llength $loads] >= 3} {
        lappend slow [list $net $loads $worst]
      }
    }
    if {[llength $slow] == 0} {
      break
    }

    foreach entry $slow {
      lassign $entry net loads worst
      # Halves along the longer side of the loads' box
      set xs {}
      set ys {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set axis   [expr {$width >= $height ? 0 : 1}]
      set keyed {}
      foreach iterm $loads x $xs y $ys {
        lappend keyed [list $iterm [expr {$axis == 0 ? $x : $y}]]
      }
      set keyed [lsort -integer -index 1 $keyed]
      set half  [expr {[llength $keyed] / 2}]
      set parts [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]]
      foreach part $parts {
        set group {}
        foreach item $part {
          lappend group [lindex $item 0]
        }
        buffer_loads $block $master $net $group clock_split_$added
        incr added
      }
      puts [format "clock slew: %s had %.1f ps on %d loads, split in two" [$net getName] $worst [llength $loads]]
    }
    detailed_placement
    estimate_parasitics -placement
  }
  return $added
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# Registers reached from the given input ports, or reaching the given output
# ports, through combinational cells only.
proc port_registers {block ports} {
  set found [dict create]
  foreach bterm $ports {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_sequential_master [$inst getMaster]]} {
          if {[$inst getMaster] ne "" && [[$inst getMaster] getType] ne "BLOCK" && ![string match ICG* [[$inst getMaster] getName]]} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} {
            continue
          }
          set next [$other getNet]
          if {$next eq "NULL" || [$next isSpecial] || [dict exists $seen [$next getName]]} {
            continue
          }
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [dict values $found]
}

# Mean clock arrival over the flops of the tree that a port's clock drives
proc mean_sink_arrival {block clock_port} {
  set total 0.0
  set count 0
  set queue [list [[$block findBTerm $clock_port] getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        set total [expr {$total + [pin_arrival $iterm]}]
        incr count
        continue
      }
      if {[regexp {^(BUF|CKINV|INV|ICG)} [$master getName]]} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        }
      }
    }
  }
  if {$count == 0} {
    fail "no flops on the tree of $clock_port"
  }
  return [expr {$total / $count}]
}

# The net at the top of a sink net's buffer tree: the output of the clock
# gate or the port above it. Tapping anywhere below it keeps the gating.
proc domain_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# Nets below a root through buffers and inverters, each with its parity
# (the number of inverters above it, modulo two)
proc domain_nets {root} {
  set result [list [list $root 0]]
  set queue  [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![regexp {^(BUF|CKINV|INV)} $name]} {
        continue
      }
      set flip [expr {[regexp {^(CKINV|INV)} $name] ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set entry [list [$output getNet] [expr {$parity ^ $flip}]]
          lappend result $entry
          lappend queue $entry
        }
      }
    }
  }
  return $result
}

proc net_parity {nets net} {
  foreach entry $nets {
    if {[lindex $entry 0] eq $net} {
      return [lindex $entry 1]
    }
  }
  fail "net [$net getName] is not below its own root"
}

# Brings the port registers of a clock within band_ps of the mean arrival at
# the clock's flops, which the port budgets count from. A late group of
# registers on one leaf net is moved to a new buffer tapped from an earlier
# net of the same gating domain and parity; an early group gets delay
# buffers ahead of its clock pins, one more a round.
set port_tap_passes 3

proc balance_port_clocks {block clock_port ports band_ps tap_master_name delay_master_name {max_chain 16}} {
  set db [ord::get_db]
  set tap_master   [$db findMaster $tap_master_name]
  set delay_master [$db findMaster $delay_master_name]
  set micron [$block getDbUnitsPerMicron]
  set registers [port_registers $block $ports]
  if {[llength $registers] == 0} {
    fail "balance_port_clocks: no port register found"
  }
  refresh_timing
  set target [mean_sink_arrival $block $clock_port]
  set arrivals {}
  foreach inst $registers {
    lappend arrivals [pin_arrival [clock_pin_of $inst]]
  }
  puts [format "port registers: %d, arrivals %.1f to %.1f ps, mean at the flops %.1f ps" \
          [llength $registers] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

  # Late groups are tapped again in later passes, against arrivals timed
  # afresh, since a tap far from its registers lands later than estimated.
  set taps 0
  for {set pass 0} {$pass < $::port_tap_passes} {incr pass} {
    set arrivals {}
    foreach inst $registers {
      lappend arrivals [pin_arrival [clock_pin_of $inst]]
    }
    # Groups by leaf net, with the group's mean arrival
    set groups [dict create]
    foreach inst $registers time $arrivals {
      set pin [clock_pin_of $inst]
      dict lappend groups [[$pin getNet] getName] [list $pin $time]
    }

    # Late groups: a tap from an earlier net
    set early [dict create]
    dict for {name members} $groups {
      set pins {}
      set sum 0.0
      foreach member $members {
        lappend pins [lindex $member 0]
        set sum [expr {$sum + [lindex $member 1]}]
      }
      set mean [expr {$sum / [llength $members]}]
      if {$mean < $target - $band_ps} {
        dict set early $name $pins
        continue
      }
      if {$mean <= $target + $band_ps} {
        continue
      }
      set net    [$block findNet $name]
      set driver [net_driver $net]
      set input  [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        continue
      }
      # The new tap should see the current feed's arrival less the group's
      # lateness, which counts the leaf buffer and both wires as built.
      set feed [net_driver [$input getNet]]
      if {$feed eq ""} {
        continue
      }
      set wanted [expr {[pin_arrival $feed] - ($mean - $target)}]
      set domain [domain_nets [domain_root $net]]
      set parity [net_parity $domain [$input getNet]]
      set x 0
      set y 0
      foreach pin $pins {
        lassign [$pin getAvgXY] found px py
        incr x $px
        incr y $py
      }
      set x [expr {$x / [llength $pins]}]
      set y [expr {$y / [llength $pins]}]
      set best ""
      set best_cost 1e30
      foreach entry $domain {
        lassign $entry candidate candidate_parity
        if {$candidate_parity != $parity} {
          continue
        }
        set candidate_driver [net_driver $candidate]
        if {$candidate_driver eq ""} {
          continue
        }
        lassign [$candidate_driver getAvgXY] found dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($micron)}]
        set error [expr {abs([pin_arrival $candidate_driver] - $wanted)}]
        set cost  [expr {$error + 0.1 * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $candidate
        }
      }
      if {$best eq "" || $best eq [$input getNet]} {
        puts [format "port registers on %s: %.1f ps, no earlier tap found" $name $mean]
        continue
      }
      set tap [buffer_loads $block $tap_master $best $pins port_clock_tap_$taps]
      estimate_parasitics -placement
      refresh_timing
      set now 0.0
      foreach pin $pins {
        set now [expr {$now + [pin_arrival $pin]}]
      }
      set now [expr {$now / [llength $pins]}]

      # A tap that leaves the group further from the target is undone: the
      # estimate of its arrival can miss by more than the group's lateness.
      if {abs($now - $target) >= abs($mean - $target)} {
        set tap_net [[$tap findITerm Y] getNet]
        foreach pin $pins {
          $pin disconnect
          $pin connect $net
        }
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tap_net
        estimate_parasitics -placement
        refresh_timing
        puts [format "port registers on %s: %d at %.1f ps, a tap from %s gave %.1f ps and is undone" \
                $name [llength $pins] $mean [$best getName] $now]
        continue
      }
      incr taps
      puts [format "port registers on %s: %d at %.1f ps, tapped from %s, now %.1f ps" \
              $name [llength $pins] $mean [$best getName] $now]

      # A tap of an earlier pass that drives nothing now goes
      if {[llength [$net getITerms]] == 1 && [string match port_clock_tap_* [[$driver getInst] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        refresh_timing
      }
    }

  }

  # Early groups: delay buffers
  set added 0
  set open [dict keys $early]
  set nets [dict create]
  foreach name $open {
    dict set nets $name [$block findNet $name]
  }
  for {set round 0} {$round < $max_chain && [llength $open] > 0} {incr round} {
    foreach name $open {
      set buffer [buffer_loads $block $delay_master [dict get $nets $name] [dict get $early $name] port_clock_delay_$added]
      dict set nets $name [[$buffer findITerm Y] getNet]
      incr added
    }
    estimate_parasitics -placement
    refresh_timing
    set still {}
    foreach name $open {
      set earliest 1e30
      foreach pin [dict get $early $name] {
        set earliest [expr {min($earliest, [pin_arrival $pin])}]
      }
      if {$earliest < $target - $band_ps} {
        lappend still $name
      } else {
        puts [format "port registers on %s: %d, %d delay buffers, earliest now %.1f ps" \
                $name [llength [dict get $early $name]] [expr {$round + 1}] $earliest]
      }
    }
    set open $still
  }
  foreach name $open {
    puts "port registers on $name: still early after $max_chain delay buffers"
  }
  if {$taps + $added > 0} {
    detailed_placement
    estimate_parasitics -placement
    refresh_timing
  }

  set target [mean_sink_arrival $block $clock_port]
  set arrivals {}
  foreach inst $registers {
    lappend arrivals [pin_arrival [clock_pin_of $inst]]
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set over 0
  foreach time $arrivals {
    if {abs($time - $target) > 2 * $band_ps} {
      incr over
    }
  }
  puts [format "port registers after: %.1f to %.1f ps against a mean of %.1f ps at the flops; %d taps, %d delay buffers, %d beyond twice the band" \
          $low $high $target $taps $added $over]
  return [list [llength $registers] $low $high $target $taps $added $over]
}

# -----------------------------------------------------------------------------
# Delay-buffer trim
# -----------------------------------------------------------------------------

# Clock-pin arrival of the rising edge, in ps
proc rise_pin_arrival {iterm} {
  set vertex [lindex [[get_pins [$iterm getName]] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    fail "no clock arrival at [$iterm getName]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Register clock pins below a net, through buffers, inverters and gates
proc registers_below {net} {
  set pins {}
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend pins $iterm
        continue
      }
      if {![regexp {^(BUF|CKINV|INV|ICG)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rise_pin_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay buffers between the root and a net
proc delay_buffers_above {net} {
  set found {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $found
    }
    set inst [$driver getInst]
    if {[is_delay_buffer $inst]} {
      lappend found $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $found
    }
    set net [$input getNet]
  }
}

# The tree builder delays early branches with whole root buffers, placed on
# a line towards the branch, and the wire between them adds to each, so a
# delayed branch can land after the latest undelayed one. A delay
# buffer is removed where the mean arrival of the registers below it lies
# more than half its own delay after the latest mean of the clock gates
# that no delay buffer precedes. Only the topmost such buffer of a branch
# goes in each round.
# A delay buffer with CLOCK_DELAY_CHAIN_MAX or more delay buffers above it
# goes in any case, so that no sink sees more in series.
proc trim_delay_buffers {block {rounds 4}} {
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    refresh_timing

    # Latest undelayed gate
    set target 0.0
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      if {[llength [delay_buffers_above [[$inst findITerm CLK] getNet]]] > 0} {
        continue
      }
      set pins [registers_below [[$inst findITerm GCLK] getNet]]
      if {[llength $pins] > 0} {
        set target [expr {max($target, [mean_arrival $pins])}]
      }
    }

    # Candidates, root side first
    set candidates {}
    foreach inst [$block getInsts] {
      if {[is_delay_buffer $inst]} {
        set depth [llength [delay_buffers_above [[$inst findITerm A] getNet]]]
        lappend candidates [list $inst $depth]
      }
    }
    set candidates [lsort -integer -index 1 $candidates]

    set trimmed {}
    set below_trimmed [dict create]
    foreach entry $candidates {
      set inst [lindex $entry 0]
      if {[dict exists $below_trimmed [$inst getName]]} {
        continue
      }
      set input  [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      set pins [registers_below $output]
      if {[llength $pins] == 0} {
        continue
      }
      set delay [expr {[rise_pin_arrival [$inst findITerm Y]] - [rise_pin_arrival [$inst findITerm A]]}]
      set mean  [mean_arrival $pins]
      if {$mean - $target <= $delay / 2 && [lindex $entry 1] < $::env(CLOCK_DELAY_CHAIN_MAX)} {
        continue
      }
      lappend trimmed [$inst getName]
      foreach pin $pins {
        foreach above [delay_buffers_above [$pin getNet]] {
          dict set below_trimmed [$above getName] 1
        }
      }
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    puts [format "delay-buffer trim: round %d, latest undelayed gate %.1f ps, %d removed" $round $target [llength $trimmed]]
    if {[llength $trimmed] == 0} {
      break
    }
    estimate_parasitics -placement
  }
  return $removed
}

