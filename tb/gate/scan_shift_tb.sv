// ===========================================================================
// scan_shift_tb.sv: shift and flush of every scan chain
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int CHAINS      = 8;
  localparam int APB_CHAIN   = 7;
  localparam int EXTRA_BITS  = 64;
  localparam int MAX_REPORTS = 4;

  // The tester shifts both clocks at 100 MHz. apb_clk runs slightly slower
  // here, so that a chain that mixes the two clocks cannot flush.
  localparam real CORE_PERIOD = 10.0;
  localparam real APB_PERIOD  = 10.4;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic        term_valid;
  logic [7:0]  term_tag;
  logic        sym_valid;
  logic [15:0] sym_i;
  logic [15:0] sym_q;
  logic [9:0]  sym_index;
  logic [7:0]  sym_tag;
  logic        sym_last;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  // Shift mode: scan_mode bypasses the reset synchronizers, so the reset
  // ports are held released and every register sees no reset.
  prd dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .apb_clk      (apb_clk),
    .apb_rst_n    (1'b1),
    .re_valid     (1'b0),
    .re_i         (12'd0),
    .re_q         (12'd0),
    .re_ant       (1'b0),
    .re_dmrs      (1'b0),
    .re_sym_end   (1'b0),
    .re_rep_end   (1'b0),
    .re_occ_start (1'b0),
    .re_occ_end   (1'b0),
    .re_cell      (2'd0),
    .re_tag       (8'd0),
    .re_slot      (5'd0),
    .term_valid   (term_valid),
    .term_tag     (term_tag),
    .sym_valid    (sym_valid),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .sym_index    (sym_index),
    .sym_tag      (sym_tag),
    .sym_last     (sym_last),
    .crc_valid    (1'b0),
    .crc_pass     (1'b0),
    .crc_tag      (8'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // ===========================================================================
  // Chain lengths and polarity, traced from the netlist
  // ===========================================================================

  int length [CHAINS];
  int invert [CHAINS];
  int errors = 0;

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL  no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL  no polarity given for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
    end
  end

  // ===========================================================================
  // Shift
  // ===========================================================================

  // Each chain takes its own 31-bit PRBS and shifts on its own clock.
  // scan_in changes and scan_out is sampled on the falling edge, halfway
  // between shift edges. After rising edge n the port must show the bit
  // driven before edge n - length + 1, inverted when the chain's stages
  // and inverters are odd in number.
  int done = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    logic clock;
    assign clock = (chain == APB_CHAIN) ? apb_clk : core_clk;

    logic [30:0] prbs;
    bit          pattern [$];
    int          edges;
    int          mismatches;

    initial begin
      prbs = 31'h1234_5678 + chain;
      mismatches = 0;
      #1;
      for (edges = 0; edges < 2 * length[chain] + EXTRA_BITS; edges++) begin
        @(negedge clock);
        if (edges >= length[chain]) begin
          logic expected;
          expected = pattern[edges - length[chain]] ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= MAX_REPORTS)
              $display("chain %0d  after edge %0d  scan_out %b, expected %b",
                       chain, edges, scan_out[chain], expected);
          end
        end
        prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
        pattern.push_back(prbs[0]);
        scan_in[chain] = prbs[0];
      end
      $display("chain %0d  %5d flops  %5d bits compared  %5d mismatches",
               chain, length[chain], length[chain] + EXTRA_BITS, mismatches);
      errors += mismatches;
      done++;
    end
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  initial begin
    wait (done == CHAINS);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL  %0d mismatches", errors);
    $finish;
  end

endmodule
