# =============================================================================
# shift.sdc: scan shift mode constraints of prd
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The tester shifts at 100 MHz on both clock ports. No chain mixes clocks,
# and the two stay asynchronous as in function.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]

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

# scan_mode high bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
# scan_en high selects SI and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released while it shifts
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}]

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# The tester drives and strobes every port within 4 ns of the 10 ns shift
# cycle, which leaves 6 ns inside for a chain end that crosses the die.
set shift_budget 4000

# -----------------------------------------------------------------------------
# core_clk: chains 0 to 6 and the stream ports
# -----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set core_inputs  [get_ports {re_* crc_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {term_* sym_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -min 0             $core_inputs
set_input_delay  {*}$core_outside -max $shift_budget $core_inputs

set_output_delay {*}$core_outside -min 0             $core_outputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs

# -----------------------------------------------------------------------------
# apb_clk: chain 7, APB slave and interrupt
# -----------------------------------------------------------------------------

set apb_outside [at_mean_arrival apb_clk]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata scan_in[7]}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr irq scan_out[7]}]

set_input_delay  {*}$apb_outside -min 0             $apb_inputs
set_input_delay  {*}$apb_outside -max $shift_budget $apb_inputs

set_output_delay {*}$apb_outside -min 0             $apb_outputs
set_output_delay {*}$apb_outside -max $shift_budget $apb_outputs

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# The functional crossings stay wired in shift, because the first stage of
# each synchronizer is no scan flop. They keep the functional bound of one
# core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Same bound on the crossings from core_clk to apb_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
