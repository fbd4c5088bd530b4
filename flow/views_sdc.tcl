# =============================================================================
# views_sdc.tcl: constraints of one mode as plain SDC
# =============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set mode $::env(VIEWS_MODE)

read_db $build_dir/6_final.odb

# Each port budget counts from the register nearest the mean clock arrival.
# That register is chosen here on routed parasitics, nearest at all three
# corners, and named in the written SDC.
define_corners SS TT FF
foreach corner {SS TT FF} {
  read_kit_libraries $corner $corner
}
read_spef $views_dir/$design.spef

# As sign-off reads the mode: after the tree, scan controls by case analysis
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $constraints/$mode.sdc
set log [utl::teeStringEnd]
set line [first_warning $log]
if {$line ne ""} {
  fail "$mode.sdc: $line"
}

write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
