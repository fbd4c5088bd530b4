# =============================================================================
# equiv_frozen.tcl: one module against its frozen version
# =============================================================================

# Run by scripts/equiv_frozen.sh as yosys -c, which passes the module, the
# two RTL folders and the work folder in the environment. The last line
# printed is the verdict: EQUIV <module> proved, not_equivalent or undecided.

set module $::env(EQUIV_MODULE)
set frozen $::env(EQUIV_FROZEN)
set new    $::env(EQUIV_NEW)
set work   $::env(EQUIV_WORK)
set steps  $::env(EQUIV_STEPS)

proc verdict {result detail} {
  puts "EQUIV $::module $result $detail"
}

# -----------------------------------------------------------------------------
# Read both versions
# -----------------------------------------------------------------------------

# The clock gate keeps the latch of its cell model. The SRAM is a black
# box, so both versions share one macro per instance name and every macro
# pin is compared.
yosys read_verilog -sv -lib tb/models/fakeram_256x128.sv
yosys read_slang --threads 1 tb/models/ICGx1_ASAP7_75t_R.sv {*}[lsort [glob $frozen/*.sv]] {*}[lsort [glob $new/*.sv]] \
  --top frozen_$module --top $module
yosys proc
yosys memory -nomap
yosys memory_map
yosys opt_clean

# Registers correspond by name, and every other net is hidden. A net such
# as a unit's clock input, or the latch of a gate that now ANDs the lane
# enable into its own, legitimately changes its meaning.
yosys select -set registers {t:$*ff*} {%x:+[Q]} w:* %i
yosys rename -hide w:* @registers %d x:* %d

# Clocks become logic sampled on a global step, so that a register loads
# only on an edge of its own gated clock. Without this the equiv passes
# take every flop as clocked on every step and miss a changed enable.
yosys clk2fflogic
yosys opt_clean
yosys design -save prepared

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

# Logic that is alike in both versions merges here, which leaves the
# solver only what the change touched.
yosys equiv_make frozen_$module $module equiv
yosys hierarchy -top equiv
yosys opt -fast
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2 -ignore-unknown-cells
yosys tee -q -o $work/status.txt equiv_status

# equiv_status -assert ends the script, so its report is read instead.
set file [open $work/status.txt]
set status [read $file]
close $file
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status all proven open]} {
  verdict undecided "no equivalence status, see $work/status.txt"
  return
}
if {$open == 0 && $proven > 0} {
  verdict proved "$proven matched bits of registers, outputs and macro pins"
  return
}
set unproven [regexp -all -inline {Unproven \$equiv [^\n]*} $status]

# -----------------------------------------------------------------------------
# Search for a divergence
# -----------------------------------------------------------------------------

# Both versions start from the same all-zero state with free inputs. A
# counterexample is a sequence after which a matched register, output or
# macro pin differs, so the module is not equivalent. Without one the proof stays
# undecided.
yosys design -load prepared
yosys setundef -zero -init
yosys equiv_make -make_assert frozen_$module $module check
yosys hierarchy -top check
yosys opt -fast
file delete $work/divergence.vcd
if {[catch {yosys tee -q -o $work/search.txt sat -tempinduct-baseonly -maxsteps $steps -prove-asserts -set-init-zero \
  -ignore-unknown-cells -show-public -timeout 600 -dump_vcd $work/divergence.vcd}]} {
  verdict undecided "[llength $unproven] bits unproven, the search for a divergence failed"
  return
}
set file [open $work/search.txt]
set search [read $file]
close $file

if {![regexp {model found for base case} $search]} {
  verdict undecided "[llength $unproven] bits unproven, no divergence within $steps steps"
  return
}
set length [lindex [regexp -all -inline {\[base case (\d+)\]} $search] end]
if {![file exists $work/divergence.vcd]} {
  verdict undecided "[llength $unproven] bits unproven, a divergence was found but not written"
  return
}

# First step at which a gold and gate pair differ
set file [open $work/divergence.vcd]
set names [dict create]
set values [dict create]
set first -1
set differing {}
set time 0
while {[gets $file line] >= 0} {
  if {[regexp {^\$var \S+ \d+ (\S+) \\([^$\s]+)_(gold|gate) } $line all code name side]} {
    dict set names $code [list $name $side]
  } elseif {[regexp {^#(\d+)} $line all stamp]} {
    set differing [lsort -unique [concat $differing [lmap {name pair} $values {
      if {"-" ni $pair && [lindex $pair 0] ne [lindex $pair 1]} { set name } else { continue }
    }]]]
    if {[llength $differing] > 0} {
      set first $time
      break
    }
    set time $stamp
  } elseif {[regexp {^b?([01xz]+) ?(\S+)$} $line all value code] && [dict exists $names $code]} {
    lassign [dict get $names $code] name side
    set pair [expr {[dict exists $values $name] ? [dict get $values $name] : {- -}}]
    lset pair [expr {$side eq "gold" ? 0 : 1}] $value
    dict set values $name $pair
  }
}
close $file
if {$first < 0} {
  foreach {name pair} $values {
    if {"-" ni $pair && [lindex $pair 0] ne [lindex $pair 1]} { lappend differing $name }
  }
}

if {[llength $differing] == 0} {
  verdict not_equivalent "a macro pin differs at step $length from a common zero state, trace in $work/divergence.vcd"
} else {
  verdict not_equivalent "[lindex $differing 0] differs at step $length from a common zero state, trace in $work/divergence.vcd"
}
