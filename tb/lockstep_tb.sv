// ===========================================================================
// lockstep_tb.sv: frozen and changed prd in lockstep
// ===========================================================================

`timescale 1ns/1ps

module lockstep_tb;

  // ===========================================================================
  // Bench and frozen block
  // ===========================================================================

  // The bench drives its own prd from the case file and checks it against
  // the case. The frozen prd takes the same inputs.
  prd_tb bench ();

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
  logic [7:0]  scan_out;

  frozen_prd frozen (
    .core_clk     (bench.core_clk),
    .core_rst_n   (bench.core_rst_n),
    .apb_clk      (bench.apb_clk),
    .apb_rst_n    (bench.apb_rst_n),
    .re_valid     (bench.re_valid),
    .re_i         (bench.re_i),
    .re_q         (bench.re_q),
    .re_ant       (bench.re_ant),
    .re_dmrs      (bench.re_dmrs),
    .re_sym_end   (bench.re_sym_end),
    .re_rep_end   (bench.re_rep_end),
    .re_occ_start (bench.re_occ_start),
    .re_occ_end   (bench.re_occ_end),
    .re_cell      (bench.re_cell),
    .re_tag       (bench.re_tag),
    .re_slot      (bench.re_slot),
    .term_valid   (term_valid),
    .term_tag     (term_tag),
    .sym_valid    (sym_valid),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .sym_index    (sym_index),
    .sym_tag      (sym_tag),
    .sym_last     (sym_last),
    .crc_valid    (bench.crc_valid),
    .crc_pass     (bench.crc_pass),
    .crc_tag      (bench.crc_tag),
    .apb_psel     (bench.apb_psel),
    .apb_penable  (bench.apb_penable),
    .apb_pwrite   (bench.apb_pwrite),
    .apb_paddr    (bench.apb_paddr),
    .apb_pwdata   (bench.apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .scan_en      (bench.scan_en),
    .scan_mode    (bench.scan_mode),
    .scan_in      (bench.scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Comparison
  // ===========================================================================

  localparam int PORTS = 13;

  string port_names [PORTS] = '{"term_valid", "term_tag", "sym_valid", "sym_i", "sym_q", "sym_index", "sym_tag",
                                "sym_last", "apb_prdata", "apb_pready", "apb_pslverr", "irq", "scan_out"};

  logic [31:0] frozen_ports [PORTS];
  logic [31:0] new_ports [PORTS];

  always_comb begin
    frozen_ports = '{32'(term_valid), 32'(term_tag), 32'(sym_valid), 32'(sym_i), 32'(sym_q), 32'(sym_index),
                     32'(sym_tag), 32'(sym_last), apb_prdata, 32'(apb_pready), 32'(apb_pslverr), 32'(irq),
                     32'(scan_out)};
    new_ports    = '{32'(bench.term_valid), 32'(bench.term_tag), 32'(bench.sym_valid), 32'(bench.sym_i),
                     32'(bench.sym_q), 32'(bench.sym_index), 32'(bench.sym_tag), 32'(bench.sym_last),
                     bench.apb_prdata, 32'(bench.apb_pready), 32'(bench.apb_pslverr), 32'(bench.irq),
                     32'(bench.scan_out)};
  end

  // With a random initial state the two blocks start apart, so each
  // domain is compared only once its first reset has acted.
  bit after_reset = 1'b0;
  int core_cycles = 0;
  int apb_cycles  = 0;
  bit mismatch    = 1'b0;

  // Ports 0 to 7 belong to core_clk, 8 to 11 to apb_clk, and scan_out is
  // constant.
  task automatic compare(input string clock, input int cycle);
    bit judged;
    if (mismatch)
      return;
    for (int port = 0; port < PORTS; port++) begin
      judged = !after_reset || (port < 8 ? bench.core_judged : port < 12 ? bench.apb_judged : 1'b1);
      if (judged && frozen_ports[port] !== new_ports[port]) begin
        if (!mismatch)
          $display("LOCKSTEP MISMATCH at %0.3f ns, %s cycle %0d, case %s line %0d", $realtime, clock, cycle,
                   bench.case_name, bench.case_line > 0 ? bench.file_lines[bench.case_line - 1] : 0);
        $display("  %-12s frozen 0x%0h  changed 0x%0h", port_names[port], frozen_ports[port], new_ports[port]);
        mismatch = 1'b1;
      end
    end
    if (mismatch) begin
      $display("LOCKSTEP FAIL case %s", bench.case_name);
      $finish;
    end
  endtask

  // Inputs change just after a rising edge, so the falling edge sees the
  // outputs of the cycle settled.
  always @(negedge bench.core_clk) begin
    core_cycles++;
    compare("core_clk", core_cycles);
  end

  always @(negedge bench.apb_clk) begin
    apb_cycles++;
    compare("apb_clk", apb_cycles);
  end

  initial begin
    after_reset = $test$plusargs("after_reset");
  end

  final begin
    if (!mismatch)
      $display("LOCKSTEP PASS case %s, %0d core_clk and %0d apb_clk cycles compared", bench.case_name, core_cycles,
               apb_cycles);
  end

endmodule
