# =============================================================================
# tapcell.tcl: well taps and end caps
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

load_design 2_4_pins.odb 0

tapcell \
  -distance          $::env(TAP_DISTANCE) \
  -tapcell_master    $::env(TAP_CELL_NAME) \
  -endcap_master     $::env(TAP_CELL_NAME) \
  -halo_width_x      $::env(MACRO_HALO) \
  -halo_width_y      $::env(MACRO_HALO) \
  -row_min_width     $::env(MIN_ROW_WIDTH)

write_db $build_dir/2_5_tapcell.odb
