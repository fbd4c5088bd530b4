# =============================================================================
# views_check_lef.tcl: abstract and netlist read back in OpenROAD
# =============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set failures 0

proc check {name passed detail} {
  puts [format "%-5s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Reads a file, echoes the tool's messages and returns its warnings
proc logged_read {script} {
  utl::teeStringBegin
  set error [catch {uplevel 1 $script} message]
  set log [utl::teeStringEnd]
  if {$error} {
    return [list "ERROR: $message"]
  }
  return [warnings $log]
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

set lef $views_dir/$design.lef
set line [lindex [logged_read {read_lef $lef}] 0]
check "abstract read" [expr {$line eq ""}] [expr {$line eq "" ? $lef : $line}]

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  check "abstract cell" 0 "no macro $design in $lef"
  exit 1
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
check "abstract cell" [expr {[$master getType] eq "BLOCK"}] \
  [format "%s, class %s, %.3f x %.3f um" $design [$master getType] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Side of each pin, from its shapes against the outline
set pins {}
foreach mterm [$master getMTerms] {
  set name   [$mterm getName]
  set layers {}
  set sides  {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lappend layers [$layer getName]
      if {[$box xMin] <= 0}       { lappend sides W }
      if {[$box xMax] >= $width}  { lappend sides E }
      if {[$box yMin] <= 0}       { lappend sides S }
      if {[$box yMax] >= $height} { lappend sides N }
    }
  }
  dict set pins $name [list [$mterm getSigType] [lsort -unique $layers] [lsort -unique $sides]]
}

# Signal pins lie on an edge, supply pins on the top supply layer
set inner {}
set supply_layers {}
set groups {}
dict for {name pin} $pins {
  lassign $pin type layers sides
  if {$type in {POWER GROUND}} {
    lappend supply_layers {*}$layers
    continue
  }
  if {[llength $sides] != 1} {
    lappend inner $name
    continue
  }
  regsub {_.*|\[.*} $name {} group
  dict lappend groups $group "$sides [join $layers /]"
}
check "pins on one edge" [expr {[llength $inner] == 0}] \
  [expr {[llength $inner] == 0 ? "every signal pin" : "[llength $inner] not on exactly one edge: [lrange $inner 0 9]"}]
set supply_layers [lsort -unique $supply_layers]
check "supply pins" [expr {$supply_layers eq [list $::env(TOP_SUPPLY_LAYER)]}] "on $supply_layers"

# Edge and layer of each group of signal pins
dict for {group places} $groups {
  set counts {}
  foreach place $places {
    dict incr counts $place
  }
  puts [format "      %-6s %s" $group [join [lmap {place count} $counts {format "%3d on %s" $count $place}] ", "]]
}

# -----------------------------------------------------------------------------
# Netlist against the abstract
# -----------------------------------------------------------------------------

# The netlist with supply pins is linked against the LEF masters alone.
# The kit's SRAM Liberty has no supply pins, so with Liberty read the link
# warns on the SRAMs' VDD and VSS. Without it, every master reports that it
# has no Liberty cell (ORD-2011), which is the one message silenced here.
set netlist $views_dir/${design}_pg.v
suppress_message ORD 2011
set line [lindex [logged_read {
  read_verilog $netlist
  link_design $design
}] 0]
check "netlist link" [expr {$line eq ""}] [expr {$line eq "" ? $netlist : $line}]

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  lappend ports [$bterm getName]
}
set ports [lsort $ports]
set names [lsort [dict keys $pins]]

set missing {}
foreach port $ports {
  if {$port ni $names} {
    lappend missing $port
  }
}
set extra {}
foreach name $names {
  if {$name ni $ports} {
    lappend extra $name
  }
}
check "pin count" [expr {[llength $names] == [llength $ports]}] \
  "[llength $names] pins in the abstract, [llength $ports] ports in the netlist"
check "ports with a pin" [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] == 0 ? "every port" : "no pin for [llength $missing]: [lrange $missing 0 9]"}]
check "pins with a port" [expr {[llength $extra] == 0}] \
  [expr {[llength $extra] == 0 ? "every pin" : "no port for [llength $extra]: [lrange $extra 0 9]"}]

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
