# =============================================================================
# common.tcl: set-up shared by the OpenROAD stages
# =============================================================================

# The ORFS settings hold the synthesis SDC, so the one given to the stage is
# kept aside first.
set sdc_file $::env(SDC_FILE)
source $::env(ORFS_VARS)

set flow_dir    [file dirname [file normalize [info script]]]

set build_dir   $::env(BUILD_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Design loading
# -----------------------------------------------------------------------------

proc load_design {odb {timing 1}} {
  global build_dir
  read_db $build_dir/$odb
  if {!$timing} {
    return
  }

  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }

  # Any warning while the SDC is read (a name that matches nothing, above
  # all) stops the stage, because the constraint would silently drop out.
  set ::prd_flow_sdc 1
  utl::teeStringBegin
  read_sdc $::sdc_file
  set sdc_log [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_log line]} {
    fail "constraints: $line"
  }

  set layer_rc $::env(TECH_DIR)/layer_rc.tcl
  if {[file exists $layer_rc]} {
    source $layer_rc
  } else {
    # The kit gives M8 and M9 no resistance, which stops any drop analysis.
    source $::env(SET_RC_TCL)
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  }
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

# OpenROAD's save_image writes nothing without a display here, so the
# picture is drawn by KLayout from a DEF of the stage.
proc write_stage {odb picture {content cells}} {
  global build_dir reports_dir flow_dir
  write_db $build_dir/$odb
  set def $build_dir/objects/[file rootname $odb].def
  write_def $def
  set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
  set script $flow_dir/picture.py
  if {[catch {exec $::env(PYTHON_EXE) $script $def $reports_dir/$picture $content {*}$lefs} message]} {
    fail "picture $picture: $message"
  }
  file delete $def
}
