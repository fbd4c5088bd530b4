# =============================================================================
# netlist.tcl: reader for the hierarchical synthesized netlist
# =============================================================================

# Returns a dict from module name to a dict with the keys base (the RTL module
# name), inputs, cells (pairs of cell type and instance name) and data (pairs
# of flip-flop instance and the net on its D pin).
proc read_netlist {path} {
  set channel [open $path]
  set modules [dict create]
  set module ""
  set instance ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^module\s+\\?(\S+)\s*\(} $line -> module]} {
      regsub {\$.*} $module {} base
      dict set modules $module [dict create base $base inputs {} cells {} data {}]
      continue
    }
    if {$module eq ""} {
      continue
    }
    if {[regexp {^\s+input\s+(?:\[[^]]*\]\s*)?\\?(\S+)\s*;} $line -> port]} {
      dict with modules $module { lappend inputs $port }
    } elseif {[regexp {^\s+(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> type name]} {
      set type [string trimleft $type \\]
      set instance [string trimleft $name \\]
      dict with modules $module { lappend cells $type $instance }
    } elseif {[regexp {^\s+\.D\(\\?([^ )]+)\s*\)} $line -> net]} {
      dict with modules $module { lappend data $instance $net }
    } elseif {[regexp {^endmodule} $line]} {
      set module ""
    }
  }
  close $channel
  return $modules
}

# Instance paths (with / between levels) of every instance of the RTL module
# base below module top.
proc find_instances {modules top base {prefix ""}} {
  set found {}
  foreach {type name} [dict get $modules $top cells] {
    if {![dict exists $modules $type]} {
      continue
    }
    set path $prefix$name
    if {[dict get $modules $type base] eq $base} {
      lappend found [list $path $type]
    }
    lappend found {*}[find_instances $modules $type $base $path/]
  }
  return $found
}
