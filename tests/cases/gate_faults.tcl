# =============================================================================
# gate_faults.tcl: netlist copies with one planted fault each
# =============================================================================

set netlist $::env(NETLIST)
set out_dir $::env(FAULT_DIR)
file mkdir $out_dir

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_verilog $netlist
link_design prd
set block [ord::get_db_block]
set db    [ord::get_db]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "no cell drives [$net getName]"
}

# Cell behind a net, past buffers and inverters
proc source_inst {net} {
  set inst [driver_inst $net]
  while {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
    set inst [driver_inst [[$inst findITerm A] getNet]]
  }
  return $inst
}

# -----------------------------------------------------------------------------
# Broken chain link
# -----------------------------------------------------------------------------

# The 100th flop of chain 3, counted from scan_out, takes its SI from the
# net before its predecessor, which drops that flop from the chain.
set flop [source_inst [[$block findBTerm {scan_out[3]}] getNet]]
for {set step 1} {$step < 100} {incr step} {
  set flop [source_inst [[$flop findITerm SI] getNet]]
}
set skipped [source_inst [[$flop findITerm SI] getNet]]
set link_net [[$flop findITerm SI] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [[$skipped findITerm SI] getNet]
write_verilog $out_dir/scan_link.v
puts "scan_link: [$flop getName] bypasses [$skipped getName]"
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $link_net

# -----------------------------------------------------------------------------
# Clock gate with its test enable tied low
# -----------------------------------------------------------------------------

# The first flop of chain 3 behind a clock gate, counted from scan_out
set flop [source_inst [[$block findBTerm {scan_out[3]}] getNet]]
set gate [source_inst [[$flop findITerm CLK] getNet]]
while {![string match ICG* [[$gate getMaster] getName]]} {
  set flop [source_inst [[$flop findITerm SI] getNet]]
  set gate [source_inst [[$flop findITerm CLK] getNet]]
}
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] planted_tie]
set tie_net [odb::dbNet_create $block planted_low]
[$tie findITerm L] connect $tie_net
set enable_net [[$gate findITerm SE] getNet]
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $tie_net
write_verilog $out_dir/gate_se.v
puts "gate_se: SE of [$gate getName] tied low"
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $enable_net
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# -----------------------------------------------------------------------------
# Interrupt register with its D pin open
# -----------------------------------------------------------------------------

set register [source_inst [[$block findBTerm irq] getNet]]
if {![regexp {^(DFF|SDF)} [[$register getMaster] getName]]} {
  error "irq is driven by [[$register getMaster] getName], not a flop"
}
[$register findITerm D] disconnect
write_verilog $out_dir/irq_x.v
puts "irq_x: D of [$register getName] left open"
