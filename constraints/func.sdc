# =============================================================================
# func.sdc: functional mode constraints of prd
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk  -period 5000 [get_ports apb_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk apb_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------

# Sign-off holds the scan controls low. The flow sets ::prd_flow_sdc and
# leaves them free, so that the paths only shift uses (scan_in to the first
# SI, scan_en to every SE, the reset bypass) are timed in the one flow SDC
# and get hold repair.
if {![info exists ::prd_flow_sdc]} {
    # scan_mode low selects the reset synchronizer outputs
    set_case_analysis 0 [get_ports scan_mode]
    # scan_en low selects functional data and clock gate enables
    set_case_analysis 0 [get_ports scan_en]
    # With scan_en low nothing on scan_in is captured, but the kit's SI setup
    # and hold arcs carry no condition on SE, so the port is held as well.
    set_case_analysis 0 [get_ports scan_in*]
}

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# core_clk: RE stream, terminate, soft symbols, CRC return
# -----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -min 0   [get_ports re_*]
set_input_delay  {*}$core_outside -max 400 [get_ports re_*]

set_output_delay {*}$core_outside -min 0   [get_ports term_*]
set_output_delay {*}$core_outside -max 400 [get_ports term_*]

set_output_delay {*}$core_outside -min 0   [get_ports sym_*]
set_output_delay {*}$core_outside -max 450 [get_ports sym_*]

set_input_delay  {*}$core_outside -min 0   [get_ports crc_*]
set_input_delay  {*}$core_outside -max 450 [get_ports crc_*]

# -----------------------------------------------------------------------------
# apb_clk: APB slave and interrupt
# -----------------------------------------------------------------------------

set apb_outside [at_mean_arrival apb_clk]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr irq}]

set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_input_delay  {*}$apb_outside -max 2000 $apb_inputs

set_output_delay {*}$apb_outside -min 0    $apb_outputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Chains 0 to 6 shift on core_clk and chain 7 on apb_clk. The stream budget
# keeps the chain ends near their pins in the flow, well inside the shift
# mode's own budget.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_input_delay  {*}$core_outside -max 400 $core_scan_in
set_input_delay  {*}$apb_outside  -min 0   [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_outside  -max 400 [get_ports {scan_in[7]}]

set_output_delay {*}$core_outside -min 0   $core_scan_out
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$apb_outside  -min 0   [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside  -max 400 [get_ports {scan_out[7]}]

if {[info exists ::prd_flow_sdc]} {
    set_input_delay {*}$core_outside 0            [get_ports {scan_en scan_mode}]
    set_input_delay {*}$apb_outside  0 -add_delay [get_ports {scan_en scan_mode}]
    # The free scan controls fan out to every register. They change only in
    # scan shift at 100 MHz, where the tester's 4 ns budget leaves 6 ns, so
    # the flow bounds them to 5 ns and buffers them as a tree, not a chain.
    set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
    # Test mode changes have no hold relation to either clock
    set_false_path -hold -from [get_ports {scan_en scan_mode}]
    # Resets and test controls reach an output only through the scan-mode
    # reset bypass, which sign-off's case analysis removes. Their bounds would
    # otherwise stack on the outputs' budgets.
    set_false_path -from [get_ports {scan_en scan_mode core_rst_n apb_rst_n}] -to [all_outputs]
}

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets assert asynchronously into prd_reset_sync and release through
# its flops, so only the assertion is bounded, to one core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# Asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# The flow's check_setup wants an input delay on every input. Sign-off takes
# a reset with a delay as a budgeted port, so only the flow sets one.
if {[info exists ::prd_flow_sdc]} {
    set_input_delay 0 -clock core_clk [get_ports core_rst_n]
    set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
}

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# The committed setup and its request level go from apb_clk to core_clk, and
# the status acknowledge returns the same way. Request levels pass prd_sync
# and the data words are held stable from request to acknowledge, so the
# bound is one core_clk period, to let every bit settle before the
# synchronized request samples it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The status snapshot with its request, the setup acknowledge, and the core
# reset and configured levels go from core_clk to apb_clk through the same
# schemes. One core_clk period also bounds the skew between snapshot bits.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
