# =============================================================================
# pdn.tcl: power grid from the M1 rails to M9
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

load_design 2_5_tapcell.odb 0

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The rails and the M5 and M6 straps follow the kit's rows and tracks. The
# M7 to M9 straps are sized for the block's power density in its settings.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing 0.8 \
  -pitch $::env(PDN_M7_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing 2.4 \
  -pitch $::env(PDN_M8_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing 2.4 \
  -pitch $::env(PDN_M9_PITCH) -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of the deck (V6, V7
# at 45 nm) and the wire checks at V8, so their cut pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# M5 straps across the SRAM's horizontal M4 supply pins, joined to the M6
# straps of the core grid above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_MASTER) \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Every supply pin of every instance must be on its net.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins unconnected"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}

write_stage 2_6_pdn.odb pdn.png full
