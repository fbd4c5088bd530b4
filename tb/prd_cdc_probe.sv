// ===========================================================================
// prd_cdc_probe.sv: status copy held during a core reset
// ===========================================================================

// Bound into the testbench by tests/checks/run_track.sh only. It reaches
// into the design by name, which the sign-off bench must not do, and the
// names exist in the RTL alone.

module prd_cdc_probe;

  // ===========================================================================
  // Observed signals
  // ===========================================================================

  logic             core_reset_apb;
  logic             apb_reset;
  logic             strobe;
  logic             ack;
  prd_pkg::status_t copy;

  assign core_reset_apb = prd_tb.dut.cdc.core_reset_apb;
  assign apb_reset      = prd_tb.dut.cdc.apb_rst;
  assign strobe         = prd_tb.dut.cdc.status_strobe;
  assign ack            = prd_tb.dut.cdc.status_ack;
  assign copy           = prd_tb.dut.regs.status_copy;

  // ===========================================================================
  // Check at every apb_clk edge
  // ===========================================================================

  // Signals are sampled where the bench samples the APB outputs, shortly
  // before each rising edge, so two samples in turn enclose one edge.
  logic             held = 1'b0;
  prd_pkg::status_t copy_before;
  int               edges = 0;
  int               strobes = 0;

  always begin
    @(posedge prd_tb.apb_clk);
    #(prd_tb.apb_sample_ns);

    // Edge after a sample in core reset
    if (held) begin
      edges++;
      if (ack !== 1'b0)
        prd_tb.report_error("status crossing: status_ack high after an apb_clk edge in core reset");
      if (copy !== copy_before)
        prd_tb.report_error($sformatf("status crossing: status copy changed in core reset, 0x%h to 0x%h",
                                      copy_before, copy));
    end

    // Sample before the next edge
    held        = core_reset_apb === 1'b1 && apb_reset === 1'b0;
    copy_before = copy;
    if (held && strobe !== 1'b0) begin
      strobes++;
      prd_tb.report_error("status crossing: status_strobe high in core reset");
    end
  end

  final begin
    $display("CDC status %0d apb_clk edges in core reset, %0d strobes", edges, strobes);
  end

endmodule

bind prd_tb prd_cdc_probe cdc_probe ();
