# =============================================================================
# cell_count.tcl: synthesized cells per top-level unit
# =============================================================================

source [file join [file dirname [info script]] netlist.tcl]

lassign $argv netlist top macro_master
if {$macro_master eq ""} {
  puts stderr "usage: tclsh flow/cell_count.tcl NETLIST TOP MACRO_MASTER"
  exit 1
}
set modules [read_netlist $netlist]

# Buffers and ties are left out, as in the cell ceiling of the limits.
proc count_cells {modules module} {
  set count 0
  set macros 0
  foreach {type name} [dict get $modules $module cells] {
    if {[dict exists $modules $type]} {
      lassign [count_cells $modules $type] sub_count sub_macros
      incr count $sub_count
      incr macros $sub_macros
    } elseif {$type eq $::macro_master} {
      incr macros
    } elseif {![regexp {^(BUF|TIE)} $type]} {
      incr count
    }
  }
  return [list $count $macros]
}

set units [dict create]
set glue 0
foreach {type name} [dict get $modules $top cells] {
  if {![dict exists $modules $type]} {
    if {![regexp {^(BUF|TIE)} $type]} {
      incr glue
    }
    continue
  }
  set base [dict get $modules $type base]
  lassign [count_cells $modules $type] count macros
  dict incr units $base.instances
  dict incr units $base.cells $count
  dict incr units $base.macros $macros
  dict set units $base.seen 1
}

puts [format "%-16s %9s %9s %9s %7s" unit instances cells each macros]
set total $glue
set total_macros 0
foreach key [lsort [dict keys $units *.seen]] {
  set base [file rootname $key]
  set instances [dict get $units $base.instances]
  set cells [dict get $units $base.cells]
  set macros [dict get $units $base.macros]
  puts [format "%-16s %9d %9d %9d %7d" $base $instances $cells [expr {$cells / $instances}] $macros]
  incr total $cells
  incr total_macros $macros
}
puts [format "%-16s %9s %9d %9s %7s" "$top (top)" 1 $glue "" ""]
puts [format "%-16s %9s %9d %9s %7d" total "" $total "" $total_macros]
