// ===========================================================================
// prd_tb.sv: self-checking top-level testbench of the PRD block
// ===========================================================================

`timescale 1ns/1ps

module prd_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int CASE_DEPTH = 1 << 20;
  localparam int MAX_ERRORS = 10;
  localparam int LATENCY    = 16;

  localparam logic [3:0] CMD_END         = 4'd0;
  localparam logic [3:0] CMD_STEP        = 4'd1;
  localparam logic [3:0] CMD_APB_WRITE   = 4'd2;
  localparam logic [3:0] CMD_APB_READ    = 4'd3;
  localparam logic [3:0] CMD_WAIT_CONFIG = 4'd4;
  localparam logic [3:0] CMD_IDLE        = 4'd5;
  localparam logic [3:0] CMD_APB_RESET   = 4'd6;
  localparam logic [3:0] CMD_RESET       = 4'd7;
  localparam logic [3:0] CMD_RESET_WAIT  = 4'd8;
  localparam logic [3:0] CMD_APB_EITHER  = 4'd9;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATE      = 12'h008;
  localparam logic [11:0] ADDR_COUNT0     = 12'h040;
  localparam logic [11:0] ADDR_COUNT1     = 12'h044;
  localparam logic [11:0] ADDR_COUNT2     = 12'h048;
  localparam logic [11:0] ADDR_LAST       = 12'h04C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h060;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h064;

  localparam int APB_TIMEOUT   = 1000;
  localparam int STATUS_POLLS  = 200;
  localparam int NBIOT_SYMBOL  = 24;
  localparam int PROBE_SPACING = 40;
  localparam logic [7:0] PROBE_TAG = 8'hA5;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b1;

  logic        re_valid = 1'b0;
  logic [11:0] re_i = '0;
  logic [11:0] re_q = '0;
  logic        re_ant = 1'b0;
  logic        re_dmrs = 1'b0;
  logic        re_sym_end = 1'b0;
  logic        re_rep_end = 1'b0;
  logic        re_occ_start = 1'b0;
  logic        re_occ_end = 1'b0;
  logic [1:0]  re_cell = '0;
  logic [7:0]  re_tag = '0;
  logic [4:0]  re_slot = '0;
  logic        term_valid;
  logic [7:0]  term_tag;

  logic        sym_valid;
  logic [15:0] sym_i;
  logic [15:0] sym_q;
  logic [9:0]  sym_index;
  logic [7:0]  sym_tag;
  logic        sym_last;
  logic        crc_valid = 1'b0;
  logic        crc_pass = 1'b0;
  logic [7:0]  crc_tag = '0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  prd dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .re_valid     (re_valid),
    .re_i         (re_i),
    .re_q         (re_q),
    .re_ant       (re_ant),
    .re_dmrs      (re_dmrs),
    .re_sym_end   (re_sym_end),
    .re_rep_end   (re_rep_end),
    .re_occ_start (re_occ_start),
    .re_occ_end   (re_occ_end),
    .re_cell      (re_cell),
    .re_tag       (re_tag),
    .re_slot      (re_slot),
    .term_valid   (term_valid),
    .term_tag     (term_tag),
    .sym_valid    (sym_valid),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .sym_index    (sym_index),
    .sym_tag      (sym_tag),
    .sym_last     (sym_last),
    .crc_valid    (crc_valid),
    .crc_pass     (crc_pass),
    .crc_tag      (crc_tag),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  wire [60:0] stream_out = {sym_valid, sym_i, sym_q, sym_index, sym_tag, sym_last, term_valid, term_tag};

  // ===========================================================================
  // Run settings
  // ===========================================================================

  string case_list = "smoke";
  string case_names [$];
  string case_name = "";
  string case_dir  = "tests/cases";
  int    seed      = 1;
  int    random_state = 1;

  real core_period_ns = 1.0;
  real apb_period_ns  = 5.0;
  real apb_phase_ns   = 1.7320508;
  real core_high_ns, core_low_ns, core_drive_ns, core_sample_ns;
  real apb_high_ns, apb_low_ns, apb_drive_ns, apb_sample_ns;

  logic [127:0] case_words [0:CASE_DEPTH-1];
  int           file_lines [0:CASE_DEPTH-1];
  int           case_length = 0;
  int           case_line = 0;
  bit           workload_run = 1'b0;

  int errors = 0;

  function automatic int unsigned random_below(int unsigned limit);
    random_below = $unsigned($random(random_state)) % limit;
  endfunction

  function automatic real random_fraction();
    random_fraction = real'(random_below(1000)) / 1000.0;
  endfunction

  function automatic real half_ns(real period, bit high);
    int total_ps;
    int high_ps;
    total_ps = $rtoi(period * 1000.0 + 0.5);
    high_ps  = total_ps / 2;
    half_ns  = high ? real'(high_ps) / 1000.0 : real'(total_ps - high_ps) / 1000.0;
  endfunction

  function automatic string show_stream(logic [60:0] value);
    show_stream = $sformatf("sym_valid=%0b sym_i=%0d sym_q=%0d sym_index=%0d sym_tag=0x%02h sym_last=%0b term_valid=%0b term_tag=0x%02h",
                            value[60], $signed(value[59:44]), $signed(value[43:28]), value[27:18], value[17:10],
                            value[9], value[8], value[7:0]);
  endfunction

  // The simulator may run its processes on after $finish, so the verdict is
  // printed once.
  bit failed = 1'b0;

  task automatic finish_fail();
    if (!failed)
      $display("BENCH FAIL %0d error(s), case %s", errors, case_name);
    failed = 1'b1;
    $finish;
  endtask

  task automatic report_error(string text);
    errors++;
    if (case_line > 0)
      $display("ERROR at %0.3f ns, case %s line %0d: %s", $realtime, case_name, file_lines[case_line - 1], text);
    else
      $display("ERROR at %0.3f ns, case %s before its first line: %s", $realtime, case_name, text);
    if (errors >= MAX_ERRORS)
      finish_fail();
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Separate processes rather than fork, which Verilator's split output
  // cannot compile.
  event clocks_start;

  initial begin
    @(clocks_start);
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    @(clocks_start);
    #(apb_phase_ns);
    forever begin
      apb_clk = 1'b1;
      #(apb_high_ns) apb_clk = 1'b0;
      #(apb_low_ns);
    end
  end

  task automatic run_clocks();
    -> clocks_start;
  endtask

  // ===========================================================================
  // Core side monitor
  // ===========================================================================

  // Reset windows: outputs are judged low from the third edge of an
  // assertion, because the internal reset follows the port after two edges,
  // and for four edges after the release.
  int   core_cycle = 0;
  int   core_reset_edges = 0;
  int   core_release_edges = 1 << 20;
  logic core_rst_last = 1'b1;
  bit   core_judged = 1'b0;

  bit          expect_on = 1'b0;
  logic [60:0] expect_out = '0;
  int          expect_line = 0;

  int  presented_cycle [0:255][0:1023];

  bit         occ_open = 1'b0;
  logic [7:0] occ_tag = '0;
  int         data_index = 0;
  bit         rep_pending = 1'b0;
  int         rep_first_cycle = 0;
  int         symbol_entries = 0;
  int         dmrs_symbols = 0;
  bit         track_armed = 1'b0;
  int         track_symbols_left = 0;
  int         track_from = 0;
  bit         track_check = 1'b0;
  int         track_check_cycle = 0;
  int         track_check_budget = 0;
  int         track_check_index = 0;
  bit         occ_ended = 1'b0;
  int         occ_last_cycle = 0;
  logic [8:0] drop_delay [1:3];

  int  starts_since_reset = 0;
  int  rep_cycles_max = -1;
  int  gap_cycles_min = -1;
  int  latency_measured = -1;
  int  track_cycles_max = -1;

  task automatic clear_tracker();
    occ_open    = 1'b0;
    rep_pending = 1'b0;
    track_armed = 1'b0;
    track_check = 1'b0;
    occ_ended   = 1'b0;
    for (int stage = 1; stage <= 3; stage++)
      drop_delay[stage] = '0;
  endtask

  task automatic track_inputs();
    bit drop_now;

    // Terminate mirror
    drop_now = drop_delay[3][8] && occ_open && drop_delay[3][7:0] == occ_tag && !(re_valid && re_occ_start);
    drop_delay[3] = drop_delay[2];
    drop_delay[2] = drop_delay[1];
    drop_delay[1] = {crc_valid && crc_pass, crc_tag};
    if (drop_now && !(re_valid && re_ant)) begin
      occ_open  = 1'b0;
      occ_ended = 1'b1;
    end

    if (!re_valid)
      return;

    // Occasion start
    // Every start opens the tracked occasion, whether the block accepts it
    // or not, because the block outputs only RE that follow their own start.
    if (re_occ_start) begin
      if (occ_ended && (gap_cycles_min < 0 || core_cycle - occ_last_cycle - 1 < gap_cycles_min))
        gap_cycles_min = core_cycle - occ_last_cycle - 1;
      starts_since_reset++;
      occ_open        = 1'b1;
      occ_ended       = 1'b0;
      occ_tag         = re_tag;
      data_index      = 0;
      rep_pending     = 1'b0;
      rep_first_cycle = core_cycle;
      symbol_entries  = 0;
      dmrs_symbols    = 0;
      track_armed     = 1'b0;
    end
    if (!occ_open)
      return;

    // Repetition spacing
    if (rep_pending) begin
      if (core_cycle - rep_first_cycle > rep_cycles_max)
        rep_cycles_max = core_cycle - rep_first_cycle;
      rep_first_cycle = core_cycle;
      rep_pending     = 1'b0;
    end

    // Tracking budget, first RE of the second symbol after a DMRS symbol
    if (track_armed && track_symbols_left == 0 && symbol_entries == 0) begin
      track_armed        = 1'b0;
      track_check        = 1'b1;
      track_check_cycle  = core_cycle + LATENCY;
      track_check_budget = core_cycle - 1 - track_from;
      track_check_index  = data_index;
    end

    if (!re_ant && !re_dmrs) begin
      presented_cycle[occ_tag][data_index] = core_cycle;
      if (data_index < 1023)
        data_index++;
    end

    symbol_entries++;
    if (re_sym_end) begin
      if (track_armed)
        track_symbols_left--;
      if (re_dmrs) begin
        if (symbol_entries == NBIOT_SYMBOL && dmrs_symbols > 0) begin
          track_armed        = 1'b1;
          track_symbols_left = 1;
          track_from         = core_cycle;
        end
        dmrs_symbols++;
      end
      symbol_entries = 0;
    end

    if (re_rep_end) begin
      data_index  = 0;
      rep_pending = 1'b1;
    end

    occ_last_cycle = core_cycle;
    if (re_occ_end || drop_now) begin
      occ_open  = 1'b0;
      occ_ended = 1'b1;
    end
  endtask

  task automatic check_stream();
    bit quiet;
    bit matched;
    int latency;

    quiet = (!core_rst_n && !core_rst_last && core_reset_edges >= 3) || (core_rst_n && core_release_edges < 4);
    if (!core_rst_n && !core_rst_last && core_reset_edges >= 3)
      core_judged = 1'b1;
    if (!core_judged)
      return;

    if ($isunknown(stream_out))
      report_error($sformatf("cycle %0d: unknown stream output, %s", core_cycle, show_stream(stream_out)));
    if (quiet && stream_out != '0)
      report_error($sformatf("cycle %0d: stream output in core reset, %s", core_cycle, show_stream(stream_out)));
    if (!sym_valid && {sym_i, sym_q, sym_index, sym_tag, sym_last} != '0)
      report_error($sformatf("cycle %0d: sym_ data while sym_valid is low, %s", core_cycle, show_stream(stream_out)));
    if (!term_valid && term_tag != '0)
      report_error($sformatf("cycle %0d: term_tag 0x%02h while term_valid is low", core_cycle, term_tag));

    // Case comparison
    matched = 1'b0;
    if (expect_on) begin
      if (stream_out !== expect_out)
        report_error($sformatf("cycle %0d, STEP of line %0d: stream mismatch\n  expected %s\n  actual   %s",
                               core_cycle, file_lines[expect_line - 1], show_stream(expect_out), show_stream(stream_out)));
      else
        matched = 1'b1;
    end

    // Latency from the antenna 0 RE
    if (sym_valid === 1'b1) begin
      if (presented_cycle[sym_tag][sym_index] < 0)
        report_error($sformatf("cycle %0d: output with sym_tag 0x%02h sym_index %0d has no presented RE",
                               core_cycle, sym_tag, sym_index));
      else begin
        latency = core_cycle - presented_cycle[sym_tag][sym_index];
        if (latency != LATENCY || (latency_measured >= 0 && latency != latency_measured))
          report_error($sformatf("cycle %0d: latency %0d cycles for sym_tag 0x%02h sym_index %0d",
                                 core_cycle, latency, sym_tag, sym_index));
        latency_measured = latency;
      end
    end

    if (track_check && core_cycle == track_check_cycle) begin
      track_check = 1'b0;
      if (matched && expect_out[60] && expect_out[27:18] == track_check_index && track_check_budget > track_cycles_max)
        track_cycles_max = track_check_budget;
    end

    // Input tracking
    if (!core_rst_n || core_release_edges < 4) begin
      clear_tracker();
      starts_since_reset = 0;
    end
    else
      track_inputs();
  endtask

  always begin
    @(posedge core_clk);
    core_cycle++;
    if (!core_rst_n) begin
      if (core_rst_last)
        core_reset_edges = 0;
      core_reset_edges++;
      core_release_edges = 0;
    end
    else if (core_release_edges < (1 << 20))
      core_release_edges++;
    core_rst_last = core_rst_n;
    #(core_sample_ns);
    check_stream();
  end

  // ===========================================================================
  // APB side monitor
  // ===========================================================================

  int   apb_reset_edges = 0;
  int   apb_release_edges = 1 << 20;
  logic apb_rst_last = 1'b1;
  bit   apb_judged = 1'b0;
  bit   apb_quiet = 1'b0;

  always begin
    @(posedge apb_clk);
    if (!apb_rst_n) begin
      if (apb_rst_last)
        apb_reset_edges = 0;
      apb_reset_edges++;
      apb_release_edges = 0;
    end
    else if (apb_release_edges < (1 << 20))
      apb_release_edges++;
    apb_rst_last = apb_rst_n;
    #(apb_sample_ns);

    apb_quiet = (!apb_rst_n && !apb_rst_last && apb_reset_edges >= 3) || (apb_rst_n && apb_release_edges < 4);
    if (!apb_rst_n && !apb_rst_last && apb_reset_edges >= 3)
      apb_judged = 1'b1;
    if (apb_judged) begin
      if ($isunknown({apb_prdata, apb_pready, apb_pslverr, irq}))
        report_error($sformatf("unknown APB output: prdata=%h pready=%b pslverr=%b irq=%b",
                               apb_prdata, apb_pready, apb_pslverr, irq));
      if (apb_quiet && {apb_prdata, apb_pready, apb_pslverr, irq} != '0)
        report_error($sformatf("APB output in APB reset: prdata=0x%08h pready=%b pslverr=%b irq=%b",
                               apb_prdata, apb_pready, apb_pslverr, irq));
      if (!(apb_psel && apb_penable && !apb_pwrite) && apb_prdata != '0)
        report_error($sformatf("apb_prdata 0x%08h outside the access phase of a read", apb_prdata));
      if (apb_pslverr && !apb_pready)
        report_error("apb_pslverr without apb_pready");
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  logic [2:0] irq_enable = '0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, output logic irq_seen);
    int waited;

    @(posedge apb_clk);
    #(apb_drive_ns);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : '0;

    @(posedge apb_clk);
    #(apb_drive_ns);
    apb_penable = 1'b1;

    waited = 0;
    #(apb_sample_ns - apb_drive_ns);
    while (apb_pready !== 1'b1) begin
      waited++;
      if (waited > APB_TIMEOUT) begin
        report_error($sformatf("APB %s of 0x%03h: no apb_pready after %0d cycles", write ? "write" : "read", address, APB_TIMEOUT));
        finish_fail();
      end
      @(posedge apb_clk);
      #(apb_sample_ns);
    end
    rdata    = apb_prdata;
    slverr   = apb_pslverr;
    irq_seen = irq;

    @(posedge apb_clk);
    #(apb_drive_ns);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;

    if (write && !slverr && address[11:2] == ADDR_IRQ_ENABLE[11:2])
      irq_enable = wdata[2:0];
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input logic slverr_expected);
    logic [31:0] rdata;
    logic        slverr;
    logic        irq_seen;
    apb_access(1'b1, address, wdata, rdata, slverr, irq_seen);
    if (slverr !== slverr_expected)
      report_error($sformatf("APB write of 0x%08h to 0x%03h: apb_pslverr %b, expected %b", wdata, address, slverr, slverr_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic slverr);
    logic irq_access;
    logic irq_after;
    bit   irq_expected;

    apb_access(1'b0, address, '0, rdata, slverr, irq_access);
    if (address[11:2] != ADDR_IRQ_STATUS[11:2] || slverr)
      return;

    // irq is a register behind IRQ_STATUS, so it may follow one cycle later
    #(apb_sample_ns - apb_drive_ns);
    irq_after = irq;
    irq_expected = |(rdata[2:0] & irq_enable);
    if (irq_access !== irq_expected && irq_after !== irq_expected)
      report_error($sformatf("irq %b then %b with IRQ_STATUS 0x%08h and IRQ_ENABLE 0x%0h",
                             irq_access, irq_after, rdata, irq_enable));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input logic slverr_expected);
    logic [31:0] rdata;
    logic        slverr;
    apb_read(address, rdata, slverr);
    if (((rdata ^ expected) & mask) != '0 || $isunknown(rdata & mask) || slverr !== slverr_expected)
      report_error($sformatf("APB read of 0x%03h: 0x%08h pslverr %b, expected 0x%08h under mask 0x%08h pslverr %b",
                             address, rdata, slverr, expected, mask, slverr_expected));
  endtask

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input int polls, input string what);
    logic [31:0] rdata;
    logic        slverr;
    for (int poll = 0; poll < polls; poll++) begin
      apb_read(address, rdata, slverr);
      if (((rdata ^ expected) & mask) == '0 && !slverr)
        return;
    end
    report_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                           what, address, rdata, expected, mask));
  endtask

  task automatic check_id();
    logic [31:0] rdata;
    logic        slverr;
    apb_read(ADDR_ID, rdata, slverr);
    if (rdata[31:8] !== 24'h504244 || rdata[7:0] < 5 || rdata[7:0] > 7 || slverr !== 1'b0)
      report_error($sformatf("ID reads 0x%08h pslverr %b in the first access after APB reset", rdata, slverr));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic core_inputs_low();
    re_valid     = 1'b0;
    re_i         = '0;
    re_q         = '0;
    re_ant       = 1'b0;
    re_dmrs      = 1'b0;
    re_sym_end   = 1'b0;
    re_rep_end   = 1'b0;
    re_occ_start = 1'b0;
    re_occ_end   = 1'b0;
    re_cell      = '0;
    re_tag       = '0;
    re_slot      = '0;
    crc_valid    = 1'b0;
    crc_pass     = 1'b0;
    crc_tag      = '0;
  endtask

  // ---- Reset processes
  // Each reset is held and released by a process of its own, so that both
  // can fall in one instant and end in either order while the main
  // sequence goes on. An access is held open through the APB reset and
  // must not complete.
  event core_hold_start;
  event apb_hold_start;
  event reset_timer_start;
  int   core_hold_length = 0;
  int   apb_hold_length  = 0;
  bit   apb_hold_access  = 1'b0;
  bit   core_hold_done   = 1'b1;
  bit   apb_hold_done    = 1'b1;
  bit   reset_timer_done = 1'b1;

  logic [127:0] reset_timer_word;

  task automatic core_reset_edge(input logic level);
    #(random_fraction() * (core_sample_ns - core_drive_ns) * 0.8);
    core_rst_n = level;
  endtask

  task automatic apb_hold(input int length, input bit hold_access);
    repeat (3) @(posedge apb_clk);
    #(apb_drive_ns);
    if (hold_access) begin
      apb_psel  = 1'b1;
      apb_paddr = ADDR_ID;
    end
    @(posedge apb_clk);
    #(apb_drive_ns);
    if (hold_access)
      apb_penable = 1'b1;
    repeat (length - 4) @(posedge apb_clk);

    #(apb_drive_ns);
    if (hold_access) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_paddr   = '0;
    end
    #(random_fraction() * (apb_sample_ns - apb_drive_ns));
    apb_rst_n  = 1'b1;
    irq_enable = '0;
    repeat (3) @(posedge apb_clk);
  endtask

  initial begin
    forever begin
      @(core_hold_start);
      do begin
        @(posedge core_clk);
        #(core_drive_ns);
      end while (core_reset_edges < core_hold_length);
      core_reset_edge(1'b1);
      do begin
        @(posedge core_clk);
        #(core_drive_ns);
      end while (core_release_edges < 4);
      core_hold_done = 1'b1;
    end
  end

  initial begin
    forever begin
      @(apb_hold_start);
      apb_hold(apb_hold_length, apb_hold_access);
      apb_hold_done = 1'b1;
    end
  end

  initial begin
    forever begin
      @(reset_timer_start);
      @(posedge apb_clk);
      repeat (int'(reset_timer_word[47:32])) @(posedge core_clk);
      #(core_drive_ns + random_fraction() * (core_sample_ns - core_drive_ns) * 0.8);
      resets_fall(int'(reset_timer_word[15:0]), int'(reset_timer_word[31:16]), 1'b0);
      reset_timer_done = 1'b1;
    end
  end

  // Lengths are in rising edges of each reset's own clock, and 0 leaves
  // that reset as it is. Each process ends in the last cycle of its window.
  task automatic resets_fall(input int core_length, input int apb_length, input bit hold_access);
    if (core_length > 0) begin
      core_rst_n       = 1'b0;
      core_hold_done   = 1'b0;
      core_hold_length = core_length < 8 ? 8 : core_length;
      -> core_hold_start;
    end
    if (apb_length > 0) begin
      apb_rst_n       = 1'b0;
      apb_hold_done   = 1'b0;
      apb_hold_length = apb_length < 8 ? 8 : apb_length;
      apb_hold_access = hold_access;
      -> apb_hold_start;
    end
  endtask

  task automatic reset_instant();
    @(posedge core_clk);
    #(core_drive_ns);
    core_inputs_low();
    #(random_fraction() * (core_sample_ns - core_drive_ns) * 0.8);
  endtask

  // The first access after the four release edges must complete.
  task automatic apb_reset(input int cycles);
    @(posedge apb_clk);
    #(apb_drive_ns + random_fraction() * (apb_sample_ns - apb_drive_ns));
    resets_fall(0, cycles, 1'b1);
    wait (apb_hold_done);
    check_id();
  endtask

  // ---- Boot
  // Both resets fall in one instant, twice. The first time each is held for
  // its minimum length, so the core leaves reset while the APB side is
  // still in it, from whatever state power-up left. No read may then show
  // a setup, and starts on all three cells must be rejected as
  // unconfigured. The second time the APB side is released first, as
  // software will boot, which also clears the counts of the probe.
  task automatic boot(input bit power_up);
    // At power-up both fall after time 0, so that the asynchronous clears
    // see an edge.
    if (power_up)
      #(core_drive_ns * 0.5);
    else
      reset_instant();
    resets_fall(8 + random_below(8), 8 + random_below(4), 1'b1);
    wait (apb_hold_done);
    check_id();
    wait (core_hold_done);
    state_settles(32'h0, 32'hD, "STATE after both resets at their minimum length");
    probe_unconfigured();

    reset_instant();
    core_rst_n = 1'b0;
    resets_fall(0, 8 + random_below(4), 1'b1);
    wait (apb_hold_done);
    check_id();
    apb_check(ADDR_STATE, 32'h1, 32'hF, 1'b0);

    @(posedge core_clk);
    #(core_drive_ns);
    core_reset_edge(1'b1);
    apb_poll(ADDR_STATE, 32'h0, 32'hF, STATUS_POLLS, "STATE after core reset release at boot");
  endtask

  // STATE is read until its low bits equal expected, and no read may show
  // a bit of forbidden.
  task automatic state_settles(input logic [31:0] expected, input logic [31:0] forbidden, input string what);
    logic [31:0] rdata;
    logic        slverr;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      apb_read(ADDR_STATE, rdata, slverr);
      if (((rdata & forbidden) != '0) || $isunknown(rdata[3:0]) || slverr !== 1'b0) begin
        report_error($sformatf("%s: reads 0x%08h pslverr %b, bits 0x%0h must stay clear",
                               what, rdata, slverr, forbidden));
        return;
      end
      if (rdata[3:0] == expected[3:0])
        return;
    end
    report_error($sformatf("%s: reads 0x%08h, expected 0x%08h", what, rdata, expected));
  endtask

  // Starts on cells 0 to 2 with the markers of the first RE of an occasion,
  // one every PROBE_SPACING cycles.
  task automatic probe_unconfigured();
    for (int setup_cell = 0; setup_cell < 3; setup_cell++) begin
      @(posedge core_clk);
      #(core_drive_ns);
      re_valid     = 1'b1;
      re_occ_start = 1'b1;
      re_cell      = 2'(setup_cell);
      re_tag       = PROBE_TAG + 8'(setup_cell + 1);
      re_slot      = 5'(setup_cell);
      expect_on    = 1'b1;
      expect_out   = '0;
      do_idle(PROBE_SPACING - 1);
    end
    @(posedge core_clk);
    #(core_drive_ns);
    expect_on = 1'b0;

    apb_poll(ADDR_COUNT0, 32'h0003_0000, 32'hFFFF_FFFF, STATUS_POLLS, "COUNT0 after three starts without a setup");
    apb_poll(ADDR_COUNT2, 32'h0000_0003, 32'h0000_FFFF, STATUS_POLLS, "COUNT2 after three starts without a setup");
    apb_poll(ADDR_LAST, {7'd0, 3'd4, 12'd0, 2'd2, PROBE_TAG + 8'd3}, 32'h01C0_03FF, STATUS_POLLS,
             "LAST after three starts without a setup");
  endtask

  // A core reset alone with a start and a CRC pass presented_cycle inside it,
  // followed by a start in the first cycle that may accept one. That start
  // must be rejected as unconfigured.
  task automatic directed_core_reset();
    logic [31:0] state;
    logic        slverr;
    int          hold;

    hold = 8 + random_below(8);
    @(posedge core_clk);
    #(core_drive_ns);
    core_inputs_low();
    core_reset_edge(1'b0);

    -> probe_state_start;
    repeat (5) @(posedge core_clk);
    #(core_drive_ns);
    re_valid     = 1'b1;
    re_occ_start = 1'b1;
    re_tag       = ~PROBE_TAG;
    crc_valid    = 1'b1;
    crc_pass     = 1'b1;
    crc_tag      = ~PROBE_TAG;
    @(posedge core_clk);
    #(core_drive_ns);
    core_inputs_low();
    wait (probe_state_done);
    probe_state_done = 1'b0;
    while (core_reset_edges < hold)
      @(posedge core_clk);

    #(core_drive_ns);
    core_reset_edge(1'b1);
    repeat (3) @(posedge core_clk);
    #(core_drive_ns);
    re_valid     = 1'b1;
    re_occ_start = 1'b1;
    re_tag       = ~PROBE_TAG;
    @(posedge core_clk);
    #(core_drive_ns);
    re_tag       = PROBE_TAG;
    expect_on    = 1'b1;
    expect_out   = '0;
    do_idle(48);
    @(posedge core_clk);
    #(core_drive_ns);
    expect_on = 1'b0;

    apb_read(ADDR_STATE, state, slverr);
    if (state[2])
      apb_poll(ADDR_STATE, 32'h8, 32'hB, STATUS_POLLS, "STATE after a core reset alone");
    else
      apb_poll(ADDR_STATE, 32'h0, 32'h1, STATUS_POLLS, "STATE after a core reset alone");
    apb_poll(ADDR_COUNT0, 32'h0001_0000, 32'hFFFF_FFFF, STATUS_POLLS, "COUNT0 after a start in the first cycle after core reset");
    apb_poll(ADDR_COUNT2, 32'h0000_0001, 32'h0000_FFFF, STATUS_POLLS, "COUNT2 after a start in the first cycle after core reset");
    apb_poll(ADDR_LAST, {7'd0, 3'd4, 12'd0, 2'd0, PROBE_TAG}, 32'h01C0_00FF, STATUS_POLLS, "LAST after a start in the first cycle after core reset");
  endtask

  // ===========================================================================
  // Case commands
  // ===========================================================================

  task automatic do_step(input logic [127:0] word);
    @(posedge core_clk);
    #(core_drive_ns);
    re_valid     = word[55];
    re_i         = word[54:43];
    re_q         = word[42:31];
    re_ant       = word[30];
    re_dmrs      = word[29];
    re_sym_end   = word[28];
    re_rep_end   = word[27];
    re_occ_start = word[26];
    re_occ_end   = word[25];
    re_cell      = word[24:23];
    re_tag       = word[22:15];
    re_slot      = word[14:10];
    crc_valid    = word[9];
    crc_pass     = word[8];
    crc_tag      = word[7:0];
    expect_on    = word[120];
    expect_out   = word[116:56];
    expect_line  = case_line;
    if (!core_hold_done || (!reset_timer_done && reset_timer_word[15:0] != '0)) begin
      report_error("STEP while a RESET holds core_rst_n");
      finish_fail();
    end
    if (core_rst_n !== !word[121])
      core_reset_edge(!word[121]);
  endtask

  task automatic leave_steps();
    @(posedge core_clk);
    #(core_drive_ns);
    core_inputs_low();
    expect_on = 1'b0;
    if (core_rst_n !== 1'b1)
      core_reset_edge(1'b1);
  endtask

  task automatic do_idle(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #(core_drive_ns);
      core_inputs_low();
      expect_on   = 1'b1;
      expect_out  = '0;
      expect_line = case_line;
    end
  endtask

  task automatic wait_config(input int timeout);
    logic [31:0] state;
    logic        slverr;
    int          start;
    start = apb_release_edges;
    forever begin
      apb_read(ADDR_STATE, state, slverr);
      if (state[3] === 1'b1 && state[1] === 1'b0)
        return;
      if (apb_release_edges - start > timeout) begin
        report_error($sformatf("WAIT_CONFIG: STATE 0x%08h after %0d apb_clk cycles", state, timeout));
        finish_fail();
      end
    end
  endtask

  // A RESET with bit 48 set returns at once, and the resets fall delay
  // core_clk cycles after the next rising edge of apb_clk, while the
  // commands that follow run on until RESET_WAIT. Otherwise they fall delay
  // cycles after the command starts, and the command ends in the last cycle
  // of both windows, with ID read in the first cycle after the APB window
  // unless bit 49 is set.
  task automatic do_reset(input logic [127:0] word);
    if (word[48]) begin
      reset_timer_word = word;
      reset_timer_done = 1'b0;
      -> reset_timer_start;
      return;
    end
    repeat (int'(word[47:32]) + 1) @(posedge core_clk);
    #(core_drive_ns + random_fraction() * (core_sample_ns - core_drive_ns) * 0.8);
    resets_fall(int'(word[15:0]), int'(word[31:16]), 1'b1);
    if (word[31:16] != '0) begin
      wait (apb_hold_done);
      if (!word[49])
        check_id();
    end
    wait (core_hold_done);
  endtask

  task automatic reset_wait();
    wait (reset_timer_done);
    wait (apb_hold_done);
    wait (core_hold_done);
  endtask

  // A read that may return either of two values. Once it has returned the
  // second, the first is no longer accepted until a read with bit 109 set.
  bit either_second = 1'b0;

  task automatic apb_either(input logic [127:0] word);
    logic [31:0] rdata;
    logic        slverr;
    logic [31:0] mask;
    bit          matches_first;
    bit          matches_second;

    mask = word[95:64];
    if (word[109])
      either_second = 1'b0;
    apb_read(word[107:96], rdata, slverr);
    matches_first  = ((rdata ^ word[31:0]) & mask) == '0 && !either_second;
    matches_second = ((rdata ^ word[63:32]) & mask) == '0;
    if ((!matches_first && !matches_second) || $isunknown(rdata & mask) || slverr !== word[108])
      report_error($sformatf("APB read of 0x%03h: 0x%08h pslverr %b, expected %s0x%08h under mask 0x%08h pslverr %b",
                             word[107:96], rdata, slverr,
                             either_second ? "" : $sformatf("0x%08h or ", word[31:0]),
                             word[63:32], mask, word[108]));
    if (matches_second && ((word[31:0] ^ word[63:32]) & mask) != '0)
      either_second = 1'b1;
  endtask

  function automatic real case_budget_ns();
    real budget;
    budget = 100000.0;
    for (int index = 0; index < case_length; index++) begin
      case (case_words[index][127:124])
        CMD_STEP:        budget += core_period_ns;
        CMD_IDLE:        budget += core_period_ns * (real'(case_words[index][31:0]) + 2.0);
        CMD_WAIT_CONFIG: budget += apb_period_ns * (real'(case_words[index][31:0]) + 8.0);
        CMD_APB_RESET:   budget += apb_period_ns * (real'(case_words[index][31:0]) + 16.0);
        CMD_RESET:       budget += core_period_ns * (real'(case_words[index][47:32]) + 16.0)
                                   + core_period_ns * real'(case_words[index][15:0])
                                   + apb_period_ns * (real'(case_words[index][31:16]) + 16.0);
        default:         budget += apb_period_ns * 16.0;
      endcase
    end
    case_budget_ns = budget;
  endfunction

  // ---- Watchdog and reset probe processes
  // Each case moves the deadline on, so the watchdog polls it rather than
  // waiting once.
  real  watchdog_deadline_ns = -1.0;
  event probe_state_start;
  bit   probe_state_done;

  initial begin
    forever begin
      #(1000.0);
      if (watchdog_deadline_ns >= 0.0 && $realtime > watchdog_deadline_ns) begin
        $display("ERROR watchdog expired at %0.0f ns, case %s line %0d", $realtime, case_name, case_line);
        finish_fail();
      end
    end
  end

  initial begin
    forever begin
      @(probe_state_start);
      repeat (4) @(posedge apb_clk);
      apb_check(ADDR_STATE, 32'h1, 32'h1, 1'b0);
      probe_state_done = 1'b1;
    end
  end

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  task automatic load_case();
    int    file;
    string text;
    byte   first;
    int    line_number;

    line_number = 0;
    case_length = 0;
    for (int index = 0; index < CASE_DEPTH; index++) begin
      case_words[index] = '1;
      file_lines[index] = 0;
    end
    for (int tag = 0; tag < 256; tag++)
      for (int index = 0; index < 1024; index++)
        presented_cycle[tag][index] = -1;

    file = $fopen({case_dir, "/", case_name, ".hex"}, "r");
    if (file == 0) begin
      report_error($sformatf("case file %s/%s.hex cannot be read", case_dir, case_name));
      finish_fail();
      return;
    end

    // Lines of the file, for messages: $readmemh skips comments and blank lines.
    while (!$feof(file) && case_length < CASE_DEPTH) begin
      if ($fgets(text, file) == 0)
        break;
      line_number++;
      first = text.len() > 0 ? text[0] : 8'h00;
      if ((first >= "0" && first <= "9") || (first >= "a" && first <= "f") || (first >= "A" && first <= "F")) begin
        file_lines[case_length] = line_number;
        case_length++;
      end
    end
    $fclose(file);
    $readmemh({case_dir, "/", case_name, ".hex"}, case_words);

    case_length = 0;
    while (case_length < CASE_DEPTH && case_words[case_length][127:124] != CMD_END)
      case_length++;
    if (case_length == CASE_DEPTH) begin
      report_error($sformatf("case %s has no END command", case_name));
      finish_fail();
    end
  endtask

  task automatic run_commands();
    logic [3:0] command;
    bit         stepping;

    stepping = 1'b0;
    for (case_line = 1; case_line <= case_length + 1; case_line++) begin
      command = case_words[case_line - 1][127:124];
      if (stepping && command != CMD_STEP && command != CMD_IDLE
          && !(command == CMD_RESET && case_words[case_line - 1][48])) begin
        leave_steps();
        stepping = 1'b0;
      end
      case (command)
        CMD_END:
          break;
        CMD_STEP: begin
          do_step(case_words[case_line - 1]);
          stepping = 1'b1;
        end
        CMD_APB_WRITE:
          apb_write(case_words[case_line - 1][43:32], case_words[case_line - 1][31:0], case_words[case_line - 1][44]);
        CMD_APB_READ:
          apb_check(case_words[case_line - 1][43:32], case_words[case_line - 1][31:0],
                    case_words[case_line - 1][95:64], case_words[case_line - 1][44]);
        CMD_WAIT_CONFIG:
          wait_config(case_words[case_line - 1][31:0]);
        CMD_IDLE: begin
          do_idle(case_words[case_line - 1][31:0]);
          stepping = 1'b1;
        end
        CMD_APB_RESET:
          apb_reset(case_words[case_line - 1][31:0]);
        CMD_RESET:
          do_reset(case_words[case_line - 1]);
        CMD_RESET_WAIT:
          reset_wait();
        CMD_APB_EITHER:
          apb_either(case_words[case_line - 1]);
        default: begin
          report_error($sformatf("unknown command %0d", command));
          finish_fail();
        end
      endcase
    end
    expect_on = 1'b0;
  endtask

  initial begin
    bit    found;
    string name;

    // Settings
    found = $value$plusargs("case=%s", case_list);
    found = $value$plusargs("case_dir=%s", case_dir);
    found = $value$plusargs("seed=%d", seed);
    found = $value$plusargs("period_ns=%f", core_period_ns);
    found = $value$plusargs("apb_period_ns=%f", apb_period_ns);
    found = $value$plusargs("apb_phase_ns=%f", apb_phase_ns);
    random_state = seed;

    name = "";
    for (int index = 0; index <= case_list.len(); index++) begin
      if (index == case_list.len() || case_list[index] == ",") begin
        if (name != "")
          case_names.push_back(name);
        name = "";
      end
      else
        name = {name, case_list.substr(index, index)};
    end
    if (case_names.size() == 0) begin
      report_error($sformatf("no case named in +case=%s", case_list));
      finish_fail();
    end
    foreach (case_names[index])
      if (case_names[index] == "workload")
        workload_run = 1'b1;

    core_high_ns   = half_ns(core_period_ns, 1'b1);
    core_low_ns    = half_ns(core_period_ns, 1'b0);
    core_drive_ns  = (core_high_ns + core_low_ns) * 0.1;
    core_sample_ns = (core_high_ns + core_low_ns) * 0.9;
    apb_high_ns    = half_ns(apb_period_ns, 1'b1);
    apb_low_ns     = half_ns(apb_period_ns, 1'b0);
    apb_drive_ns   = (apb_high_ns + apb_low_ns) * 0.1;
    apb_sample_ns  = (apb_high_ns + apb_low_ns) * 0.9;
    $display("cases %s, seed %0d, core_clk %0.3f ns, apb_clk %0.4f ns, apb phase %0.4f ns",
             case_list, seed, core_high_ns + core_low_ns, apb_high_ns + apb_low_ns, apb_phase_ns);

    // Cases
    // Every case starts from a boot with both resets, as the generator
    // starts every case from a model after power-on.
    run_clocks();
    foreach (case_names[index]) begin
      case_name = case_names[index];
      case_line = 0;
      load_case();
      watchdog_deadline_ns = $realtime + case_budget_ns();

      boot(index == 0);
      run_commands();

      // Workload acceptance
      if (case_name == "workload")
        apb_poll(ADDR_COUNT0, starts_since_reset, 32'h0000_FFFF, STATUS_POLLS, "OCC_COUNT against the starts presented");

      directed_core_reset();
      repeat (4) @(posedge apb_clk);
    end

    // Figures
    if (workload_run) begin
      if (rep_cycles_max < 0)
        report_error("rep_cycles not measured: no two repetitions of one occasion");
      if (gap_cycles_min < 0)
        report_error("occasion_gap_cycles not measured: no occasion followed another");
      if (latency_measured < 0)
        report_error("latency_cycles not measured: no soft symbol");
      if (track_cycles_max < 0)
        report_error("track_cycles not measured: no compared NB-IoT symbol after a tracked DMRS symbol");
    end
    // The pass line is printed only without errors, because a simulator may
    // complete the time step after $finish.
    if (errors != 0)
      finish_fail();
    else begin
      if (workload_run) begin
        $display("FIGURE rep_cycles %0d", rep_cycles_max);
        $display("FIGURE occasion_gap_cycles %0d", gap_cycles_min);
        $display("FIGURE latency_cycles %0d", latency_measured);
        $display("FIGURE track_cycles %0d", track_cycles_max);
      end
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
