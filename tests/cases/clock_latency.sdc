# =============================================================================
# clock_latency.sdc: a tree SDC that still holds the clock model
# =============================================================================

create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
set_clock_latency 0.0000 [get_pins {cdc/pending_gate/gate/GCLK}]
set_clock_latency -100.0000 [get_pins {cdc/pending_gate/gate/CLK}]
