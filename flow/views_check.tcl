# =============================================================================
# views_check.tcl: netlist, parasitics, SDC and Liberty read back in OpenSTA
# =============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set failures 0

proc check {name passed detail} {
  puts [format "%-5s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Reads a file, echoes the tool's messages and returns the first warning
proc logged_read {script} {
  sta::redirect_string_begin
  set error [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$error} {
    return "Error: $message"
  }
  return [first_warning $log]
}

proc read_netlist {} {
  global views_dir design
  logged_read {
    read_verilog $views_dir/$design.v
    link_design $design
  }
}

read_kit_libraries SS

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

set line [read_netlist]
check "netlist link" [expr {$line eq ""}] [expr {$line eq "" ? "$design.v" : $line}]
if {$line ne ""} {
  exit 1
}

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

set spef $views_dir/$design.spef
set line [logged_read {read_spef $spef}]
check "parasitics read" [expr {$line eq ""}] [expr {$line eq "" ? "$design.spef" : $line}]

# A driver may stay unannotated only where it is an input port with no load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unread {}
set unannotated {}
set listing 0
foreach line [split $report \n] {
  if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> count]} {
    set listing 1
  } elseif {[regexp {^Found} $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    set name [string trim $line]
    set net [get_nets -quiet $name]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
    if {[get_ports -quiet $name] ne "" && $loads == 0} {
      lappend unread $name
    } else {
      lappend unannotated $name
    }
  }
}
if {![info exists count] || $count != [llength $unread] + [llength $unannotated]} {
  check "parasitics annotated" 0 "annotation report not understood"
} else {
  set detail "[llength $unread] input ports without load left out"
  if {[llength $unannotated] > 0} {
    set detail "[llength $unannotated] drivers unannotated: [lrange $unannotated 0 9]"
  }
  check "parasitics annotated" [expr {[llength $unannotated] == 0}] $detail
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The netlist is linked again for each mode, which clears the previous
# mode's constraints.
foreach mode {func shift} {
  set sdc $views_dir/${design}_$mode.sdc
  if {$mode ne "func"} {
    read_netlist
  }

  # A plain SDC sources no file and calls no procedure of its own
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set sourced [regexp -all -line {^\s*source\s} $text]
  set helpers [regexp -all {at_mean_arrival|mean_clock_arrival|/opt/} $text]
  check "$mode SDC plain" [expr {$sourced == 0 && $helpers == 0}] "$sourced source lines, $helpers helper calls or installation paths"

  set line [logged_read {read_sdc $sdc}]
  check "$mode SDC read" [expr {$line eq ""}] [expr {$line eq "" ? "[llength [all_clocks]] clocks" : $line}]
}

# -----------------------------------------------------------------------------
# Liberty models
# -----------------------------------------------------------------------------

foreach corner {SS TT FF} {
  set library ${design}_func_[string tolower $corner]
  set file $views_dir/$library.lib

  set line [logged_read {read_liberty $file}]
  check "$library read" [expr {$line eq ""}] [expr {$line eq "" ? "$library.lib" : $line}]
  if {[get_lib_cells -quiet $library/$design] eq ""} {
    check "$library cell" 0 "no cell $design"
    continue
  }

  # Signal pins against the netlist's ports, bit by bit
  set pins {}
  foreach pin [get_lib_pins $library/$design/*] {
    if {![$pin is_bus]} {
      dict set pins [get_full_name $pin] [get_property $pin direction]
    }
  }
  set differ {}
  foreach name [lsort -unique [concat [dict keys $pins] [dict keys $ports]]] {
    if {![dict exists $pins $name] || ![dict exists $ports $name]
        || [dict get $pins $name] ne [dict get $ports $name]} {
      lappend differ $name
    }
  }
  check "$library ports" [expr {[llength $differ] == 0}] \
    [expr {[llength $differ] == 0 ? "[dict size $pins] pins, as the netlist" : "[llength $differ] differ: [lrange $differ 0 9]"}]

  # Short report of the cell
  set channel [open $file]
  set text [read $channel]
  close $channel
  set inputs  [llength [lsearch -all [dict values $pins] input]]
  set outputs [llength [lsearch -all [dict values $pins] output]]
  set arcs {}
  foreach type {setup_rising hold_rising rising_edge combinational} {
    lappend arcs $type [regexp -all "timing_type : $type;" $text]
  }
  regexp {area\s*:\s*([0-9.]+)} $text -> area
  puts "      $library: area $area um2, $inputs inputs, $outputs outputs, [regexp -all {pg_pin\(} $text] supply pins, arcs $arcs"
}

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
