// ===========================================================================
// prd_cdc.sv: setup and status crossings between clocks
// ===========================================================================

module prd_cdc
  import prd_pkg::*;
(
  input  logic    apb_clk,
  input  logic    apb_rst,
  input  logic    core_clk,
  input  logic    core_rst,
  input  logic    scan_en,

  // ---- APB side
  input  logic    setup_start,
  output logic    setup_busy,
  input  setup_t  setup_data,
  output logic    status_strobe,
  output status_t status_data,
  output logic    core_reset_apb,
  output logic    core_configured_apb,

  // ---- Core side
  input  status_t core_status,
  output setup_t  pending,
  output logic    pending_valid
);

  // ===========================================================================
  // Setup transfer, apb_clk to core_clk
  // ===========================================================================

  logic setup_req;
  logic setup_req_core;
  logic setup_ack;
  logic setup_ack_apb;
  logic setup_capture;

  // ---- Request side
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      setup_req <= 1'b0;
    end else if (setup_start) begin
      setup_req <= 1'b1;
    end else if (setup_ack_apb) begin
      setup_req <= 1'b0;
    end
  end

  assign setup_busy = setup_req | setup_ack_apb;

  prd_sync setup_req_sync (
    .clk (core_clk),
    .d   (setup_req),
    .q   (setup_req_core)
  );

  // ---- Capture side
  // setup_data is the committed set, which stays unchanged from request to
  // acknowledge, so it is sampled here without a synchronizer.
  assign setup_capture = setup_req_core & ~setup_ack & ~core_rst;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      setup_ack     <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      setup_ack     <= setup_req_core;
      pending_valid <= pending_valid | setup_capture;
    end
  end

  logic pending_clk;

  prd_clock_gate pending_gate (
    .clk       (core_clk),
    .enable    (setup_capture),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= setup_data;
  end

  prd_sync setup_ack_sync (
    .clk (apb_clk),
    .d   (setup_ack),
    .q   (setup_ack_apb)
  );

  // ===========================================================================
  // Status transfer, core_clk to apb_clk
  // ===========================================================================

  logic status_req;
  logic status_req_apb;
  logic status_ack;
  logic status_ack_core;
  logic snapshot_take;

  // ---- Snapshot side
  assign snapshot_take = ~status_req & ~status_ack_core & ~core_rst;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_req <= 1'b0;
    end else if (snapshot_take) begin
      status_req <= 1'b1;
    end else if (status_ack_core) begin
      status_req <= 1'b0;
    end
  end

  logic snapshot_clk;

  prd_clock_gate snapshot_gate (
    .clk       (core_clk),
    .enable    (snapshot_take),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_data <= core_status;
  end

  prd_sync status_req_sync (
    .clk (apb_clk),
    .d   (status_req),
    .q   (status_req_apb)
  );

  // ---- Copy side
  assign status_strobe = status_req_apb & ~status_ack & ~apb_rst;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_apb;
    end
  end

  prd_sync status_ack_sync (
    .clk (core_clk),
    .d   (status_ack),
    .q   (status_ack_core)
  );

  // ===========================================================================
  // Levels into apb_clk
  // ===========================================================================

  prd_sync core_reset_sync (
    .clk (apb_clk),
    .d   (core_rst),
    .q   (core_reset_apb)
  );

  prd_sync configured_sync (
    .clk (apb_clk),
    .d   (pending_valid),
    .q   (core_configured_apb)
  );

endmodule
