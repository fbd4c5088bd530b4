// ===========================================================================
// prd_rank.sv: eight-input odd-even merge sort of lane keys
// ===========================================================================

module prd_rank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [27:0] above,
  output logic        order_valid,
  output logic [23:0] order
);

  logic        matrix_clk;
  logic        clk_a;
  logic        clk_b;
  logic        clk_order;
  logic [27:0] matrix;
  logic [63:0] wins;
  logic [2:0]  level1 [8];
  logic [2:0]  level2 [8];
  logic [2:0]  stage_a [8];
  logic [2:0]  level3 [8];
  logic [2:0]  level4 [8];
  logic [2:0]  stage_b [8];
  logic [2:0]  level5 [8];
  logic [2:0]  level6 [8];
  logic        valid_a;
  logic        valid_b;
  logic        valid_c;

  // Bit of above[] that holds key i above key j, for i < j.
  function automatic int pair_index(int i, int j);
    return 7 * i - i * (i - 1) / 2 + j - i - 1;
  endfunction

  // Larger key first, so every exchange sorts its pair in descending order.
  function automatic logic [5:0] exchange(logic [63:0] table_wins, logic [2:0] upper, logic [2:0] lower);
    if (table_wins[{lower, upper}]) begin
      return {lower, upper};
    end
    return {upper, lower};
  endfunction

  // ===========================================================================
  // Key comparisons
  // ===========================================================================

  // Every pair of keys is compared once, ahead of the network, so the
  // exchanges carry lane numbers and look their order up in this table.
  prd_clock_gate matrix_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    matrix <= above;
  end

  for (genvar a = 0; a < 8; a++) begin : row
    for (genvar b = 0; b < 8; b++) begin : column
      if (a < b) begin : lower_lane
        assign wins[8*a+b] = matrix[pair_index(a, b)];
      end else if (a > b) begin : higher_lane
        assign wins[8*a+b] = ~matrix[pair_index(b, a)];
      end else begin : same_lane
        assign wins[8*a+b] = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Network
  // ===========================================================================

  // Batcher's network as in The Sorting Processor Project, section 4: two
  // four-input sorters (levels 1 to 3) and an eight-input odd-even merger
  // (levels 4 to 6), two levels per pipeline stage.

  // ---- Levels 1 and 2
  assign {level1[0], level1[1]} = exchange(wins, 3'd0, 3'd1);
  assign {level1[2], level1[3]} = exchange(wins, 3'd2, 3'd3);
  assign {level1[4], level1[5]} = exchange(wins, 3'd4, 3'd5);
  assign {level1[6], level1[7]} = exchange(wins, 3'd6, 3'd7);

  assign {level2[0], level2[2]} = exchange(wins, level1[0], level1[2]);
  assign {level2[1], level2[3]} = exchange(wins, level1[1], level1[3]);
  assign {level2[4], level2[6]} = exchange(wins, level1[4], level1[6]);
  assign {level2[5], level2[7]} = exchange(wins, level1[5], level1[7]);

  prd_clock_gate gate_a (
    .clk       (clk),
    .enable    (valid_a),
    .scan_en   (scan_en),
    .gated_clk (clk_a)
  );

  // Levels 1 and 2 exchange only within lanes 0 to 3 and within lanes 4 to
  // 7, so the top bit of each lane number is fixed by its place and is not
  // stored.
  for (genvar k = 0; k < 8; k++) begin : stage_a_lane
    always_ff @(posedge clk_a) begin
      stage_a[k][1:0] <= level2[k][1:0];
    end

    assign stage_a[k][2] = (k >= 4);
  end

  // ---- Levels 3 and 4
  assign level3[0] = stage_a[0];
  assign {level3[1], level3[2]} = exchange(wins, stage_a[1], stage_a[2]);
  assign level3[3] = stage_a[3];
  assign level3[4] = stage_a[4];
  assign {level3[5], level3[6]} = exchange(wins, stage_a[5], stage_a[6]);
  assign level3[7] = stage_a[7];

  assign {level4[0], level4[4]} = exchange(wins, level3[0], level3[4]);
  assign {level4[1], level4[5]} = exchange(wins, level3[1], level3[5]);
  assign {level4[2], level4[6]} = exchange(wins, level3[2], level3[6]);
  assign {level4[3], level4[7]} = exchange(wins, level3[3], level3[7]);

  prd_clock_gate gate_b (
    .clk       (clk),
    .enable    (valid_b),
    .scan_en   (scan_en),
    .gated_clk (clk_b)
  );

  always_ff @(posedge clk_b) begin
    stage_b <= level4;
  end

  // ---- Levels 5 and 6
  assign level5[0] = stage_b[0];
  assign level5[1] = stage_b[1];
  assign {level5[2], level5[4]} = exchange(wins, stage_b[2], stage_b[4]);
  assign {level5[3], level5[5]} = exchange(wins, stage_b[3], stage_b[5]);
  assign level5[6] = stage_b[6];
  assign level5[7] = stage_b[7];

  assign level6[0] = level5[0];
  assign {level6[1], level6[2]} = exchange(wins, level5[1], level5[2]);
  assign {level6[3], level6[4]} = exchange(wins, level5[3], level5[4]);
  assign {level6[5], level6[6]} = exchange(wins, level5[5], level5[6]);
  assign level6[7] = level5[7];

  // ---- Lane numbers in rank order
  prd_clock_gate gate_order (
    .clk       (clk),
    .enable    (valid_c),
    .scan_en   (scan_en),
    .gated_clk (clk_order)
  );

  always_ff @(posedge clk_order) begin
    order <= {level6[7], level6[6], level6[5], level6[4], level6[3], level6[2], level6[1], level6[0]};
  end

  // ---- Stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a     <= 1'b0;
      valid_b     <= 1'b0;
      valid_c     <= 1'b0;
      order_valid <= 1'b0;
    end else begin
      valid_a     <= start;
      valid_b     <= valid_a;
      valid_c     <= valid_b;
      order_valid <= valid_c;
    end
  end

endmodule
