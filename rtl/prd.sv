// ===========================================================================
// prd.sv: PUSCH repetition detector top level
// ===========================================================================

module prd
  import prd_pkg::*;
#(
  parameter int LANES = 5
) (
  // ---- Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // ---- West stream
  input  logic        re_valid,
  input  logic [11:0] re_i,
  input  logic [11:0] re_q,
  input  logic        re_ant,
  input  logic        re_dmrs,
  input  logic        re_sym_end,
  input  logic        re_rep_end,
  input  logic        re_occ_start,
  input  logic        re_occ_end,
  input  logic [1:0]  re_cell,
  input  logic [7:0]  re_tag,
  input  logic [4:0]  re_slot,
  output logic        term_valid,
  output logic [7:0]  term_tag,

  // ---- East stream
  output logic        sym_valid,
  output logic [15:0] sym_i,
  output logic [15:0] sym_q,
  output logic [9:0]  sym_index,
  output logic [7:0]  sym_tag,
  output logic        sym_last,
  input  logic        crc_valid,
  input  logic        crc_pass,
  input  logic [7:0]  crc_tag,

  // ---- APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // ---- Test
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after synthesis, so the test ports stay
  // unconnected here.
  assign scan_out = 8'd0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst;
  logic apb_rst;

  prd_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  prd_reset_sync apb_reset_sync (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .scan_mode (scan_mode),
    .rst       (apb_rst)
  );

  // ===========================================================================
  // Input stage
  // ===========================================================================

  setup_t      pending;
  logic        pending_valid;
  logic        drop_valid;
  logic [7:0]  drop_tag;
  bcast_t      bcast;
  logic        occ_pre;
  side_t       side;
  logic [15:0] half_spacing;
  logic [3:0]  loop_shift;
  logic [4:0]  retire_shift;
  logic        retire_en;
  status_t     core_status;

  prd_ingress #(
    .LANES (LANES)
  ) ingress (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .re_valid      (re_valid),
    .re_i          (re_i),
    .re_q          (re_q),
    .re_ant        (re_ant),
    .re_dmrs       (re_dmrs),
    .re_sym_end    (re_sym_end),
    .re_rep_end    (re_rep_end),
    .re_occ_start  (re_occ_start),
    .re_occ_end    (re_occ_end),
    .re_cell       (re_cell),
    .re_tag        (re_tag),
    .re_slot       (re_slot),
    .term_valid    (term_valid),
    .term_tag      (term_tag),
    .pending       (pending),
    .pending_valid (pending_valid),
    .drop_valid    (drop_valid),
    .drop_tag      (drop_tag),
    .bcast         (bcast),
    .occ_pre       (occ_pre),
    .side          (side),
    .half_spacing  (half_spacing),
    .loop_shift    (loop_shift),
    .retire_shift  (retire_shift),
    .retire_en     (retire_en),
    .occ_count     (core_status.occ_count),
    .end_count     (core_status.end_count),
    .drop_count    (core_status.drop_count),
    .last_tag      (core_status.last_tag),
    .last_cell     (core_status.last_cell),
    .last_reps     (core_status.last_reps),
    .last_cause    (core_status.last_cause)
  );

  // ===========================================================================
  // Hypothesis lanes
  // ===========================================================================

  lane_out_t   lane_out   [LANES];
  lane_track_t lane_track [LANES];
  track_lane_t track_lane [LANES];

  // The lanes report their own enable as well; status takes the copy held
  // by the tracking unit.
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0] lane_active;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    prd_lane #(
      .LANE  (k),
      .LANES (LANES)
    ) lane (
      .clk       (core_clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .bcast     (bcast),
      .occ_pre   (occ_pre),
      .track_in  (track_lane[k]),
      .lane_out  (lane_out[k]),
      .track_out (lane_track[k]),
      .lane_en   (lane_active[k])
    );
  end

  // ===========================================================================
  // Tracking and ranking
  // ===========================================================================

  logic [2:0] next_leader;

  prd_track #(
    .LANES (LANES)
  ) track (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .bcast        (bcast),
    .lane_in      (lane_track),
    .track_out    (track_lane),
    .half_spacing (half_spacing),
    .loop_shift   (loop_shift),
    .retire_shift (retire_shift),
    .retire_en    (retire_en),
    .next_leader  (next_leader),
    .leader       (core_status.leader),
    .lane_en      (core_status.lane_en),
    .rank         (core_status.rank)
  );

  // ===========================================================================
  // Output stage
  // ===========================================================================

  prd_egress #(
    .LANES (LANES)
  ) egress (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .crc_valid   (crc_valid),
    .crc_pass    (crc_pass),
    .crc_tag     (crc_tag),
    .drop_valid  (drop_valid),
    .drop_tag    (drop_tag),
    .side        (side),
    .lane_out    (lane_out),
    .next_leader (next_leader),
    .sym_valid   (sym_valid),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .sym_index   (sym_index),
    .sym_tag     (sym_tag),
    .sym_last    (sym_last),
    .pass_count  (core_status.pass_count),
    .fail_count  (core_status.fail_count)
  );

  // ===========================================================================
  // Registers and crossings
  // ===========================================================================

  setup_t  committed;
  logic    setup_start;
  logic    setup_busy;
  logic    status_strobe;
  status_t status_data;
  logic    core_reset_apb;
  logic    core_configured_apb;

  prd_regs #(
    .LANES (LANES)
  ) regs (
    .clk             (apb_clk),
    .rst             (apb_rst),
    .scan_en         (scan_en),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .irq             (irq),
    .committed       (committed),
    .setup_start     (setup_start),
    .setup_busy      (setup_busy),
    .core_reset      (core_reset_apb),
    .core_configured (core_configured_apb),
    .status_strobe   (status_strobe),
    .status_data     (status_data)
  );

  prd_cdc cdc (
    .apb_clk             (apb_clk),
    .apb_rst             (apb_rst),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .setup_start         (setup_start),
    .setup_busy          (setup_busy),
    .setup_data          (committed),
    .status_strobe       (status_strobe),
    .status_data         (status_data),
    .core_reset_apb      (core_reset_apb),
    .core_configured_apb (core_configured_apb),
    .core_status         (core_status),
    .pending             (pending),
    .pending_valid       (pending_valid)
  );

endmodule
