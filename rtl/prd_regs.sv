// ===========================================================================
// prd_regs.sv: APB register slave and setup staging
// ===========================================================================

module prd_regs
  import prd_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ---- APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // ---- Crossings
  output setup_t      committed,
  output logic        setup_start,
  input  logic        setup_busy,
  input  logic        core_reset,
  input  logic        core_configured,
  input  logic        status_strobe,
  input  status_t     status_data
);

  // ---- Word addresses
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_STATE      = 10'h002;
  localparam logic [9:0] ADDR_CELL0      = 10'h004;
  localparam logic [9:0] ADDR_CELL1      = 10'h005;
  localparam logic [9:0] ADDR_CELL2      = 10'h006;
  localparam logic [9:0] ADDR_OFFSET     = 10'h008;
  localparam logic [9:0] ADDR_LOOP       = 10'h009;
  localparam logic [9:0] ADDR_ATTEMPT    = 10'h00A;
  localparam logic [9:0] ADDR_COUNT0     = 10'h010;
  localparam logic [9:0] ADDR_COUNT1     = 10'h011;
  localparam logic [9:0] ADDR_COUNT2     = 10'h012;
  localparam logic [9:0] ADDR_LAST       = 10'h013;
  localparam logic [9:0] ADDR_LANE       = 10'h014;
  localparam logic [9:0] ADDR_RANK       = 10'h015;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h018;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h019;

  // ---- Staging registers, in map order from CELL0
  localparam int STAGE_COUNT = 6;

  localparam logic [9:0]  STAGE_ADDR  [STAGE_COUNT] = '{ADDR_CELL0, ADDR_CELL1, ADDR_CELL2,
                                                         ADDR_OFFSET, ADDR_LOOP, ADDR_ATTEMPT};
  localparam logic [21:0] STAGE_MASK  [STAGE_COUNT] = '{22'h3FFFFF, 22'h3FFFFF, 22'h3FFFFF,
                                                         22'h00FFFF, 22'h0003FF, 22'h3FFFFF};
  localparam logic [21:0] STAGE_RESET [STAGE_COUNT] = '{22'h000000, 22'h000000, 22'h000000,
                                                         22'h000000, 22'h000243, 22'h000801};

  // ===========================================================================
  // Bus decode
  // ===========================================================================

  logic [9:0] word;
  logic       access;
  logic       mapped;
  logic       commit_request;
  logic       commit_wait;
  logic       write_fire;
  logic       commit_fire;

  assign word   = paddr[11:2];
  assign access = psel & penable;

  always_comb begin
    case (word)
      ADDR_ID, ADDR_CTRL, ADDR_STATE,
      ADDR_CELL0, ADDR_CELL1, ADDR_CELL2,
      ADDR_OFFSET, ADDR_LOOP, ADDR_ATTEMPT,
      ADDR_COUNT0, ADDR_COUNT1, ADDR_COUNT2,
      ADDR_LAST, ADDR_LANE, ADDR_RANK,
      ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE: mapped = 1'b1;
      default:                          mapped = 1'b0;
    endcase
  end

  // A commit waits while a transfer is in flight, and also in the cycle in
  // which one starts, because the committed set must not move under it.
  assign commit_request = access & pwrite & (word == ADDR_CTRL) & pwdata[0];
  assign commit_wait    = commit_request & (setup_busy | setup_start);

  assign pready      = ~rst & ~commit_wait;
  assign pslverr     = ~rst & access & ~mapped;
  assign write_fire  = ~rst & access & pwrite & mapped & ~commit_wait;
  assign commit_fire = write_fire & (word == ADDR_CTRL) & pwdata[0];

  // ===========================================================================
  // Staging registers
  // ===========================================================================

  logic [21:0] stage [STAGE_COUNT];

  for (genvar k = 0; k < STAGE_COUNT; k++) begin : g_stage
    logic        stage_clk;
    logic [21:0] value;

    prd_clock_gate stage_gate (
      .clk       (clk),
      .enable    (rst | (write_fire & (word == STAGE_ADDR[k]))),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (rst) begin
        value <= STAGE_RESET[k];
      end else begin
        value <= pwdata[21:0] & STAGE_MASK[k];
      end
    end

    assign stage[k] = value;
  end

  logic [2:0] irq_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= 3'd0;
    end else if (write_fire && word == ADDR_IRQ_ENABLE) begin
      irq_enable <= pwdata[2:0];
    end
  end

  // ===========================================================================
  // Committed set and transfer requests
  // ===========================================================================

  // The committed set has no reset. After an APB reset it is never sent
  // before the next commit rewrites it, because COMMITTED is clear.
  logic commit_clk;

  prd_clock_gate commit_gate (
    .clk       (clk),
    .enable    (commit_fire),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    committed.cells[0]      <= stage[0];
    committed.cells[1]      <= stage[1];
    committed.cells[2]      <= stage[2];
    committed.half_spacing <= stage[3][15:0];
    committed.loop         <= stage[4][9:0];
    committed.attempt      <= stage[5];
  end

  logic committed_flag;
  logic send_due;
  logic resend;

  // A core without a setup gets the committed set again. The transfer that
  // delivered it ends only after CORE_CONFIGURED has crossed back, so a
  // completed transfer never triggers a second one.
  assign resend      = committed_flag & ~core_configured & ~setup_busy & ~setup_start;
  assign setup_start = send_due & ~setup_busy & ~core_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      committed_flag <= 1'b0;
      send_due       <= 1'b0;
    end else begin
      committed_flag <= committed_flag | commit_fire;
      send_due       <= commit_fire | resend | (send_due & ~setup_start);
    end
  end

  // ===========================================================================
  // Status copy and interrupt
  // ===========================================================================

  status_t status_copy;
  logic    status_clk;
  logic    have_snapshot;

  prd_clock_gate status_gate (
    .clk       (clk),
    .enable    (rst | status_strobe),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_data;
    end
  end

  logic [2:0] irq_status;
  logic [2:0] count_moved;
  logic [2:0] irq_set;
  logic [2:0] irq_clear;

  assign count_moved[0] = status_data.end_count != status_copy.end_count;
  assign count_moved[1] = status_data.pass_count != status_copy.pass_count;
  assign count_moved[2] = status_data.drop_count != status_copy.drop_count;
  assign irq_set        = count_moved & {3{status_strobe & have_snapshot}};
  assign irq_clear      = (write_fire && word == ADDR_IRQ_STATUS) ? pwdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      have_snapshot <= 1'b0;
      irq_status    <= 3'd0;
      irq           <= 1'b0;
    end else begin
      have_snapshot <= have_snapshot | status_strobe;
      irq_status    <= (irq_status & ~irq_clear) | irq_set;
      irq           <= |(irq_status & irq_enable);
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (word)
      ADDR_ID:         read_value = {24'h504244, 8'(LANES)};
      ADDR_STATE:      read_value = {28'd0, core_configured, committed_flag, setup_busy | send_due, core_reset};
      ADDR_CELL0:      read_value = {10'd0, stage[0]};
      ADDR_CELL1:      read_value = {10'd0, stage[1]};
      ADDR_CELL2:      read_value = {10'd0, stage[2]};
      ADDR_OFFSET:     read_value = {10'd0, stage[3]};
      ADDR_LOOP:       read_value = {10'd0, stage[4]};
      ADDR_ATTEMPT:    read_value = {10'd0, stage[5]};
      ADDR_COUNT0:     read_value = {status_copy.end_count, status_copy.occ_count};
      ADDR_COUNT1:     read_value = {status_copy.fail_count, status_copy.pass_count};
      ADDR_COUNT2:     read_value = {16'd0, status_copy.drop_count};
      ADDR_LAST:       read_value = {7'd0, status_copy.last_cause, status_copy.last_reps,
                                     status_copy.last_cell, status_copy.last_tag};
      ADDR_LANE:       read_value = {16'd0, status_copy.lane_en, 5'd0, status_copy.leader};
      ADDR_RANK:       read_value = {8'd0, status_copy.rank};
      ADDR_IRQ_STATUS: read_value = {29'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      default:         read_value = 32'd0;
    endcase
  end

  assign prdata = (~rst & access & ~pwrite) ? read_value : 32'd0;

endmodule
