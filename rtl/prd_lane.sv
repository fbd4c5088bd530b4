// ===========================================================================
// prd_lane.sv: one frequency-offset hypothesis lane
// ===========================================================================

module prd_lane
  import prd_pkg::*;
#(
  parameter int LANE  = 0,
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  bcast_t      bcast,
  input  logic        occ_pre,
  input  track_lane_t track_in,
  output lane_out_t   lane_out,
  output lane_track_t track_out,
  output logic        lane_en
);

  if (LANE >= LANES) begin : lane_index_check
    $error("prd_lane: LANE %0d is not below LANES %0d", LANE, LANES);
  end

  localparam int SIDE_WIDTH = 19;

  typedef struct packed {
    logic       ant;
    logic [1:0] pos;
    logic [7:0] word;
    logic       rep_first;
    logic       scale_change;
    logic       dmrs;
    logic       sym_start;
    logic       sym_end;
    logic       dmrs_first;
    logic       dmrs_last;
    logic       rep_start;
  } stage_side_t;

  logic               lane_run;
  logic               lane_clk;
  logic               flush;
  logic               symbol_start;
  logic               update_due;
  track_lane_t        track_return;
  logic               entry_valid;
  logic signed [12:0] entry_i;
  logic signed [12:0] entry_q;
  logic [3:0]         entry_scale;
  stage_side_t        entry_side;
  logic signed [11:0] cos_value;
  logic signed [11:0] sin_value;
  logic               rotated_valid;
  logic signed [12:0] rotated_i;
  logic signed [12:0] rotated_q;
  logic signed [12:0] scaled_i;
  logic signed [12:0] scaled_q;
  stage_side_t        rotated_side;
  logic signed [15:0] acc_i;
  logic signed [15:0] acc_q;
  logic               est_valid;
  logic [11:0]        est_h0_i;
  logic [11:0]        est_h0_q;
  logic [11:0]        est_h1_i;
  logic [11:0]        est_h1_q;

  // ---- Return register and lane enable
  always_ff @(posedge clk) begin
    if (rst) begin
      track_return.step_load <= 1'b0;
      track_return.retire    <= 1'b0;
    end else begin
      track_return.step_load <= track_in.step_load;
      track_return.retire    <= track_in.retire;
    end
    track_return.step <= track_in.step;
  end

  always_ff @(posedge clk) begin
    if (rst)
      lane_en <= 1'b0;
    else if (occ_pre)
      lane_en <= 1'b1;
    else if (track_return.retire)
      lane_en <= 1'b0;
  end

  // ---- Lane clock enable
  // The enable also holds in reset, so that the valid bits behind it clear.
  // Every gate of the lane takes the root clock and ANDs this enable into
  // its own, so that no gate is clocked by another.
  assign lane_run = lane_en || rst;

  prd_clock_gate lane_gate (
    .clk       (clk),
    .enable    (lane_run),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // ---- Lane entry register
  // The occasion's first RE flushes every later stage as it enters, which
  // clears what a retired lane left frozen behind its gate.
  assign flush        = bcast.valid && bcast.occ_start;
  assign symbol_start = bcast.valid && bcast.sym_start;
  assign update_due   = bcast.valid && bcast.dmrs && bcast.sym_end && !bcast.dmrs_first;

  always_ff @(posedge lane_clk) begin
    if (rst)
      entry_valid <= 1'b0;
    else
      entry_valid <= bcast.valid;
  end

  always_ff @(posedge lane_clk) begin
    entry_i                 <= bcast.re_i;
    entry_q                 <= bcast.re_q;
    entry_scale             <= bcast.scale_k;
    entry_side.ant          <= bcast.ant;
    entry_side.pos          <= bcast.pos;
    entry_side.word         <= bcast.word;
    entry_side.rep_first    <= bcast.rep_first;
    entry_side.scale_change <= bcast.scale_change;
    entry_side.dmrs         <= bcast.dmrs;
    entry_side.sym_start    <= bcast.sym_start;
    entry_side.sym_end      <= bcast.sym_end;
    entry_side.dmrs_first   <= bcast.dmrs_first;
    entry_side.dmrs_last    <= bcast.dmrs_last;
    entry_side.rep_start    <= bcast.rep_start;
  end

  // ---- Phase generator
  prd_nco nco (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lane_run     (lane_run),
    .step_load    (track_return.step_load),
    .step_in      (track_return.step),
    .symbol_start (symbol_start),
    .update_due   (update_due),
    .occ_start    (flush),
    .cos_out      (cos_value),
    .sin_out      (sin_value)
  );

  // ---- Derotation, cycles 5 to 7
  prd_derotate #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) derotate (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .lane_run  (lane_run),
    .flush     (flush),
    .valid_in  (entry_valid),
    .re_i      (entry_i),
    .re_q      (entry_q),
    .cos_in    (cos_value),
    .sin_in    (sin_value),
    .scale_k   (entry_scale),
    .side_in   (entry_side),
    .valid_out (rotated_valid),
    .y_i       (rotated_i),
    .y_q       (rotated_q),
    .scaled_i  (scaled_i),
    .scaled_q  (scaled_q),
    .side_out  (rotated_side)
  );

  // ---- Accumulation, cycles 8 to 10
  prd_accum accum (
    .clk          (clk),
    .rst          (rst),
    .flush        (flush),
    .scan_en      (scan_en),
    .lane_run     (lane_run),
    .lane_en      (lane_en),
    .read_valid   (entry_valid && (entry_side.pos == 2'd0) && !entry_side.rep_first),
    .read_ant     (entry_side.ant),
    .read_word    (entry_side.word),
    .valid        (rotated_valid),
    .ant          (rotated_side.ant),
    .pos          (rotated_side.pos),
    .word         (rotated_side.word),
    .rep_first    (rotated_side.rep_first),
    .scale_change (rotated_side.scale_change),
    .scaled_i     (scaled_i),
    .scaled_q     (scaled_q),
    .est_valid    (est_valid),
    .est_h0_i     (est_h0_i),
    .est_h0_q     (est_h0_q),
    .est_h1_i     (est_h1_i),
    .est_h1_q     (est_h1_q),
    .acc_i        (acc_i),
    .acc_q        (acc_q),
    .lane_out     (lane_out)
  );

  // ---- DMRS sums and tracking outputs, cycles 8 to 19
  prd_dmrs_corr dmrs_corr (
    .clk          (clk),
    .rst          (rst),
    .flush        (flush),
    .scan_en      (scan_en),
    .lane_run     (lane_run),
    .valid        (rotated_valid),
    .ant          (rotated_side.ant),
    .dmrs         (rotated_side.dmrs),
    .sym_start    (rotated_side.sym_start),
    .sym_end      (rotated_side.sym_end),
    .dmrs_first   (rotated_side.dmrs_first),
    .dmrs_last    (rotated_side.dmrs_last),
    .rep_start    (rotated_side.rep_start),
    .scale_change (rotated_side.scale_change),
    .y_i          (rotated_i),
    .y_q          (rotated_q),
    .acc_i        (acc_i),
    .acc_q        (acc_q),
    .est_valid    (est_valid),
    .est_h0_i     (est_h0_i),
    .est_h0_q     (est_h0_q),
    .est_h1_i     (est_h1_i),
    .est_h1_q     (est_h1_q),
    .track_out    (track_out)
  );

endmodule
