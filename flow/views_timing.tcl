# =============================================================================
# views_timing.tcl: Liberty model of the block at one corner
# =============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set corner  [string toupper $::env(VIEWS_CORNER)]
set library ${design}_func_[string tolower $corner]

# One corner in each session. With several corners loaded, a model of the
# fast corner took the slow corner's clock-to-output.
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
read_kit_libraries $corner
read_spef $views_dir/$design.spef

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# write_timing_model adds a port's driving cell to every arc of that port,
# the clock port's to every check and clock-to-output. The functional SDC
# is therefore read without its driving cells. The timer sets port delays,
# loads and derates aside while it builds the model.
set channel [open $views_dir/${design}_func.sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -glob $lines "set_driving_cell *"]
if {[llength $kept] == [llength $lines]} {
  fail "${design}_func.sdc sets no driving cell, which is unexpected"
}

set model_sdc $build_dir/objects/$library.sdc
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel

utl::teeStringBegin
read_sdc $model_sdc
set log [utl::teeStringEnd]
set line [first_warning $log]
if {$line ne ""} {
  fail "$library.sdc: $line"
}

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

set raw $build_dir/objects/$library.lib
write_timing_model -library_name $library -cell_name $design $raw

set channel [open $raw]
set text [read $channel]
close $channel

# The timer writes the supply ports as signal inputs. They become pg_pin
# groups, so that the model's signal pins match the netlist and its supply
# pins the abstract. Each rewrite must match, or the writer's format has
# changed and the model is not delivered.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
  fail "$library: no nom_voltage"
}
set voltage_maps ""
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $volts : 0.0}]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltage_maps "  voltage_map ($name, $level);\n"
  set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if {[regsub $pattern $text $pg_pin text] != 1} {
    fail "$library: supply pin $name not found as written by the timer"
  }
}
if {$voltage_maps eq "" || [regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text] != 1} {
  fail "$library: voltage maps not placed"
}

# The timer gives the area of the cells, without the closing semicolon.
# The top needs the outline.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
if {[regsub {(cell \("[^"]+"\) \{\s*area\s*:\s*)[0-9.]+ *;?} $text "\\1$area;" text] != 1} {
  fail "$library: cell area not found"
}

set channel [open $views_dir/$library.lib w]
puts -nonewline $channel $text
close $channel
puts "written $views_dir/$library.lib"
