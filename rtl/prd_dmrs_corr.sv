// ===========================================================================
// prd_dmrs_corr.sv: DMRS sums, channel estimate, phase and metric
// ===========================================================================

module prd_dmrs_corr
  import prd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               flush,
  input  logic               scan_en,
  input  logic               lane_run,
  input  logic               valid,
  input  logic               ant,
  input  logic               dmrs,
  input  logic               sym_start,
  input  logic               sym_end,
  input  logic               dmrs_first,
  input  logic               dmrs_last,
  input  logic               rep_start,
  input  logic               scale_change,
  input  logic signed [12:0] y_i,
  input  logic signed [12:0] y_q,
  input  logic signed [15:0] acc_i,
  input  logic signed [15:0] acc_q,
  output logic               est_valid,
  output logic [11:0]        est_h0_i,
  output logic [11:0]        est_h0_q,
  output logic [11:0]        est_h1_i,
  output logic [11:0]        est_h1_q,
  output lane_track_t        track_out
);

  typedef struct packed {
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic [15:0]        angle;
  } cordic_t;

  localparam logic [15:0] ANGLE [8] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81
  };

  function automatic logic signed [15:0] symmetric_top(input logic signed [23:0] value);
    logic signed [15:0] top;
    top = 16'(value >>> 8);
    if (top == -16'sd32768)
      return -16'sd32767;
    else
      return top;
  endfunction

  logic               run_clk;
  logic               corr_clk;
  logic               product_clk;
  logic               chat_clk;
  logic               est_clk;
  logic               p_clk;
  logic               cordic_clk;
  logic               square_in_clk;
  logic               square_clk;
  logic               metric_sum_clk;
  logic               metric_clk;
  logic [1:0]         h_clk;
  logic [1:0]         c_clk;
  logic [1:0]         d_clk;

  logic               s8_valid;
  logic               s8_ant;
  logic               s8_dmrs;
  logic               s8_sym_start;
  logic               s8_sym_end;
  logic               s8_first;
  logic               s8_last;
  logic               s8_rep_start;
  logic signed [12:0] s8_y_i;
  logic signed [12:0] s8_y_q;
  logic [25:0]        reduced_i [2];
  logic [25:0]        reduced_q [2];
  logic [25:0]        s8_part_i [2];
  logic [25:0]        s8_part_q [2];
  logic               s8_sum;
  logic               s8_rep;
  logic               s8_metric;
  logic               halve_now;
  logic               s9_sum;
  logic               s9_sym_start;
  logic signed [25:0] s9_product_i;
  logic signed [25:0] s9_product_q;
  logic signed [11:0] chat_i [2];
  logic signed [11:0] chat_q [2];
  logic signed [11:0] chat_sel_i;
  logic signed [11:0] chat_sel_q;

  logic signed [22:0] h_i [2];
  logic signed [22:0] h_q [2];
  logic signed [19:0] c_i [2];
  logic signed [19:0] c_q [2];
  logic signed [23:0] d_i [2];
  logic signed [23:0] d_q [2];
  logic signed [33:0] p_i;
  logic signed [33:0] p_q;

  logic               done;
  logic               done_first;
  logic               halved;
  logic               est_shift;
  logic               chat_load;
  logic               chat_shift;
  logic               p_done;
  logic signed [22:0] norm_in [4];
  logic signed [22:0] norm_source [4];
  logic [3:0]         norm_shift;
  logic [3:0]         norm_shift_held;
  logic [11:0]        norm_out [4];
  logic [4:0]         p_shift;
  logic               phase_norm;
  logic signed [15:0] phat_i;
  logic signed [15:0] phat_q;

  logic [6:0]         cordic_use;
  cordic_t            start_state;
  cordic_t            state;
  cordic_t            next_state;
  logic               rotate_up;
  logic               x_up;
  logic               angle_up;
  logic signed [17:0] shifted_x;
  logic signed [17:0] shifted_y;
  logic signed [17:0] next_shifted_x;
  logic signed [17:0] next_shifted_y;
  logic [15:0]        step_angle;
  logic [15:0]        last_plus;
  logic [15:0]        last_minus;

  logic [9:0]         square_turn;
  logic signed [23:0] square_sum;
  logic [15:0]        square_value;
  logic [14:0]        square_base;
  logic [31:0]        square_row [16];
  logic [31:0]        square_sum_row;
  logic [31:0]        square_carry_row;
  logic [31:0]        square_s;
  logic [31:0]        square_c;
  logic [31:0]        metric_s;
  logic [31:0]        metric_c;
  logic [31:0]        merge_s;
  logic [31:0]        merge_c;
  logic [31:0]        next_s;
  logic [31:0]        next_c;
  logic [16:0]        metric_low;
  logic [31:0]        metric;
  logic               dtheta_valid;
  logic               metric_valid;

  // ---- Lane run gate
  prd_clock_gate run_gate (
    .clk       (clk),
    .enable    (lane_run),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  // ---- Stage 8 controls
  always_ff @(posedge run_clk) begin
    if (rst || flush)
      s8_valid <= 1'b0;
    else
      s8_valid <= valid;
  end

  always_ff @(posedge run_clk) begin
    s8_ant       <= ant;
    s8_dmrs      <= dmrs;
    s8_sym_start <= sym_start;
    s8_sym_end   <= sym_end;
    s8_first     <= dmrs_first;
    s8_last      <= dmrs_last;
    s8_rep_start <= rep_start;
  end

  assign s8_sum    = s8_valid && s8_dmrs;
  assign s8_rep    = s8_valid && s8_rep_start;
  assign s8_metric = s8_sum && s8_sym_end && s8_last;

  // The estimate is halved as the repetition's first RE enters stage 8,
  // one cycle ahead of its accumulation, so that the two-cycle normalizer
  // still meets that RE's pair in the lane output register.
  assign halve_now = valid && rep_start && scale_change;

  // ---- Phase product, cycles 8 and 9
  // The partial products of both terms are reduced to two rows in cycle 8
  // and added in cycle 9.
  assign chat_sel_i = chat_i[ant];
  assign chat_sel_q = chat_q[ant];

  assign {reduced_i[1], reduced_i[0]} = product_reduce(product_rows(y_i, chat_sel_i, 1'b0),
                                                       product_rows(y_q, chat_sel_q, 1'b0), 26'd2);
  assign {reduced_q[1], reduced_q[0]} = product_reduce(product_rows(y_q, chat_sel_i, 1'b0),
                                                       product_rows(y_i, chat_sel_q, 1'b1), 26'd12);

  prd_clock_gate corr_gate (
    .clk       (clk),
    .enable    (lane_run && valid && dmrs),
    .scan_en   (scan_en),
    .gated_clk (corr_clk)
  );

  always_ff @(posedge corr_clk) begin
    s8_y_i    <= y_i;
    s8_y_q    <= y_q;
    s8_part_i <= reduced_i;
    s8_part_q <= reduced_q;
  end

  always_ff @(posedge run_clk) begin
    if (rst || flush)
      s9_sum <= 1'b0;
    else
      s9_sum <= s8_sum;
  end

  always_ff @(posedge run_clk) begin
    s9_sym_start <= s8_sym_start;
  end

  prd_clock_gate product_gate (
    .clk       (clk),
    .enable    (lane_run && s8_sum),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    s9_product_i <= s8_part_i[0] + s8_part_i[1];
    s9_product_q <= s8_part_q[0] + s8_part_q[1];
  end

  // ---- Symbol and repetition sums, cycle 9
  // The first RE of a DMRS symbol is an antenna 0 RE, and it also clears the
  // antenna 1 sums. The restart is selected after the adder to keep the
  // wide select off the carry path.
  for (genvar a = 0; a < 2; a++) begin : antenna_sum
    logic signed [22:0] h_i_reg;
    logic signed [22:0] h_q_reg;
    logic signed [19:0] c_i_reg;
    logic signed [19:0] c_q_reg;
    logic signed [23:0] d_i_reg;
    logic signed [23:0] d_q_reg;

    assign h_i[a] = h_i_reg;
    assign h_q[a] = h_q_reg;
    assign c_i[a] = c_i_reg;
    assign c_q[a] = c_q_reg;
    assign d_i[a] = d_i_reg;
    assign d_q[a] = d_q_reg;

    prd_clock_gate h_gate (
      .clk       (clk),
      .enable    (lane_run && ((s8_sum && (s8_sym_start || (s8_ant == 1'(a)))) || halve_now)),
      .scan_en   (scan_en),
      .gated_clk (h_clk[a])
    );

    prd_clock_gate c_gate (
      .clk       (clk),
      .enable    (lane_run && s8_sum && (s8_sym_start || (s8_ant == 1'(a)))),
      .scan_en   (scan_en),
      .gated_clk (c_clk[a])
    );

    prd_clock_gate d_gate (
      .clk       (clk),
      .enable    (lane_run && ((s8_sum && (s8_ant == 1'(a))) || s8_rep)),
      .scan_en   (scan_en),
      .gated_clk (d_clk[a])
    );

    // No DMRS RE is in stage 8 while a repetition start is in stage 7.
    always_ff @(posedge h_clk[a]) begin
      if (halve_now) begin
        h_i_reg <= (h_i_reg >>> 1) + $signed(23'(h_i_reg[0]));
        h_q_reg <= (h_q_reg >>> 1) + $signed(23'(h_q_reg[0]));
      end else if (s8_ant == 1'(a)) begin
        h_i_reg <= (a == 0 && s8_sym_start) ? 23'(acc_i) : h_i_reg + 23'(acc_i);
        h_q_reg <= (a == 0 && s8_sym_start) ? 23'(acc_q) : h_q_reg + 23'(acc_q);
      end else begin
        h_i_reg <= 23'sd0;
        h_q_reg <= 23'sd0;
      end
    end

    always_ff @(posedge c_clk[a]) begin
      if (s8_ant == 1'(a)) begin
        c_i_reg <= (a == 0 && s8_sym_start) ? 20'(s8_y_i) : c_i_reg + 20'(s8_y_i);
        c_q_reg <= (a == 0 && s8_sym_start) ? 20'(s8_y_q) : c_q_reg + 20'(s8_y_q);
      end else begin
        c_i_reg <= 20'sd0;
        c_q_reg <= 20'sd0;
      end
    end

    // D is the sum of every DMRS acc of the repetition, which equals the
    // sum of H over its DMRS symbols.
    always_ff @(posedge d_clk[a]) begin
      if (s8_rep) begin
        d_i_reg <= 24'sd0;
        d_q_reg <= 24'sd0;
      end else begin
        d_i_reg <= d_i_reg + 24'(acc_i);
        d_q_reg <= d_q_reg + 24'(acc_q);
      end
    end
  end

  // ---- Phase product sum, cycle 10
  prd_clock_gate p_gate (
    .clk       (clk),
    .enable    (lane_run && s9_sum),
    .scan_en   (scan_en),
    .gated_clk (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_i <= s9_sym_start ? 34'(s9_product_i) : p_i + 34'(s9_product_i);
    p_q <= s9_sym_start ? 34'(s9_product_q) : p_q + 34'(s9_product_q);
  end

  // ---- Sequence
  always_ff @(posedge run_clk) begin
    if (rst || flush) begin
      done       <= 1'b0;
      halved     <= 1'b0;
      est_shift  <= 1'b0;
      chat_load  <= 1'b0;
      chat_shift <= 1'b0;
      p_done     <= 1'b0;
      phase_norm <= 1'b0;
    end else begin
      done       <= s8_sum && s8_sym_end;
      halved     <= halve_now;
      est_shift  <= done || halved;
      chat_load  <= done;
      chat_shift <= chat_load;
      p_done     <= done && !done_first;
      phase_norm <= p_done;
    end
  end

  always_ff @(posedge run_clk) begin
    done_first <= s8_first;
  end

  // ---- Shared block normalizer
  // The exponent is found in one cycle and applied in the next. H passes
  // after a DMRS symbol or a halving, and C one cycle behind it.
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      norm_in[2*a]       = chat_load ? 23'(c_i[a]) : h_i[a];
      norm_in[2*a+1]     = chat_load ? 23'(c_q[a]) : h_q[a];
      norm_source[2*a]   = chat_shift ? 23'(c_i[a]) : h_i[a];
      norm_source[2*a+1] = chat_shift ? 23'(c_q[a]) : h_q[a];
    end
  end

  always_comb begin
    norm_shift = 4'd11;
    for (int e = 10; e >= 0; e--) begin
      logic fits;
      fits = 1'b1;
      for (int n = 0; n < 4; n++) begin
        if (((norm_in[n] >>> (11 + e)) != -1) && ((norm_in[n] >>> (11 + e)) != 0))
          fits = 1'b0;
      end
      if (fits)
        norm_shift = 4'(e);
    end
  end

  always_ff @(posedge run_clk) begin
    norm_shift_held <= norm_shift;
  end

  for (genvar n = 0; n < 4; n++) begin : normalize
    assign norm_out[n] = 12'(norm_source[n] >>> norm_shift_held);
  end

  prd_clock_gate est_gate (
    .clk       (clk),
    .enable    (lane_run && est_shift),
    .scan_en   (scan_en),
    .gated_clk (est_clk)
  );

  always_ff @(posedge est_clk) begin
    est_h0_i <= norm_out[0];
    est_h0_q <= norm_out[1];
    est_h1_i <= norm_out[2];
    est_h1_q <= norm_out[3];
  end

  always_ff @(posedge run_clk) begin
    if (rst || flush)
      est_valid <= 1'b0;
    else if (chat_load)
      est_valid <= 1'b1;
  end

  prd_clock_gate chat_gate (
    .clk       (clk),
    .enable    (lane_run && (chat_shift || flush)),
    .scan_en   (scan_en),
    .gated_clk (chat_clk)
  );

  always_ff @(posedge chat_clk) begin
    for (int a = 0; a < 2; a++) begin
      if (flush) begin
        chat_i[a] <= 12'sd0;
        chat_q[a] <= 12'sd0;
      end else begin
        chat_i[a] <= $signed(norm_out[2*a]);
        chat_q[a] <= $signed(norm_out[2*a+1]);
      end
    end
  end

  // ---- Phase normalizer, cycle 10
  // P holds still until the next DMRS symbol.
  always_comb begin
    p_shift = 5'd18;
    for (int e = 17; e >= 0; e--) begin
      if ((((p_i >>> (15 + e)) == 0) || ((p_i >>> (15 + e)) == -1)) &&
          (((p_q >>> (15 + e)) == 0) || ((p_q >>> (15 + e)) == -1)))
        p_shift = 5'(e);
    end
  end

  always_ff @(posedge run_clk) begin
    phat_i <= 16'(p_i >>> p_shift);
    phat_q <= 16'(p_q >>> p_shift);
  end

  assign start_state.x     = phat_i[15] ? -18'(phat_i) : 18'(phat_i);
  assign start_state.y     = phat_i[15] ? -18'(phat_q) : 18'(phat_q);
  assign start_state.angle = phat_i[15] ? 16'd32768 : 16'd0;

  // ---- CORDIC, one iteration a cycle in cycles 12 to 18
  // Iteration 7 changes only the angle, so it shares the last cycle with
  // iteration 6 and takes its direction from the new Y. X and Y are kept
  // with their shifted copies for the next iteration, which moves the shift
  // select behind the adders. The sign of Y is also held in two copies of
  // the direction, to split its fanout.
  always_ff @(posedge run_clk) begin
    if (rst || flush)
      cordic_use <= 7'd0;
    else
      cordic_use <= {cordic_use[5:0], phase_norm};
  end

  always_comb begin
    step_angle = '0;
    for (int i = 0; i < 7; i++) begin
      if (cordic_use[i])
        step_angle = step_angle | ANGLE[i];
    end
  end

  assign rotate_up  = !state.y[17];
  assign last_plus  = state.angle + (angle_up ? ANGLE[6] + ANGLE[7] : ANGLE[7] - ANGLE[6]);
  assign last_minus = state.angle - (angle_up ? ANGLE[7] - ANGLE[6] : ANGLE[6] + ANGLE[7]);

  always_comb begin
    next_state.x     = x_up ? state.x + shifted_y : state.x - shifted_y;
    next_state.y     = rotate_up ? state.y - shifted_x : state.y + shifted_x;
    next_state.angle = angle_up ? state.angle + step_angle : state.angle - step_angle;
    if (cordic_use[6])
      next_state.angle = ({16{next_state.y[17]}} & last_minus) | ({16{!next_state.y[17]}} & last_plus);
  end

  prd_clock_gate cordic_gate (
    .clk       (clk),
    .enable    (lane_run && (phase_norm || (cordic_use != 7'd0))),
    .scan_en   (scan_en),
    .gated_clk (cordic_clk)
  );

  always_comb begin
    next_shifted_x = '0;
    next_shifted_y = '0;
    for (int i = 0; i < 6; i++) begin
      if (cordic_use[i]) begin
        next_shifted_x = next_shifted_x | ($signed(next_state.x) >>> (i + 1));
        next_shifted_y = next_shifted_y | ($signed(next_state.y) >>> (i + 1));
      end
    end
  end

  always_ff @(posedge cordic_clk) begin
    if (phase_norm) begin
      state     <= start_state;
      shifted_x <= start_state.x;
      shifted_y <= start_state.y;
      x_up      <= !start_state.y[17];
    end else begin
      state     <= next_state;
      shifted_x <= next_shifted_x;
      shifted_y <= next_shifted_y;
      x_up      <= !next_state.y[17];
    end
  end

  // The clear keeps this copy apart from the first one in synthesis.
  always_ff @(posedge cordic_clk) begin
    if (rst || flush)
      angle_up <= 1'b0;
    else if (phase_norm)
      angle_up <= !start_state.y[17];
    else
      angle_up <= !next_state.y[17];
  end

  // ---- Metric
  // D of antenna 0 is complete one cycle before D of antenna 1, so the four
  // inputs are selected while the last DMRS RE is in stage 8. Each square is
  // folded on the magnitude and left in carry-save form, and the sum stays
  // in carry-save form until its halves are added in cycles 15 and 16.
  // For a negative input the ones' complement is squared and 2u + 1 added.
  always_ff @(posedge run_clk) begin
    if (rst || flush)
      square_turn <= 10'd0;
    else
      square_turn <= {square_turn[8:0], s8_metric};
  end

  always_comb begin
    if (square_turn[0])
      square_sum = d_q[0];
    else if (square_turn[1])
      square_sum = d_i[1];
    else if (square_turn[2])
      square_sum = d_q[1];
    else
      square_sum = d_i[0];
  end

  prd_clock_gate square_in_gate (
    .clk       (clk),
    .enable    (lane_run && (s8_metric || (square_turn[2:0] != 3'd0))),
    .scan_en   (scan_en),
    .gated_clk (square_in_clk)
  );

  always_ff @(posedge square_in_clk) begin
    square_value <= symmetric_top(square_sum);
  end

  assign square_base = square_value[15] ? ~square_value[14:0] : square_value[14:0];

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      square_row[i] = square_base[i] ? ((32'(square_base >> (i + 1)) << (2 * i + 2)) | (32'd1 << (2 * i))) : 32'd0;
    end
    square_row[15] = square_value[15] ? {16'd0, square_base, 1'b1} : 32'd0;
  end

  always_comb begin
    csa_rows_t rows;
    rows = '{default: '0};
    for (int i = 0; i < 16; i++) begin
      rows[i] = square_row[i];
    end
    {square_carry_row, square_sum_row} = csa_reduce(rows, 16);
  end

  prd_clock_gate square_gate (
    .clk       (clk),
    .enable    (lane_run && (square_turn[3:0] != 4'd0)),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_s <= square_sum_row;
    square_c <= square_carry_row;
  end

  // Two carry-save layers take the next square
  always_comb begin
    logic [31:0] old_s;
    logic [31:0] old_c;
    old_s   = square_turn[1] ? 32'd0 : metric_s;
    old_c   = square_turn[1] ? 32'd0 : metric_c;
    merge_s = old_s ^ old_c ^ square_s;
    merge_c = ((old_s & old_c) | (old_s & square_s) | (old_c & square_s)) << 1;
    next_s  = merge_s ^ merge_c ^ square_c;
    next_c  = ((merge_s & merge_c) | (merge_s & square_c) | (merge_c & square_c)) << 1;
  end

  prd_clock_gate metric_sum_gate (
    .clk       (clk),
    .enable    (lane_run && (square_turn[4:1] != 4'd0)),
    .scan_en   (scan_en),
    .gated_clk (metric_sum_clk)
  );

  always_ff @(posedge metric_sum_clk) begin
    metric_s <= next_s;
    metric_c <= next_c;
  end

  prd_clock_gate metric_gate (
    .clk       (clk),
    .enable    (lane_run && (square_turn[5] || square_turn[6])),
    .scan_en   (scan_en),
    .gated_clk (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    if (square_turn[5])
      metric_low <= {1'b0, metric_s[15:0]} + {1'b0, metric_c[15:0]};
    else
      metric <= {metric_s[31:16] + metric_c[31:16] + 16'(metric_low[16]), metric_low[15:0]};
  end

  // ---- Tracking register, cycle 19
  // The angle of the last CORDIC use and the metric hold still here until
  // the next DMRS symbol, so only the valid bits are registered.
  always_ff @(posedge run_clk) begin
    if (rst || flush) begin
      dtheta_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      dtheta_valid <= cordic_use[6];
      metric_valid <= square_turn[9];
    end
  end

  assign track_out.dtheta_valid = dtheta_valid;
  assign track_out.dtheta       = state.angle;
  assign track_out.metric_valid = metric_valid;
  assign track_out.metric       = metric;

endmodule
