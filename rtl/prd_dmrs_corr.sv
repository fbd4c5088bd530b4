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

  function automatic logic [15:0] symmetric_top(input logic signed [23:0] value);
    logic signed [15:0] top;
    top = 16'(value >>> 8);
    if (top == -16'sd32768)
      return 16'h8001;
    else
      return top;
  endfunction

  logic               corr_clk;
  logic               sum_clk;
  logic               hold_clk;
  logic               chat_clk;
  logic               pipe_clk;
  logic               track_clk;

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
  logic signed [24:0] s8_product_ii;
  logic signed [24:0] s8_product_qq;
  logic signed [24:0] s8_product_qi;
  logic signed [24:0] s8_product_iq;
  logic signed [11:0] chat_i [2];
  logic signed [11:0] chat_q [2];
  logic signed [11:0] chat_sel_i;
  logic signed [11:0] chat_sel_q;

  logic signed [22:0] h_i [2];
  logic signed [22:0] h_q [2];
  logic signed [19:0] c_i [2];
  logic signed [19:0] c_q [2];
  logic signed [33:0] p_i;
  logic signed [33:0] p_q;
  logic               done;
  logic               done_first;
  logic               done_last;
  logic               s8_halve;
  logic               s8_rep;

  logic signed [22:0] held_i [2];
  logic signed [22:0] held_q [2];
  logic signed [23:0] d_i [2];
  logic signed [23:0] d_q [2];
  logic signed [23:0] d_next_i [2];
  logic signed [23:0] d_next_q [2];
  logic [15:0]        ds_i [2];
  logic [15:0]        ds_q [2];
  logic [3:0]         chat_shift;
  logic [3:0]         chat_shift_next;
  logic               chat_load;
  logic [4:0]         p_shift;
  logic signed [15:0] phat_i;
  logic signed [15:0] phat_q;
  logic signed [15:0] x0;
  logic signed [15:0] y0;
  logic [3:0]         est_shift;

  logic               cordic_10;
  logic               cordic_11;
  logic               cordic_12;
  logic               metric_10;
  logic               metric_11;
  logic               metric_12;
  cordic_t            start_state;
  cordic_t            state_11;
  cordic_t            state_12;
  cordic_t            after_0;
  cordic_t            after_1;
  cordic_t            after_2;
  cordic_t            after_3;
  cordic_t            after_4;
  cordic_t            after_5;
  logic signed [17:0] shifted_x_5;
  logic signed [17:0] y_6;
  logic [15:0]        angle_6;
  logic [15:0]        final_angle;
  logic signed [15:0] square_in_i;
  logic signed [15:0] square_in_q;
  logic signed [31:0] square_full_i;
  logic signed [31:0] square_full_q;
  logic [31:0]        square_i;
  logic [31:0]        square_q;
  logic [31:0]        energy_ant0;
  logic [15:0]        dtheta;
  logic [31:0]        metric;
  logic               dtheta_valid;
  logic               metric_valid;

  // ---- Phase product, one RE per cycle
  assign chat_sel_i = chat_i[ant];
  assign chat_sel_q = chat_q[ant];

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

  prd_clock_gate corr_gate (
    .clk       (clk),
    .enable    (valid && dmrs),
    .scan_en   (scan_en),
    .gated_clk (corr_clk)
  );

  always_ff @(posedge corr_clk) begin
    s8_y_i        <= y_i;
    s8_y_q        <= y_q;
    s8_product_ii <= y_i * chat_sel_i;
    s8_product_qq <= y_q * chat_sel_q;
    s8_product_qi <= y_q * chat_sel_i;
    s8_product_iq <= y_i * chat_sel_q;
  end

  // ---- Symbol sums
  // The first RE of a DMRS symbol restarts every sum. It is an antenna 0
  // RE, so the antenna 1 sums restart from zero.
  prd_clock_gate sum_gate (
    .clk       (clk),
    .enable    (s8_valid && s8_dmrs),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int a = 0; a < 2; a++) begin
      h_i[a] <= (s8_sym_start ? 23'sd0 : h_i[a]) + ((s8_ant == 1'(a)) ? 23'(acc_i) : 23'sd0);
      h_q[a] <= (s8_sym_start ? 23'sd0 : h_q[a]) + ((s8_ant == 1'(a)) ? 23'(acc_q) : 23'sd0);
      c_i[a] <= (s8_sym_start ? 20'sd0 : c_i[a]) + ((s8_ant == 1'(a)) ? 20'(s8_y_i) : 20'sd0);
      c_q[a] <= (s8_sym_start ? 20'sd0 : c_q[a]) + ((s8_ant == 1'(a)) ? 20'(s8_y_q) : 20'sd0);
    end
    p_i <= (s8_sym_start ? 34'sd0 : p_i) + 34'(s8_product_ii) + 34'(s8_product_qq);
    p_q <= (s8_sym_start ? 34'sd0 : p_q) + 34'(s8_product_qi) - 34'(s8_product_iq);
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      done <= 1'b0;
    else
      done <= s8_valid && s8_dmrs && s8_sym_end;
  end

  always_ff @(posedge clk) begin
    done_first <= s8_first;
    done_last  <= s8_last;
  end

  // ---- Estimate, metric sums and phase start
  assign s8_rep   = s8_valid && s8_rep_start;
  assign s8_halve = s8_rep && s8_scale_change;

  for (genvar a = 0; a < 2; a++) begin : metric_sum
    assign d_next_i[a] = d_i[a] + 24'(h_i[a]);
    assign d_next_q[a] = d_q[a] + 24'(h_q[a]);
  end

  always_comb begin
    chat_shift_next = 4'd8;
    for (int e = 7; e >= 0; e--) begin
      logic fits;
      fits = 1'b1;
      for (int a = 0; a < 2; a++) begin
        if (((c_i[a] >>> (11 + e)) != -1) && ((c_i[a] >>> (11 + e)) != 0))
          fits = 1'b0;
        if (((c_q[a] >>> (11 + e)) != -1) && ((c_q[a] >>> (11 + e)) != 0))
          fits = 1'b0;
      end
      if (fits)
        chat_shift_next = 4'(e);
    end
  end

  always_comb begin
    p_shift = 5'd18;
    for (int e = 17; e >= 0; e--) begin
      if ((((p_i >>> (15 + e)) == 0) || ((p_i >>> (15 + e)) == -1)) &&
          (((p_q >>> (15 + e)) == 0) || ((p_q >>> (15 + e)) == -1)))
        p_shift = 5'(e);
    end
  end

  assign phat_i = 16'(p_i >>> p_shift);
  assign phat_q = 16'(p_q >>> p_shift);

  prd_clock_gate hold_gate (
    .clk       (clk),
    .enable    (done || s8_rep),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (done) begin
      for (int a = 0; a < 2; a++) begin
        held_i[a] <= h_i[a];
        held_q[a] <= h_q[a];
        d_i[a]    <= d_next_i[a];
        d_q[a]    <= d_next_q[a];
        ds_i[a]   <= symmetric_top(d_next_i[a]);
        ds_q[a]   <= symmetric_top(d_next_q[a]);
      end
      chat_shift <= chat_shift_next;
      x0         <= phat_i;
      y0         <= phat_q;
    end else begin
      for (int a = 0; a < 2; a++) begin
        d_i[a] <= 24'sd0;
        d_q[a] <= 24'sd0;
        if (s8_halve) begin
          held_i[a] <= (held_i[a] >>> 1) + $signed(23'(held_i[a][0]));
          held_q[a] <= (held_q[a] >>> 1) + $signed(23'(held_q[a][0]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      est_valid <= 1'b0;
    else if (done)
      est_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      chat_load <= 1'b0;
      cordic_10 <= 1'b0;
      cordic_11 <= 1'b0;
      cordic_12 <= 1'b0;
      metric_10 <= 1'b0;
      metric_11 <= 1'b0;
      metric_12 <= 1'b0;
    end else begin
      chat_load <= done;
      cordic_10 <= done && !done_first;
      cordic_11 <= cordic_10;
      cordic_12 <= cordic_11;
      metric_10 <= done && done_last;
      metric_11 <= metric_10;
      metric_12 <= metric_11;
    end
  end

  // ---- Normalized previous sums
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
        chat_i[a] <= 12'(c_i[a] >>> chat_shift);
        chat_q[a] <= 12'(c_q[a] >>> chat_shift);
      end
    end
  end

  // ---- Estimate for the lane output register
  always_comb begin
    est_shift = 4'd11;
    for (int e = 10; e >= 0; e--) begin
      logic fits;
      fits = 1'b1;
      for (int a = 0; a < 2; a++) begin
        if (((held_i[a] >>> (11 + e)) != -1) && ((held_i[a] >>> (11 + e)) != 0))
          fits = 1'b0;
        if (((held_q[a] >>> (11 + e)) != -1) && ((held_q[a] >>> (11 + e)) != 0))
          fits = 1'b0;
      end
      if (fits)
        est_shift = 4'(e);
    end
  end

  assign est_h0_i = 12'(held_i[0] >>> est_shift);
  assign est_h0_q = 12'(held_q[0] >>> est_shift);
  assign est_h1_i = 12'(held_i[1] >>> est_shift);
  assign est_h1_q = 12'(held_q[1] >>> est_shift);

  // ---- CORDIC and metric pipeline
  assign start_state.x     = x0[15] ? -18'(x0) : 18'(x0);
  assign start_state.y     = x0[15] ? -18'(y0) : 18'(y0);
  assign start_state.angle = x0[15] ? 16'd32768 : 16'd0;

  assign after_0 = rotate(start_state, 0);
  assign after_1 = rotate(after_0, 1);
  assign after_2 = rotate(state_11, 2);
  assign after_3 = rotate(after_2, 3);
  assign after_4 = rotate(after_3, 4);
  assign after_5 = rotate(state_12, 5);

  // Iteration 6 needs only its new Y and angle, and iteration 7 only its angle.
  assign shifted_x_5 = $signed(after_5.x) >>> 6;
  assign y_6         = after_5.y[17] ? after_5.y + shifted_x_5 : after_5.y - shifted_x_5;
  assign angle_6     = after_5.y[17] ? after_5.angle - ANGLE[6] : after_5.angle + ANGLE[6];
  assign final_angle = (y_6 < 18'sd0) ? angle_6 - ANGLE[7] : angle_6 + ANGLE[7];

  assign square_in_i = metric_11 ? ds_i[1] : ds_i[0];
  assign square_in_q = metric_11 ? ds_q[1] : ds_q[0];

  assign square_full_i = square_in_i * square_in_i;
  assign square_full_q = square_in_q * square_in_q;

  prd_clock_gate pipe_gate (
    .clk       (clk),
    .enable    (cordic_10 || cordic_11 || metric_10 || metric_11),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    state_11    <= after_1;
    state_12    <= after_4;
    square_i    <= square_full_i;
    square_q    <= square_full_q;
    energy_ant0 <= square_i + square_q;
  end

  // ---- Tracking register
  prd_clock_gate track_gate (
    .clk       (clk),
    .enable    (cordic_12 || metric_12),
    .scan_en   (scan_en),
    .gated_clk (track_clk)
  );

  always_ff @(posedge track_clk) begin
    dtheta <= final_angle;
    metric <= energy_ant0 + square_i + square_q;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      dtheta_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      dtheta_valid <= cordic_12;
      metric_valid <= metric_12;
    end
  end

  assign track_out.dtheta_valid = dtheta_valid;
  assign track_out.dtheta       = dtheta;
  assign track_out.metric_valid = metric_valid;
  assign track_out.metric       = metric;

endmodule
