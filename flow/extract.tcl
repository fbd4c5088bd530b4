# =============================================================================
# extract.tcl: parasitics of the routed design
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# Extraction drops the router's patches from the database in memory, so this
# session writes the SPEF only and never the database.
set input $::env(EXTRACT_INPUT)
load_design $input 0

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/objects/[file rootname $input].spef
