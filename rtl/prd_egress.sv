// ===========================================================================
// prd_egress.sv: leader select, antenna combining and CRC return
// ===========================================================================

module prd_egress
  import prd_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        crc_valid,
  input  logic        crc_pass,
  input  logic [7:0]  crc_tag,
  output logic        drop_valid,
  output logic [7:0]  drop_tag,
  input  side_t       side,
  input  lane_out_t   lane_out [LANES],
  input  logic [2:0]  next_leader,
  output logic        sym_valid,
  output logic [15:0] sym_i,
  output logic [15:0] sym_q,
  output logic [9:0]  sym_index,
  output logic [7:0]  sym_tag,
  output logic        sym_last,
  output logic [15:0] pass_count,
  output logic [15:0] fail_count
);

  localparam logic [LANES-1:0] FIRST_ONEHOT = LANES'(1) << (LANES / 2);

  typedef struct packed {
    logic       ant;
    logic       dmrs;
    logic       attempt;
    logic [9:0] data_index;
    logic       last;
    logic       rep_start;
    logic       occ_start;
  } delay_t;

  logic                crc_valid_port;
  logic                crc_pass_port;
  logic [7:0]          crc_tag_port;
  logic                pass_event;
  logic                fail_event;
  logic                pass_clk;
  logic                fail_clk;
  logic [10:4]         delay_valid;
  delay_t              delay [4:10];
  logic [7:0]          occasion_tag;
  logic [LANES-1:0]    leader_onehot;
  logic                pair_load;
  lane_out_t           selected;
  logic                entry_clk;
  lane_out_t           entry;
  logic [9:0]          entry_index;
  logic                entry_last;
  logic [14:11]        pair_valid;
  logic                second;
  logic                operand_clk;
  logic signed [11:0]  h_i;
  logic signed [11:0]  h_q;
  logic signed [15:0]  acc_i;
  logic signed [15:0]  acc_q;
  logic [9:0]          operand_index;
  logic                operand_last;
  logic                operand_est;
  logic                product_clk;
  logic signed [27:0]  product_ii;
  logic signed [27:0]  product_qq;
  logic signed [27:0]  product_iq;
  logic signed [27:0]  product_qi;
  logic [9:0]          product_index;
  logic                product_last;
  logic                product_est;
  logic                partial_clk;
  logic signed [29:0]  partial_i;
  logic signed [29:0]  partial_q;
  logic [9:0]          partial_index;
  logic                partial_last;
  logic                partial_est;
  logic signed [17:0]  rounded_i;
  logic signed [17:0]  rounded_q;

  function automatic logic [15:0] saturate(logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // ===========================================================================
  // CRC return and drop order
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_valid_port <= 1'b0;
    end else begin
      crc_valid_port <= crc_valid;
    end
  end

  always_ff @(posedge clk) begin
    crc_pass_port <= crc_pass;
    crc_tag_port  <= crc_tag;
  end

  assign pass_event = crc_valid_port & crc_pass_port;
  assign fail_event = crc_valid_port & ~crc_pass_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= pass_event;
    end
  end

  always_ff @(posedge clk) begin
    drop_tag <= pass_event ? crc_tag_port : 8'd0;
  end

  // ---- Result counters
  prd_clock_gate pass_gate (
    .clk       (clk),
    .enable    (rst | pass_event),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  prd_clock_gate fail_gate (
    .clk       (clk),
    .enable    (rst | fail_event),
    .scan_en   (scan_en),
    .gated_clk (fail_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      pass_count <= '0;
    end else begin
      pass_count <= pass_count + 16'd1;
    end
  end

  always_ff @(posedge fail_clk) begin
    if (rst) begin
      fail_count <= '0;
    end else begin
      fail_count <= fail_count + 16'd1;
    end
  end

  // ===========================================================================
  // Sideband delay, cycles 4 to 10
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[9:4], side.valid};
    end
  end

  always_ff @(posedge clk) begin
    delay[4].ant        <= side.ant;
    delay[4].dmrs       <= side.dmrs;
    delay[4].attempt    <= side.attempt;
    delay[4].data_index <= side.data_index;
    delay[4].last       <= side.last;
    delay[4].rep_start  <= side.rep_start;
    delay[4].occ_start  <= side.occ_start;
    for (int stage = 5; stage <= 10; stage++) begin
      delay[stage] <= delay[stage-1];
    end
  end

  // The tag is held from the occasion start rather than delayed. The next
  // start comes at least 32 cycles after the last RE, which has left the
  // output by then.
  always_ff @(posedge clk) begin
    if (side.valid & side.occ_start) begin
      occasion_tag <= side.tag;
    end
  end

  // ===========================================================================
  // Leader select and entry register, cycle 11
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      leader_onehot <= LANES'(1);
    end else if (delay_valid[10] & delay[10].occ_start) begin
      leader_onehot <= FIRST_ONEHOT;
    end else if (delay_valid[10] & delay[10].rep_start) begin
      leader_onehot <= LANES'(1) << next_leader;
    end
  end

  assign pair_load = delay_valid[10] & delay[10].ant & delay[10].attempt & ~delay[10].dmrs;

  always_comb begin
    selected = '0;
    for (int k = 0; k < LANES; k++) begin
      selected = selected | (lane_out[k] & {$bits(lane_out_t){leader_onehot[k]}});
    end
  end

  // The entry register loads only on an output pair and then holds it for
  // the two cycles in which the shared multiplier reads it.
  prd_clock_gate entry_gate (
    .clk       (clk),
    .enable    (pair_load),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry       <= selected;
    entry_index <= delay[10].data_index;
    entry_last  <= delay[10].last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= '0;
    end else begin
      pair_valid <= {pair_valid[13:11], pair_load};
    end
  end

  // ===========================================================================
  // Antenna combining, cycles 12 to 14
  // ===========================================================================

  // ---- Operands, antenna 0 then antenna 1
  assign second = pair_valid[12];

  prd_clock_gate operand_gate (
    .clk       (clk),
    .enable    (pair_valid[11] | pair_valid[12]),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    h_i           <= second ? entry.h1_i : entry.h0_i;
    h_q           <= second ? entry.h1_q : entry.h0_q;
    acc_i         <= second ? entry.acc1_i : entry.acc0_i;
    acc_q         <= second ? entry.acc1_q : entry.acc0_q;
    operand_index <= entry_index;
    operand_last  <= entry_last;
    operand_est   <= entry.est_valid;
  end

  // ---- Products
  prd_clock_gate product_gate (
    .clk       (clk),
    .enable    (pair_valid[12] | pair_valid[13]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_ii    <= h_i * acc_i;
    product_qq    <= h_q * acc_q;
    product_iq    <= h_i * acc_q;
    product_qi    <= h_q * acc_i;
    product_index <= operand_index;
    product_last  <= operand_last;
    product_est   <= operand_est;
  end

  // ---- Antenna 0 sum
  // The rounding offset of the output is added here, off the last stage.
  prd_clock_gate partial_gate (
    .clk       (clk),
    .enable    (pair_valid[13]),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_i     <= 30'(product_ii) + 30'(product_qq) + 30'sd2048;
    partial_q     <= 30'(product_iq) - 30'(product_qi) + 30'sd2048;
    partial_index <= product_index;
    partial_last  <= product_last;
    partial_est   <= product_est;
  end

  // ===========================================================================
  // Output port register, cycle 15
  // ===========================================================================

  assign rounded_i = 18'((partial_i + 30'(product_ii) + 30'(product_qq)) >>> 12);
  assign rounded_q = 18'((partial_q + 30'(product_iq) - 30'(product_qi)) >>> 12);

  always_ff @(posedge clk) begin
    if (rst) begin
      sym_valid <= 1'b0;
      sym_last  <= 1'b0;
    end else begin
      sym_valid <= pair_valid[14];
      sym_last  <= pair_valid[14] & partial_last;
    end
  end

  // An RE before the occasion's first estimate is output as zero.
  always_ff @(posedge clk) begin
    sym_i     <= (pair_valid[14] & partial_est) ? saturate(rounded_i) : 16'd0;
    sym_q     <= (pair_valid[14] & partial_est) ? saturate(rounded_q) : 16'd0;
    sym_index <= pair_valid[14] ? partial_index : 10'd0;
    sym_tag   <= pair_valid[14] ? occasion_tag : 8'd0;
  end

endmodule
