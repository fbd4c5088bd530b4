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

  function automatic cordic_t rotate(input cordic_t state, input int step);
    cordic_t next;
    logic signed [17:0] shifted_x;
    logic signed [17:0] shifted_y;
    shifted_x = $signed(state.x) >>> step;
    shifted_y = $signed(state.y) >>> step;
    if (!state.y[17]) begin
      next.x     = state.x + shifted_y;
      next.y     = state.y - shifted_x;
      next.angle = state.angle + ANGLE[step];
    end else begin
      next.x     = state.x - shifted_y;
      next.y     = state.y + shifted_x;
      next.angle = state.angle - ANGLE[step];
    end
    return next;
  endfunction

  // One rotation of the shared stage, with the shift chosen per pair
  function automatic cordic_t rotate_pair(input cordic_t state, input logic [1:0] pair, input logic odd);
    cordic_t result;
    result = '0;
    case ({pair, odd})
      3'd0: result = rotate(state, 0);
      3'd1: result = rotate(state, 1);
      3'd2: result = rotate(state, 2);
      3'd3: result = rotate(state, 3);
      3'd4: result = rotate(state, 4);
      3'd5: result = rotate(state, 5);
      3'd6: result = rotate(state, 6);
      default: result = rotate(state, 7);
    endcase
    return result;
  endfunction

  function automatic logic signed [15:0] symmetric_top(input logic signed [23:0] value);
    logic signed [15:0] top;
    top = 16'(value >>> 8);
    if (top == -16'sd32768)
      return -16'sd32767;
    else
      return top;
  endfunction

  logic               corr_clk;
  logic               chat_clk;
  logic               est_clk;
  logic               p_clk;
  logic               cordic_clk;
  logic               square_clk;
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
  logic               s8_scale_change;
  logic signed [12:0] s8_y_i;
  logic signed [12:0] s8_y_q;
  logic signed [25:0] s8_product_i;
  logic signed [25:0] s8_product_q;
  logic signed [11:0] chat_i [2];
  logic signed [11:0] chat_q [2];
  logic signed [11:0] chat_sel_i;
  logic signed [11:0] chat_sel_q;
  logic               s8_sum;
  logic               s8_rep;
  logic               s8_halve;
  logic               s8_metric;

  logic signed [22:0] h_i [2];
  logic signed [22:0] h_q [2];
  logic signed [19:0] c_i [2];
  logic signed [19:0] c_q [2];
  logic signed [23:0] d_i [2];
  logic signed [23:0] d_q [2];
  logic signed [22:0] h_next_i;
  logic signed [22:0] h_next_q;
  logic signed [19:0] c_next_i;
  logic signed [19:0] c_next_q;
  logic signed [23:0] d_next_i;
  logic signed [23:0] d_next_q;
  logic signed [33:0] p_i;
  logic signed [33:0] p_q;

  logic               done;
  logic               done_first;
  logic               halved;
  logic               chat_load;
  logic signed [22:0] norm_in [4];
  logic [3:0]         norm_shift;
  logic [11:0]        norm_out [4];
  logic [4:0]         p_shift;
  logic [4:0]         p_shift_held;
  logic               phase_norm;
  logic signed [15:0] phat_i;
  logic signed [15:0] phat_q;

  logic [3:0]         cordic_use;
  logic [1:0]         cordic_pair;
  cordic_t            start_state;
  cordic_t            state;
  cordic_t            after_even;
  cordic_t            after_odd;
  logic [5:0]         square_turn;
  logic signed [23:0] square_sum;
  logic signed [15:0] square_in;
  logic [14:0]        square_base;
  logic [31:0]        square_row [16];
  logic [31:0]        square_sum_row;
  logic [31:0]        square_carry_row;
  logic [31:0]        square_s;
  logic [31:0]        square_c;
  logic [31:0]        metric;
  logic               dtheta_valid;
  logic               metric_valid;

  // ---- Stage 8 controls
  always_ff @(posedge clk) begin
    if (rst || flush)
      s8_valid <= 1'b0;
    else
      s8_valid <= valid;
  end

  always_ff @(posedge clk) begin
    s8_ant          <= ant;
    s8_dmrs         <= dmrs;
    s8_sym_start    <= sym_start;
    s8_sym_end      <= sym_end;
    s8_first        <= dmrs_first;
    s8_last         <= dmrs_last;
    s8_rep_start    <= rep_start;
    s8_scale_change <= scale_change;
  end

  assign s8_sum    = s8_valid && s8_dmrs;
  assign s8_rep    = s8_valid && s8_rep_start;
  assign s8_halve  = s8_rep && s8_scale_change;
  assign s8_metric = s8_sum && s8_sym_end && s8_last;

  // ---- Phase product, one RE per cycle
  assign chat_sel_i = chat_i[ant];
  assign chat_sel_q = chat_q[ant];

  prd_clock_gate corr_gate (
    .clk       (clk),
    .enable    (valid && dmrs),
    .scan_en   (scan_en),
    .gated_clk (corr_clk)
  );

  always_ff @(posedge corr_clk) begin
    s8_y_i       <= y_i;
    s8_y_q       <= y_q;
    s8_product_i <= 26'(y_i * chat_sel_i) + 26'(y_q * chat_sel_q);
    s8_product_q <= 26'(y_q * chat_sel_i) - 26'(y_i * chat_sel_q);
  end

  // ---- Symbol and repetition sums
  // One adder per component serves both antennas. The first RE of a DMRS
  // symbol is an antenna 0 RE, and it also clears the antenna 1 sums.
  assign h_next_i = (s8_sym_start ? 23'sd0 : h_i[s8_ant]) + 23'(acc_i);
  assign h_next_q = (s8_sym_start ? 23'sd0 : h_q[s8_ant]) + 23'(acc_q);
  assign c_next_i = (s8_sym_start ? 20'sd0 : c_i[s8_ant]) + 20'(s8_y_i);
  assign c_next_q = (s8_sym_start ? 20'sd0 : c_q[s8_ant]) + 20'(s8_y_q);
  assign d_next_i = d_i[s8_ant] + 24'(acc_i);
  assign d_next_q = d_q[s8_ant] + 24'(acc_q);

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
      .enable    ((s8_sum && (s8_sym_start || (s8_ant == 1'(a)))) || s8_halve),
      .scan_en   (scan_en),
      .gated_clk (h_clk[a])
    );

    prd_clock_gate c_gate (
      .clk       (clk),
      .enable    (s8_sum && (s8_sym_start || (s8_ant == 1'(a)))),
      .scan_en   (scan_en),
      .gated_clk (c_clk[a])
    );

    prd_clock_gate d_gate (
      .clk       (clk),
      .enable    ((s8_sum && (s8_ant == 1'(a))) || s8_rep),
      .scan_en   (scan_en),
      .gated_clk (d_clk[a])
    );

    // The estimate is halved in place. No DMRS RE meets a repetition start.
    always_ff @(posedge h_clk[a]) begin
      if (s8_halve) begin
        h_i_reg <= (h_i_reg >>> 1) + $signed(23'(h_i_reg[0]));
        h_q_reg <= (h_q_reg >>> 1) + $signed(23'(h_q_reg[0]));
      end else if (s8_ant == 1'(a)) begin
        h_i_reg <= h_next_i;
        h_q_reg <= h_next_q;
      end else begin
        h_i_reg <= 23'sd0;
        h_q_reg <= 23'sd0;
      end
    end

    always_ff @(posedge c_clk[a]) begin
      if (s8_ant == 1'(a)) begin
        c_i_reg <= c_next_i;
        c_q_reg <= c_next_q;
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
        d_i_reg <= d_next_i;
        d_q_reg <= d_next_q;
      end
    end
  end

  prd_clock_gate p_gate (
    .clk       (clk),
    .enable    (s8_sum),
    .scan_en   (scan_en),
    .gated_clk (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_i <= (s8_sym_start ? 34'sd0 : p_i) + 34'(s8_product_i);
    p_q <= (s8_sym_start ? 34'sd0 : p_q) + 34'(s8_product_q);
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      done      <= 1'b0;
      halved    <= 1'b0;
      chat_load <= 1'b0;
    end else begin
      done      <= s8_sum && s8_sym_end;
      halved    <= s8_halve;
      chat_load <= done;
    end
  end

  always_ff @(posedge clk) begin
    done_first <= s8_first;
  end

  // ---- Shared block normalizer
  // The estimate is formed from H after a DMRS symbol or a halving, and the
  // previous sums from C one cycle later, so one normalizer serves both.
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      norm_in[2*a]   = chat_load ? 23'(c_i[a]) : h_i[a];
      norm_in[2*a+1] = chat_load ? 23'(c_q[a]) : h_q[a];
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

  for (genvar n = 0; n < 4; n++) begin : normalize
    assign norm_out[n] = 12'(norm_in[n] >>> norm_shift);
  end

  prd_clock_gate est_gate (
    .clk       (clk),
    .enable    (done || halved),
    .scan_en   (scan_en),
    .gated_clk (est_clk)
  );

  always_ff @(posedge est_clk) begin
    est_h0_i <= norm_out[0];
    est_h0_q <= norm_out[1];
    est_h1_i <= norm_out[2];
    est_h1_q <= norm_out[3];
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      est_valid <= 1'b0;
    else if (done)
      est_valid <= 1'b1;
  end

  prd_clock_gate chat_gate (
    .clk       (clk),
    .enable    (chat_load || flush),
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

  // ---- Phase normalizer, cycles 9 and 10
  // The exponent is found in cycle 9 and applied in cycle 10. P holds still
  // until the next DMRS symbol.
  always_comb begin
    p_shift = 5'd18;
    for (int e = 17; e >= 0; e--) begin
      if ((((p_i >>> (15 + e)) == 0) || ((p_i >>> (15 + e)) == -1)) &&
          (((p_q >>> (15 + e)) == 0) || ((p_q >>> (15 + e)) == -1)))
        p_shift = 5'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      phase_norm <= 1'b0;
    else
      phase_norm <= done && !done_first;
  end

  always_ff @(posedge clk) begin
    p_shift_held <= p_shift;
  end

  assign phat_i = 16'(p_i >>> p_shift_held);
  assign phat_q = 16'(p_q >>> p_shift_held);

  assign start_state.x     = phat_i[15] ? -18'(phat_i) : 18'(phat_i);
  assign start_state.y     = phat_i[15] ? -18'(phat_q) : 18'(phat_q);
  assign start_state.angle = phat_i[15] ? 16'd32768 : 16'd0;

  // ---- CORDIC, two iterations a cycle in cycles 11 to 14
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      cordic_use  <= 4'd0;
      cordic_pair <= 2'd0;
    end else begin
      cordic_use  <= {cordic_use[2:0], phase_norm};
      cordic_pair <= phase_norm ? 2'd0 : cordic_pair + 2'd1;
    end
  end

  assign after_even = rotate_pair(state, cordic_pair, 1'b0);
  assign after_odd  = rotate_pair(after_even, cordic_pair, 1'b1);

  prd_clock_gate cordic_gate (
    .clk       (clk),
    .enable    (phase_norm || (cordic_use != 4'd0)),
    .scan_en   (scan_en),
    .gated_clk (cordic_clk)
  );

  always_ff @(posedge cordic_clk) begin
    if (phase_norm)
      state <= start_state;
    else
      state <= after_odd;
  end

  // ---- Metric, one square per cycle
  // D of antenna 0 is complete one cycle before D of antenna 1, so the four
  // squares start while the last DMRS RE is in stage 8. Each square is
  // folded on the magnitude and left in carry-save form for the next cycle.
  // For a negative input the ones' complement is squared and 2u + 1 added.
  always_ff @(posedge clk) begin
    if (rst || flush)
      square_turn <= 6'd0;
    else
      square_turn <= {square_turn[4:0], s8_metric};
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

  assign square_in   = symmetric_top(square_sum);
  assign square_base = square_in[15] ? ~square_in[14:0] : square_in[14:0];

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      square_row[i] = square_base[i] ? ((32'(square_base >> (i + 1)) << (2 * i + 2)) | (32'd1 << (2 * i))) : 32'd0;
    end
    square_row[15] = square_in[15] ? {16'd0, square_base, 1'b1} : 32'd0;
  end

  always_comb begin
    logic [31:0] rows [16];
    int          count;
    rows  = square_row;
    count = 16;
    while (count > 2) begin
      int next;
      next = 0;
      for (int r = 0; r + 2 < count; r += 3) begin
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        a = rows[r];
        b = rows[r+1];
        c = rows[r+2];
        rows[next]   = a ^ b ^ c;
        rows[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
        next += 2;
      end
      for (int r = count - (count % 3); r < count; r++) begin
        rows[next] = rows[r];
        next += 1;
      end
      count = next;
    end
    square_sum_row   = rows[0];
    square_carry_row = rows[1];
  end

  prd_clock_gate square_gate (
    .clk       (clk),
    .enable    (s8_metric || (square_turn[2:0] != 3'd0)),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_s <= square_sum_row;
    square_c <= square_carry_row;
  end

  prd_clock_gate metric_gate (
    .clk       (clk),
    .enable    (square_turn[3:0] != 4'd0),
    .scan_en   (scan_en),
    .gated_clk (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    metric <= (square_turn[0] ? 32'd0 : metric) + square_s + square_c;
  end

  // ---- Tracking register, cycle 15
  // The angle of the last CORDIC use and the metric hold still here until
  // the next DMRS symbol, so only the valid bits are registered.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      dtheta_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      dtheta_valid <= cordic_use[3];
      metric_valid <= square_turn[5];
    end
  end

  assign track_out.dtheta_valid = dtheta_valid;
  assign track_out.dtheta       = state.angle;
  assign track_out.metric_valid = metric_valid;
  assign track_out.metric       = metric;

endmodule
