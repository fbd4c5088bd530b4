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
  logic [17:0]         digits_i;
  logic [17:0]         digits_q;
  logic signed [15:0]  acc_i;
  logic signed [15:0]  acc_q;
  logic [9:0]          operand_index;
  logic                operand_last;
  logic                operand_est;
  logic                accumulate;
  logic [59:0]         addend_i;
  logic [59:0]         addend_q;
  logic                row_clk;
  logic [59:0]         rows_i;
  logic [59:0]         rows_q;
  logic [29:0]         sum_i;
  logic [29:0]         carry_i;
  logic [29:0]         sum_q;
  logic [29:0]         carry_q;
  logic [9:0]          row_index;
  logic                row_last;
  logic                row_est;
  // verilator lint_off UNUSEDSIGNAL
  logic [29:0]         total_i;
  logic [29:0]         total_q;
  // verilator lint_on UNUSEDSIGNAL

  // The rounded sum is out of range exactly when its top three bits differ.
  function automatic logic [15:0] saturate(logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return {value[17], {15{~value[17]}}};
  endfunction

  // Carry-save form of h0 * a0 + h1 * a1, or h0 * a0 - h1 * a1 with negate,
  // plus a carry-save addend and 2,048 with round, from the Booth digits of
  // h0 and h1.
  function automatic logic [59:0] complex_rows(
    logic [17:0]        digits0,
    logic signed [15:0] a0,
    logic [17:0]        digits1,
    logic signed [15:0] a1,
    logic               negate,
    logic               round,
    logic [59:0]        addend
  );
    csa_rows_t   rows;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0] reduced;
    // verilator lint_on UNUSEDSIGNAL
    rows     = booth_rows(digits0, a0, digits1, a1, negate, {round, 1'b0});
    rows[13] = 32'(addend[29:0]);
    rows[14] = 32'(addend[59:30]);
    reduced  = csa_reduce(rows, 15);
    return {reduced[61:32], reduced[29:0]};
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
    digits_i      <= booth_recode(second ? entry.h1_i : entry.h0_i);
    digits_q      <= booth_recode(second ? entry.h1_q : entry.h0_q);
    acc_i         <= second ? entry.acc1_i : entry.acc0_i;
    acc_q         <= second ? entry.acc1_q : entry.acc0_q;
    operand_index <= entry_index;
    operand_last  <= entry_last;
    operand_est   <= entry.est_valid;
  end

  // ---- Booth rows in carry-save form
  // The products stay in carry-save form, and antenna 1 adds its own to
  // those of antenna 0, so that the output stage holds a single add. The
  // rounding offset of the output enters with antenna 0.
  assign accumulate = pair_valid[13];
  assign addend_i   = accumulate ? {carry_i, sum_i} : '0;
  assign addend_q   = accumulate ? {carry_q, sum_q} : '0;
  assign rows_i     = complex_rows(digits_i, acc_i, digits_q, acc_q, 1'b0, ~accumulate, addend_i);
  assign rows_q     = complex_rows(digits_i, acc_q, digits_q, acc_i, 1'b1, ~accumulate, addend_q);

  prd_clock_gate row_gate (
    .clk       (clk),
    .enable    (pair_valid[12] | pair_valid[13]),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    {carry_i, sum_i} <= rows_i;
    {carry_q, sum_q} <= rows_q;
    row_index        <= operand_index;
    row_last         <= operand_last;
    row_est          <= operand_est;
  end

  // ===========================================================================
  // Output port register, cycle 15
  // ===========================================================================

  assign total_i = sum_i + carry_i;
  assign total_q = sum_q + carry_q;

  // An RE before the occasion's first estimate is output as zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_valid <= 1'b0;
      sym_last  <= 1'b0;
      sym_i     <= 16'd0;
      sym_q     <= 16'd0;
      sym_index <= 10'd0;
      sym_tag   <= 8'd0;
    end else begin
      sym_valid <= pair_valid[14];
      sym_last  <= pair_valid[14] & row_last;
      sym_i     <= (pair_valid[14] & row_est) ? saturate(total_i[29:12]) : 16'd0;
      sym_q     <= (pair_valid[14] & row_est) ? saturate(total_q[29:12]) : 16'd0;
      sym_index <= pair_valid[14] ? row_index : 10'd0;
      sym_tag   <= pair_valid[14] ? occasion_tag : 8'd0;
    end
  end

endmodule
