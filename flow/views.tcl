# =============================================================================
# views.tcl: abstract, netlists and parasitics of the final block
# =============================================================================

source [file join [file dirname [info script]] views_common.tcl]

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# Each layer that the block uses is one obstruction over the whole outline,
# so the top routes around the block and reaches its pins from outside.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# Masters without signal pins (taps, fillers) stay out of the logical netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_pg.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit's LEF gives the vias no resistance. The technology set-up stores
# them in the database (set_layer_rc -via), and extraction reads them there.
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {[[[ord::get_db_tech] findLayer $via] getResistance] <= 0} {
    fail "$via has no resistance in the database"
  }
}

# The rules hold one extraction corner, so one SPEF serves SS, TT and FF.
# A second model in the rules would need a SPEF of its own.
set channel [open $::env(RCX_RULES)]
set models [regexp -all -line {^DensityModel [0-9]+$} [read $channel]]
close $channel
if {$models != 1} {
  fail "$::env(RCX_RULES) holds $models extraction corners, and this script writes one"
}

# Extraction drops the router's patches from the database in memory, so
# this session writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views_dir/$design.spef
