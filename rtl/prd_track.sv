// ===========================================================================
// prd_track.sv: lane steps, retirement and leader
// ===========================================================================

module prd_track
  import prd_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  bcast_t      bcast,
  // verilator lint_on UNUSEDSIGNAL
  input  lane_track_t lane_in [LANES],
  output track_lane_t track_out [LANES],
  input  logic [15:0] half_spacing,
  input  logic [3:0]  loop_shift,
  input  logic [4:0]  retire_shift,
  input  logic        retire_en,
  output logic [2:0]  next_leader,
  output logic [2:0]  leader,
  output logic [7:0]  lane_en,
  output logic [23:0] rank
);

  localparam logic [2:0]  FIRST_LEADER  = 3'(LANES / 2);
  localparam logic [7:0]  ALL_LANES     = 8'((1 << LANES) - 1);
  localparam logic [23:0] NATURAL_ORDER = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
  localparam int          PAIRS         = LANES * (LANES - 1) / 2;

  logic             occ_start;
  logic             rep_start;
  logic [LANES-1:0] gather_dtheta_valid;
  logic [LANES-1:0] gather_metric_valid;
  logic [31:0]      gather_metric [LANES];
  logic [PAIRS-1:0] not_less;
  logic [PAIRS-1:0] not_less_held;
  logic [LANES-1:0] winner;
  logic [31:0]      winner_metric;
  logic [31:0]      metric_max;
  logic             filter_clk;
  logic             max_clk;
  logic [LANES-1:0] update;
  logic             ranking;
  logic             ranking_done;
  logic [31:0]      threshold;
  logic [LANES-1:0] retire_next;
  logic [27:0]      above;
  logic             order_valid;
  logic [23:0]      order;

  // Bit of a pair-ordered vector for lanes i < j out of count.
  function automatic int pair_index(int i, int j, int count);
    return i * (2 * count - i - 1) / 2 + j - i - 1;
  endfunction

  // ===========================================================================
  // Occasion and repetition markers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      occ_start <= 1'b0;
      rep_start <= 1'b0;
    end else begin
      occ_start <= bcast.valid & bcast.occ_start;
      rep_start <= bcast.valid & bcast.rep_start;
    end
  end

  // ===========================================================================
  // Gather register, cycle 20
  // ===========================================================================

  // The data banks load through clock gates enabled straight from the lanes'
  // valid bits, so nothing but wire lies on the crossing, and each bank
  // holds its value until that lane's next result.
  always_ff @(posedge clk) begin
    if (rst) begin
      gather_dtheta_valid <= '0;
      gather_metric_valid <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        gather_dtheta_valid[k] <= lane_in[k].dtheta_valid;
        gather_metric_valid[k] <= lane_in[k].metric_valid;
      end
    end
  end

  // ===========================================================================
  // Loop filter and retirement, cycles 21 and 22
  // ===========================================================================

  prd_clock_gate filter_gate (
    .clk       (clk),
    .enable    (|gather_dtheta_valid),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  prd_clock_gate max_gate (
    .clk       (clk),
    .enable    (|gather_metric_valid),
    .scan_en   (scan_en),
    .gated_clk (max_clk)
  );

  // ---- Local setup copies
  // The shadow setup lives in the input stage at the west end and changes
  // only at an occasion start, far ahead of any filter or ranking. A local
  // copy keeps that long wire out of the loop's cycles.
  logic [3:0] loop_shift_local;
  logic [4:0] retire_shift_local;
  logic       retire_en_local;

  always_ff @(posedge clk) begin
    loop_shift_local   <= loop_shift;
    retire_shift_local <= retire_shift;
    retire_en_local    <= retire_en;
  end

  for (genvar k = 0; k < LANES; k++) begin : lane
    localparam int          OFFSET    = 2 * k - (LANES - 1);
    localparam logic [15:0] MAGNITUDE = 16'((OFFSET < 0) ? -OFFSET : OFFSET);

    logic        dtheta_clk;
    logic        metric_clk;
    logic        step_clk;
    logic        step_load;
    logic        retire;
    logic [15:0] step;
    logic [15:0] dtheta;
    logic [31:0] metric;
    logic [15:0] increment;
    logic [15:0] start_magnitude;
    logic [15:0] start_step;

    // ---- Gather banks
    prd_clock_gate dtheta_gate (
      .clk       (clk),
      .enable    (lane_in[k].dtheta_valid),
      .scan_en   (scan_en),
      .gated_clk (dtheta_clk)
    );

    prd_clock_gate metric_gate (
      .clk       (clk),
      .enable    (lane_in[k].metric_valid),
      .scan_en   (scan_en),
      .gated_clk (metric_clk)
    );

    always_ff @(posedge dtheta_clk) begin
      dtheta <= lane_in[k].dtheta;
    end

    always_ff @(posedge metric_clk) begin
      metric <= lane_in[k].metric;
    end

    assign gather_metric[k] = metric;

    // ---- Loop filter
    // The shifted phase is registered and added in the step register, so
    // that the shift and the add do not share a cycle.
    always_ff @(posedge filter_clk) begin
      increment <= 16'($signed(dtheta) >>> loop_shift_local);
    end

    // ---- Start step
    assign start_magnitude = MAGNITUDE * half_spacing;

    if (OFFSET < 0) begin : negative
      assign start_step = -start_magnitude;
    end else begin : positive
      assign start_step = start_magnitude;
    end

    // ---- Retirement
    assign retire_next[k] = ranking & retire_en_local & lane_en[k] & (leader != 3'(k)) & (metric < threshold);

    // ---- Step register and flags, cycle 22
    prd_clock_gate step_gate (
      .clk       (clk),
      .enable    (occ_start | update[k]),
      .scan_en   (scan_en),
      .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk) begin
      step <= occ_start ? start_step : step + increment;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        step_load <= 1'b0;
        retire    <= 1'b0;
      end else begin
        step_load <= occ_start | update[k];
        retire    <= retire_next[k];
      end
    end

    assign track_out[k].step_load = step_load;
    assign track_out[k].step      = step;
    assign track_out[k].retire    = retire;
  end

  // ---- Largest enabled metric
  // All pairs are compared at once because a tree of compare and select
  // levels does not fit the cycle. Ties go to the lower lane.
  for (genvar i = 0; i < LANES; i++) begin : compare_row
    for (genvar j = i + 1; j < LANES; j++) begin : compare_column
      assign not_less[pair_index(i, j, LANES)] = gather_metric[i] >= gather_metric[j];
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : argmax
    logic [LANES-1:0] beats;

    for (genvar i = 0; i < LANES; i++) begin : rival
      if (i < j) begin : lower_lane
        assign beats[i] = ~lane_en[i] | ~not_less[pair_index(i, j, LANES)];
      end else if (i > j) begin : higher_lane
        assign beats[i] = ~lane_en[i] | not_less[pair_index(j, i, LANES)];
      end else begin : same_lane
        assign beats[i] = lane_en[j];
      end
    end

    assign winner[j] = &beats;
  end

  always_comb begin
    winner_metric = '0;
    for (int k = 0; k < LANES; k++) begin
      winner_metric = winner_metric | (gather_metric[k] & {32{winner[k]}});
    end
  end

  always_ff @(posedge max_clk) begin
    metric_max    <= winner_metric;
    not_less_held <= not_less;
  end

  assign threshold = metric_max >> retire_shift_local;

  always_ff @(posedge clk) begin
    if (rst) begin
      update  <= '0;
      ranking <= 1'b0;
    end else begin
      update  <= gather_dtheta_valid & lane_en[LANES-1:0];
      ranking <= |(gather_metric_valid & lane_en[LANES-1:0]);
    end
  end

  // ===========================================================================
  // Lane enables and leader
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_en      <= '0;
      ranking_done <= 1'b0;
    end else begin
      ranking_done <= ranking;
      if (occ_start) begin
        lane_en <= ALL_LANES;
      end else begin
        lane_en <= lane_en & ~8'(retire_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      leader <= '0;
    end else if (occ_start) begin
      leader <= FIRST_LEADER;
    end else if (rep_start) begin
      leader <= next_leader;
    end
  end

  // ===========================================================================
  // Ranking
  // ===========================================================================

  // The sort key of lane k is {en, en ? M : 0, 7 - k} with the enables after
  // this ranking's retirements. Bit pair_index(a, b, 8) of above is set when
  // key a is above key b. Equal metrics leave the lower lane above.
  for (genvar a = 0; a < 8; a++) begin : key_row
    for (genvar b = a + 1; b < 8; b++) begin : key_column
      if (b < LANES) begin : used
        assign above[pair_index(a, b, 8)] = (lane_en[a] & not_less_held[pair_index(a, b, LANES)]) | ~lane_en[b];
      end else begin : unused
        assign above[pair_index(a, b, 8)] = 1'b1;
      end
    end
  end

  prd_rank sort (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (ranking_done),
    .above       (above),
    .order_valid (order_valid),
    .order       (order)
  );

  // At an occasion start every metric counts as zero, which the sort would
  // put in lane order, while the leader restarts at LANES / 2.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_leader <= '0;
      rank        <= '0;
    end else if (occ_start) begin
      next_leader <= FIRST_LEADER;
      rank        <= NATURAL_ORDER;
    end else if (order_valid) begin
      next_leader <= order[2:0];
      rank        <= order;
    end
  end

endmodule
