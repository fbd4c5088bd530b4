// ===========================================================================
// prd_accum.sv: repetition accumulation in the two antenna SRAMs
// ===========================================================================

module prd_accum
  import prd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               flush,
  input  logic               scan_en,
  input  logic               lane_run,
  input  logic               lane_en,
  input  logic               read_valid,
  input  logic               read_ant,
  input  logic [7:0]         read_word,
  input  logic               valid,
  input  logic               ant,
  input  logic [1:0]         pos,
  input  logic [7:0]         word,
  input  logic               rep_first,
  input  logic               scale_change,
  input  logic signed [12:0] scaled_i,
  input  logic signed [12:0] scaled_q,
  input  logic               est_valid,
  input  logic [11:0]        est_h0_i,
  input  logic [11:0]        est_h0_q,
  input  logic [11:0]        est_h1_i,
  input  logic [11:0]        est_h1_q,
  output logic signed [15:0] acc_i,
  output logic signed [15:0] acc_q,
  output lane_out_t          lane_out
);

  logic               run_clk;
  logic               acc_valid;
  logic               acc_ant;
  logic [1:0]         acc_pos;
  logic [31:0]        old_slot_by_ant [2];
  logic [31:0]        old_slot;
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;
  logic signed [15:0] new_i;
  logic signed [15:0] new_q;
  logic               read_request;
  logic               read_request_ant;
  logic [7:0]         read_request_word;
  logic [31:0]        pair_ant0;
  logic [31:0]        pair_ant1;
  logic [31:0]        pair_by_ant [2];
  logic               pair_full;
  logic               pair_ant0_clk;
  logic               pair_ant1_clk;
  logic               out_clk;

  function automatic logic signed [15:0] accumulate(
    input logic signed [15:0] old,
    input logic signed [12:0] scaled,
    input logic               first,
    input logic               halve
  );
    logic signed [17:0] old_term;
    logic               carry;
    logic signed [17:0] sum;
    if (first)
      old_term = 18'sd0;
    else if (halve)
      old_term = 18'(old >>> 1);
    else
      old_term = 18'(old);
    carry = !first && halve && old[0];
    sum   = old_term + 18'(scaled) + 18'(carry);
    if (sum > 18'sd32767)
      return 16'sd32767;
    else if (sum < -18'sd32768)
      return -16'sd32768;
    else
      return 16'(sum);
  endfunction

  // ---- Lane run gate
  // The SRAMs share this clock.
  prd_clock_gate run_gate (
    .clk       (clk),
    .enable    (lane_run),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  // ---- Read request, cycle 5
  always_ff @(posedge run_clk) begin
    if (rst || flush)
      read_request <= 1'b0;
    else
      read_request <= read_valid;
  end

  always_ff @(posedge run_clk) begin
    read_request_ant  <= read_ant;
    read_request_word <= read_word;
  end

  assign pair_by_ant[0] = pair_ant0;
  assign pair_by_ant[1] = pair_ant1;

  // ---- Antenna SRAMs
  // One word register per antenna holds the old word as read and takes each
  // new RE in its slot once the old one is used. The read is issued in cycle
  // 5, so its data is captured in the cycle in which the previous word is
  // written back, and that write still sees the previous word. Slot 3 is
  // written from the acc register, or from the pair register when the write
  // waits one cycle for a read.
  for (genvar a = 0; a < 2; a++) begin : antenna
    logic         read_issue;
    logic         read_returned;
    logic         write_now;
    logic         write_pending;
    logic         write_go;
    logic [7:0]   write_word;
    logic [127:0] write_data;
    logic [127:0] read_data;
    logic [127:0] word_data;
    logic [3:0]   slot_clk;
    logic         word_clk;

    assign read_issue = read_request && (read_request_ant == 1'(a));
    assign write_now  = acc_valid && (acc_ant == 1'(a)) && (acc_pos == 2'd3);
    assign write_go   = (write_now && !read_issue) || write_pending;

    assign write_data[95:0]   = word_data[95:0];
    assign write_data[127:96] = write_pending ? pair_by_ant[a] : {acc_q, acc_i};

    prd_sram sram (
      .clk   (run_clk),
      .ce    (lane_en && (read_issue || write_go)),
      .we    (write_go),
      .addr  (read_issue ? read_request_word : write_word),
      .wdata (write_data),
      .rdata (read_data)
    );

    always_ff @(posedge run_clk) begin
      if (rst || flush) begin
        read_returned <= 1'b0;
        write_pending <= 1'b0;
      end else begin
        read_returned <= read_issue;
        write_pending <= write_now && read_issue;
      end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : word_slot
      logic        new_value;
      logic [31:0] slot_data;

      assign word_data[32*slot +: 32] = slot_data;

      if (slot < 3) begin : takes_new
        assign new_value = valid && (ant == 1'(a)) && (pos == 2'(slot));
      end else begin : old_only
        assign new_value = 1'b0;
      end

      prd_clock_gate slot_gate (
        .clk       (clk),
        .enable    (lane_run && (read_returned || new_value)),
        .scan_en   (scan_en),
        .gated_clk (slot_clk[slot])
      );

      always_ff @(posedge slot_clk[slot]) begin
        if (read_returned)
          slot_data <= read_data[32*slot +: 32];
        else
          slot_data <= {new_q, new_i};
      end
    end

    prd_clock_gate word_gate (
      .clk       (clk),
      .enable    (lane_run && valid && (ant == 1'(a)) && (pos == 2'd3)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      write_word <= word;
    end

    assign old_slot_by_ant[a] = word_data[32*pos +: 32];
  end

  // ---- Accumulation
  assign old_slot = old_slot_by_ant[ant];
  assign old_i    = old_slot[15:0];
  assign old_q    = old_slot[31:16];
  assign new_i    = accumulate(old_i, scaled_i, rep_first, scale_change);
  assign new_q    = accumulate(old_q, scaled_q, rep_first, scale_change);

  always_ff @(posedge run_clk) begin
    if (rst || flush)
      acc_valid <= 1'b0;
    else
      acc_valid <= valid;
  end

  always_ff @(posedge run_clk) begin
    acc_ant <= ant;
    acc_pos <= pos;
    acc_i   <= new_i;
    acc_q   <= new_q;
  end

  // ---- Antenna pair register
  prd_clock_gate pair_ant0_gate (
    .clk       (clk),
    .enable    (lane_run && acc_valid && !acc_ant),
    .scan_en   (scan_en),
    .gated_clk (pair_ant0_clk)
  );

  prd_clock_gate pair_ant1_gate (
    .clk       (clk),
    .enable    (lane_run && acc_valid && acc_ant),
    .scan_en   (scan_en),
    .gated_clk (pair_ant1_clk)
  );

  always_ff @(posedge pair_ant0_clk) begin
    pair_ant0 <= {acc_q, acc_i};
  end

  always_ff @(posedge pair_ant1_clk) begin
    pair_ant1 <= {acc_q, acc_i};
  end

  always_ff @(posedge run_clk) begin
    if (rst || flush)
      pair_full <= 1'b0;
    else
      pair_full <= acc_valid && acc_ant;
  end

  // ---- Lane output register
  // The gate also opens in reset so that est_valid starts cleared.
  prd_clock_gate out_gate (
    .clk       (clk),
    .enable    (lane_run && (pair_full || rst)),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    lane_out.acc0_i    <= pair_ant0[15:0];
    lane_out.acc0_q    <= pair_ant0[31:16];
    lane_out.acc1_i    <= pair_ant1[15:0];
    lane_out.acc1_q    <= pair_ant1[31:16];
    lane_out.est_valid <= est_valid && !rst;
    lane_out.h0_i      <= est_h0_i;
    lane_out.h0_q      <= est_h0_q;
    lane_out.h1_i      <= est_h1_i;
    lane_out.h1_q      <= est_h1_q;
  end

endmodule
