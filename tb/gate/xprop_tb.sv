// ===========================================================================
// xprop_tb.sv: four-state run of the prd netlist after reset
// ===========================================================================

`timescale 1ns/1ps

module xprop_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD  = 5.0;
  localparam real APB_PHASE   = 1.7320508;

  // Minimum assertion of each reset, in edges of its own clock
  localparam int RESET_EDGES = 8;

  // The internal reset acts on the outputs from the third edge of an
  // assertion, so the values held after that edge are the first judged.
  localparam int FIRST_JUDGED_EDGE = 4;

  localparam int APB_TIMEOUT  = 1000;
  localparam int CONFIG_POLLS = 200;
  localparam int IDLE_CYCLES  = 150;
  localparam int MAX_REPORTS  = 3;

  localparam int LTE_SUBCARRIERS = 72;
  localparam int LTE_SYMBOLS     = 14;
  localparam logic [7:0] TAG     = 8'h5A;

  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATE      = 12'h008;
  localparam logic [11:0] ADDR_CELL0      = 12'h010;
  localparam logic [11:0] ADDR_OFFSET     = 12'h020;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h060;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h064;
  localparam logic [11:0] ADDR_UNMAPPED   = 12'hFFC;

  localparam int READ_COUNT = 16;
  localparam logic [READ_COUNT*12-1:0] READ_ADDRESSES = {
    12'h060, 12'h054, 12'h050, 12'h04C, 12'h048, 12'h044, 12'h040, 12'h028,
    12'h024, 12'h020, 12'h018, 12'h014, 12'h010, 12'h008, 12'h004, 12'h000
  };

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;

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

  prd dut (.*);

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2);
    end
  end

  // Both resets are asserted from time zero, while every flop is unknown,
  // and released together once the slower clock has seen its minimum.
  // Releasing the core earlier would let it run against APB-side flops that
  // are still unknown, which hardware resolves but four-state logic cannot.
  logic core_judged = 1'b0;
  logic apb_judged = 1'b0;

  initial begin
    repeat (FIRST_JUDGED_EDGE - 1) @(posedge core_clk);
    #(CORE_PERIOD * 0.1);
    core_judged = 1'b1;
  end

  initial begin
    repeat (FIRST_JUDGED_EDGE - 1) @(posedge apb_clk);
    #(APB_PERIOD * 0.1);
    apb_judged = 1'b1;
    repeat (RESET_EDGES - FIRST_JUDGED_EDGE + 1) @(posedge apb_clk);
    #(APB_PERIOD * 0.1);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
  end

  // A reset of one domain alone, at its minimum length, in mid-run
  task automatic reset_core_alone();
    @(posedge core_clk);
    #(CORE_PERIOD * 0.1);
    core_rst_n  = 1'b0;
    core_judged = 1'b0;
    repeat (FIRST_JUDGED_EDGE - 1) @(posedge core_clk);
    #(CORE_PERIOD * 0.1);
    core_judged = 1'b1;
    repeat (RESET_EDGES - FIRST_JUDGED_EDGE + 1) @(posedge core_clk);
    #(CORE_PERIOD * 0.1);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_apb_alone();
    @(posedge apb_clk);
    #(APB_PERIOD * 0.1);
    apb_rst_n  = 1'b0;
    apb_judged = 1'b0;
    repeat (FIRST_JUDGED_EDGE - 1) @(posedge apb_clk);
    #(APB_PERIOD * 0.1);
    apb_judged = 1'b1;
    repeat (RESET_EDGES - FIRST_JUDGED_EDGE + 1) @(posedge apb_clk);
    #(APB_PERIOD * 0.1);
    apb_rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Output judgement
  // ===========================================================================

  // Control outputs are judged. Data buses are only counted, because
  // their values follow the datapath, and so is scan_out, which follows the
  // last flop of its chain in function mode.
  localparam int JUDGED = 6;
  localparam int PORTS  = 13;

  function automatic string port_name(int index);
    case (index)
      0:       return "term_valid";
      1:       return "sym_valid";
      2:       return "sym_last";
      3:       return "apb_pready";
      4:       return "apb_pslverr";
      5:       return "irq";
      6:       return "scan_out";
      7:       return "term_tag";
      8:       return "sym_i";
      9:       return "sym_q";
      10:      return "sym_index";
      11:      return "sym_tag";
      default: return "apb_prdata";
    endcase
  endfunction

  int core_cycles = 0;
  int apb_cycles = 0;
  int unknown_cycles [PORTS];
  int stalls = 0;
  int symbol_count = 0;
  int terminate_count = 0;

  function automatic void judge(int index, logic [31:0] value);
    if ($isunknown(value)) begin
      unknown_cycles[index]++;
      if (index < JUDGED && unknown_cycles[index] <= MAX_REPORTS)
        $display("%t  %s is %h", $realtime, port_name(index), value);
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_judged) begin
      core_cycles++;
      judge(0, term_valid);
      judge(1, sym_valid);
      judge(2, sym_last);
      judge(6, scan_out);
      judge(7, term_tag);
      judge(8, sym_i);
      judge(9, sym_q);
      judge(10, sym_index);
      judge(11, sym_tag);
      symbol_count += (sym_valid === 1'b1);
      terminate_count += (term_valid === 1'b1);
    end
  end

  always @(posedge apb_clk) begin
    if (apb_judged) begin
      apb_cycles++;
      judge(3, apb_pready);
      judge(4, apb_pslverr);
      judge(5, irq);
      judge(12, apb_prdata);
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(posedge apb_clk);
    #(APB_PERIOD * 0.1);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;

    @(posedge apb_clk);
    #(APB_PERIOD * 0.1);
    apb_penable = 1'b1;

    waited = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      waited++;
      @(posedge apb_clk);
    end
    if (waited == APB_TIMEOUT) begin
      stalls++;
      $display("%t  no apb_pready within %0d cycles at 0x%03h", $realtime, APB_TIMEOUT, address);
    end
    read_data = apb_prdata;

    #(APB_PERIOD * 0.1);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0, data);
  endtask

  // ===========================================================================
  // Stream
  // ===========================================================================

  // One LTE-M occasion of a single repetition, random samples, legal markers
  task automatic send_occasion();
    for (int symbol = 0; symbol < LTE_SYMBOLS; symbol++) begin
      for (int subcarrier = 0; subcarrier < LTE_SUBCARRIERS; subcarrier++) begin
        for (int antenna = 0; antenna < 2; antenna++) begin
          @(posedge core_clk);
          #(CORE_PERIOD * 0.1);
          re_valid     = 1'b1;
          re_i         = $urandom;
          re_q         = $urandom;
          re_ant       = antenna[0];
          re_dmrs      = (symbol % 7 == 3);
          re_sym_end   = (subcarrier == LTE_SUBCARRIERS - 1) && antenna == 1;
          re_rep_end   = re_sym_end && symbol == LTE_SYMBOLS - 1;
          re_occ_end   = re_rep_end;
          re_occ_start = symbol == 0 && subcarrier == 0 && antenna == 0;
          re_cell      = 2'd0;
          re_tag       = TAG;
          re_slot      = 5'd0;
        end
      end
    end
    @(posedge core_clk);
    #(CORE_PERIOD * 0.1);
    {re_valid, re_i, re_q, re_ant, re_dmrs, re_sym_end, re_rep_end} = '0;
    {re_occ_start, re_occ_end, re_cell, re_tag, re_slot} = '0;
  endtask

  task automatic send_crc_pass();
    @(posedge core_clk);
    #(CORE_PERIOD * 0.1);
    crc_valid = 1'b1;
    crc_pass  = 1'b1;
    crc_tag   = TAG;
    @(posedge core_clk);
    #(CORE_PERIOD * 0.1);
    crc_valid = 1'b0;
    crc_pass  = 1'b0;
    crc_tag   = '0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  logic [31:0] read_data;
  int polls;
  int failures;

  initial begin
    wait (core_rst_n && apb_rst_n);
    repeat (4) @(posedge apb_clk);

    // ---- Register map
    for (int index = 0; index < READ_COUNT; index++)
      apb_read(READ_ADDRESSES[index*12 +: 12], read_data);
    apb_read(ADDR_UNMAPPED, read_data);
    apb_write(ADDR_UNMAPPED, 32'hFFFF_FFFF);

    // ---- Setup and commit
    apb_write(ADDR_CELL0, 32'h0000_0155);
    apb_write(ADDR_OFFSET, 32'h0000_0200);
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0007);
    apb_write(ADDR_CTRL, 32'h0000_0001);
    polls = 0;
    do begin
      apb_read(ADDR_STATE, read_data);
      polls++;
    end while (!(read_data[3] === 1'b1 && read_data[1] === 1'b0) && polls < CONFIG_POLLS);
    if (polls == CONFIG_POLLS) begin
      stalls++;
      $display("%t  STATE never showed the setup in the core (last 0x%08h)", $realtime, read_data);
    end

    // ---- Traffic
    send_occasion();
    repeat (8) @(posedge core_clk);
    send_crc_pass();
    repeat (IDLE_CYCLES) @(posedge core_clk);
    apb_read(ADDR_IRQ_STATUS, read_data);
    apb_write(ADDR_IRQ_STATUS, 32'h0000_0007);

    // ---- Each reset alone
    reset_core_alone();
    repeat (IDLE_CYCLES) @(posedge core_clk);
    reset_apb_alone();
    repeat (4) @(posedge apb_clk);
    apb_read(ADDR_STATE, read_data);
    repeat (20) @(posedge apb_clk);

    // ---- Verdict
    $display("");
    $display("%-12s %6s %s", "output", "X or Z", "cycles");
    for (int index = 0; index < PORTS; index++) begin
      if (index < JUDGED)
        $display("%-12s %6d judged", port_name(index), unknown_cycles[index]);
      else
        $display("%-12s %6d data, counted only", port_name(index), unknown_cycles[index]);
    end
    $display("");
    $display("core cycles judged  %0d", core_cycles);
    $display("apb cycles judged   %0d", apb_cycles);
    $display("soft symbols        %0d", symbol_count);
    $display("terminates          %0d", terminate_count);
    if (symbol_count == 0 || terminate_count == 0) begin
      stalls++;
      $display("the traffic reached no sym_valid or no term_valid, so the outputs were judged idle only");
    end
    failures = stalls;
    for (int index = 0; index < JUDGED; index++)
      failures += unknown_cycles[index];
    if (failures == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL  %0d unknown output cycles or stalls", failures);
    $finish;
  end

  initial begin
    #50us;
    $display("XPROP FAIL  watchdog at %t", $realtime);
    $finish;
  end

endmodule
