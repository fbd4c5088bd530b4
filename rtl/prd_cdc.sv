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
  // acknowledge, so it is sampled here without a synchronizer. After its
  // reset the capture side takes a request only once it has seen the
  // request low. A request that it finds high may have been withdrawn by an
  // APB reset, or raised before the core reset, so it is acknowledged
  // without a capture; the APB side then sends its committed set again, if
  // it holds one, because the core holds no setup.
  logic setup_armed;

  assign setup_capture = setup_req_core & ~setup_ack & setup_armed & ~core_rst;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      setup_ack     <= 1'b0;
      setup_armed   <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      setup_ack     <= setup_req_core;
      setup_armed   <= setup_armed | ~setup_req_core;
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
  logic core_reset_back;
  logic reset_seen;
  logic status_hold;

  // ---- Snapshot side
  // A core reset may withdraw a request that apb_clk has already sampled,
  // and the copy side may still copy it. So after a core reset no snapshot
  // is taken until the APB side has seen the reset (core_reset_apb) and its
  // end has crossed back: until then status_data stays as the copy side may
  // read it. reset_seen follows core_reset_back while the reset lasts, so
  // it holds only what was seen of this reset.
  prd_sync core_reset_back_sync (
    .clk (core_clk),
    .d   (core_reset_apb),
    .q   (core_reset_back)
  );

  assign snapshot_take = ~status_req & ~status_ack_core & ~status_hold & ~core_rst;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_req  <= 1'b0;
      status_hold <= 1'b1;
      reset_seen  <= core_reset_back;
    end else begin
      if (snapshot_take) begin
        status_req <= 1'b1;
      end else if (status_ack_core) begin
        status_req <= 1'b0;
      end
      reset_seen  <= reset_seen | core_reset_back;
      status_hold <= status_hold & ~(reset_seen & ~core_reset_back);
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
  // After an APB reset the copy side copies a request only once it has seen
  // the request low. A request that it finds high carries a snapshot taken
  // before or during the reset, so it is acknowledged without a copy, and
  // the first copy after the reset is of a snapshot taken after it. While
  // the core reset is seen here a request is neither copied nor
  // acknowledged, since the reset may have withdrawn it.
  logic status_armed;

  assign status_strobe = status_req_apb & ~status_ack & status_armed & ~core_reset_apb & ~apb_rst;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      status_ack   <= 1'b0;
      status_armed <= 1'b0;
    end else begin
      status_ack   <= status_req_apb & ~core_reset_apb;
      status_armed <= status_armed | ~status_req_apb;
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
