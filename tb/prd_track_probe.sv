// ===========================================================================
// prd_track_probe.sv: tracking-loop measurement inside the RTL
// ===========================================================================

// Bound into the testbench by tests/checks/run_track.sh only. It reaches
// into the design by name, which the sign-off bench must not do, and the
// names exist in the RTL alone.

module prd_track_probe;

  localparam int LANES = 5;
  localparam int LIMIT = 24;

  // ===========================================================================
  // Observed registers
  // ===========================================================================

  logic [15:0]      step [LANES];
  logic [LANES-1:0] pending;
  logic [LANES-1:0] lane_en;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign step[k]    = prd_tb.dut.g_lane[k].lane.nco.step;
    assign pending[k] = prd_tb.dut.g_lane[k].lane.nco.pending;
    assign lane_en[k] = prd_tb.dut.g_lane[k].lane.lane_en;
  end

  // ===========================================================================
  // Measurement
  // ===========================================================================

  // Cycle numbers are those of the bench. A value presented in bench cycle
  // n enters the port register at the edge that starts cycle n + 1, and a
  // register seen new in cycle m was loaded at the edge that starts cycle
  // m, so m - n counts the edges from the port register to the load, both
  // included.
  int               symbol_cycle = -1;
  int               dmrs_symbols = 0;
  logic [LANES-1:0] step_open = '0;
  logic [LANES-1:0] enable_open = '0;
  logic [15:0]      step_seen [LANES];
  logic [LANES-1:0] pending_seen = '0;
  logic [LANES-1:0] enable_seen = '0;

  int step_count = 0;
  int step_least = -1;
  int step_most = -1;
  int enable_count = 0;
  int enable_least = -1;
  int enable_most = -1;

  task automatic note(input string what, input int lane, input int cycles, inout int count,
                      inout int least, inout int most);
    count++;
    if (least < 0 || cycles < least)
      least = cycles;
    if (cycles > most)
      most = cycles;
    if (cycles > LIMIT)
      prd_tb.report_error($sformatf("tracking loop: lane %0d %s %0d cycles after the last DMRS RE of cycle %0d, above %0d",
                                    lane, what, cycles, symbol_cycle, LIMIT));
  endtask

  always begin
    @(posedge prd_tb.core_clk);
    #(prd_tb.core_sample_ns);

    // Registers loaded at this edge
    for (int k = 0; k < LANES; k++) begin
      if (prd_tb.core_rst_n !== 1'b1) begin
        step_open[k]   = 1'b0;
        enable_open[k] = 1'b0;
      end
      else begin
        if (step_open[k] && (step[k] !== step_seen[k] || (pending[k] === 1'b1 && !pending_seen[k]))) begin
          step_open[k] = 1'b0;
          note("holds its new step", k, prd_tb.core_cycle - symbol_cycle, step_count, step_least, step_most);
        end
        if (enable_open[k] && enable_seen[k] && lane_en[k] === 1'b0) begin
          enable_open[k] = 1'b0;
          note("is retired", k, prd_tb.core_cycle - symbol_cycle, enable_count, enable_least, enable_most);
        end
      end
      step_seen[k]    = step[k];
      pending_seen[k] = pending[k] === 1'b1;
      enable_seen[k]  = lane_en[k] === 1'b1;
    end

    // RE presented in this cycle
    if (prd_tb.core_rst_n !== 1'b1) begin
      dmrs_symbols = 0;
    end
    else if (prd_tb.re_valid) begin
      if (prd_tb.re_occ_start) begin
        dmrs_symbols = 0;
        step_open    = '0;
        enable_open  = '0;
      end
      if (prd_tb.re_dmrs && prd_tb.re_sym_end) begin
        if (dmrs_symbols > 0) begin
          symbol_cycle = prd_tb.core_cycle;
          step_open    = enable_seen;
          enable_open  = enable_seen;
        end
        dmrs_symbols++;
      end
    end
  end

  final begin
    $display("TRACK steps %0d loads, %0d to %0d cycles; lane enables %0d retirements, %0d to %0d cycles",
             step_count, step_least, step_most, enable_count, enable_least, enable_most);
  end

endmodule

bind prd_tb prd_track_probe track_probe ();
