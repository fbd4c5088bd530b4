// ===========================================================================
// prd_dmrs_gen.sv: uplink DMRS sequence generator
// ===========================================================================

module prd_dmrs_gen
  import prd_pkg::*;
  import prd_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               load,
  input  cell_cfg_t          cell_setup,
  input  logic [4:0]         slot,
  input  logic               advance,

  output logic signed [11:0] seq_i,
  output logic signed [11:0] seq_q
);

  // Cycles from load until the hopping values have settled, then the
  // sequence pipeline is filled with one step per cycle.
  localparam int SETTLE_CYCLES = 10;
  localparam int FILL_STEPS    = 5;
  localparam int PRIME_LAST    = SETTLE_CYCLES + FILL_STEPS;

  // ===========================================================================
  // Hopping values of the slot
  // ===========================================================================

  cell_cfg_t  cfg;
  logic [4:0] ns;

  always_ff @(posedge clk) begin
    if (load) begin
      cfg <= cell_setup;
      ns  <= slot;
    end
  end

  // The registers below run free from the latched setup and settle within
  // SETTLE_CYCLES of a load.

  // ---- Cell identity split
  // verilator lint_off UNUSEDSIGNAL
  logic [20:0] id_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0]  id_group;
  logic [4:0]  id_rem;
  logic [5:0]  ss_sum;
  logic [4:0]  f_ss;
  logic [9:0]  cinit_pn;

  assign id_product = 21'(cfg.n_id) * 21'd2185;
  assign ss_sum     = 6'(id_rem) + 6'(cfg.delta_ss);
  assign cinit_pn   = {id_group, f_ss};

  always_ff @(posedge clk) begin
    id_group <= id_product[20:16];
    id_rem   <= 5'(cfg.n_id - 9'(id_group) * 9'd30);
    if (ss_sum >= 6'd60) begin
      f_ss <= 5'(ss_sum - 6'd60);
    end else if (ss_sum >= 6'd30) begin
      f_ss <= 5'(ss_sum - 6'd30);
    end else begin
      f_ss <= 5'(ss_sum);
    end
  end

  // ---- Gold sequence windows
  logic [7:0] gh_bits;
  logic [7:0] pn_bits;
  logic       sh_bit;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      gh_bits[i] = GH_X1[ns][i] ^ (^(GH_X2[ns][i] & id_group));
      pn_bits[i] = PN_X1[ns][i] ^ (^(PN_X2[ns][i] & cinit_pn));
    end
    sh_bit = SH_X1[ns] ^ (^(SH_X2[ns] & cinit_pn));
  end

  logic [7:0] gh_raw;
  logic [7:0] n_pn;
  logic       seq_v;

  always_ff @(posedge clk) begin
    gh_raw <= cfg.grp_hop ? gh_bits : 8'd0;
    n_pn   <= cfg.cs_hop ? pn_bits : 8'd0;
    seq_v  <= cfg.seq_hop & ~cfg.grp_hop & ~cfg.alloc & sh_bit;
  end

  // ---- Group number u
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] gh_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]  gh_quot;
  logic [4:0]  f_gh;
  logic [5:0]  u_sum;
  logic [4:0]  u;

  assign gh_product = 16'(gh_raw) * 16'd137;
  assign u_sum      = 6'(f_gh) + 6'(f_ss);

  always_ff @(posedge clk) begin
    gh_quot <= gh_product[15:12];
    f_gh    <= 5'(gh_raw - 8'(gh_quot) * 8'd30);
    u       <= (u_sum >= 6'd30) ? 5'(u_sum - 6'd30) : 5'(u_sum);
  end

  // ---- Cyclic shift n_cs
  logic [8:0]  cs_sum;
  // verilator lint_off UNUSEDSIGNAL
  logic [16:0] cs_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0]  cs_quot;
  logic [3:0]  n_cs;

  assign cs_product = 17'(cs_sum) * 17'd171;

  always_ff @(posedge clk) begin
    cs_sum  <= 9'(cfg.cs_base) + 9'(n_pn);
    cs_quot <= cs_product[15:11];
    n_cs    <= 4'(cs_sum - 9'(cs_quot) * 9'd12);
  end

  // ---- Zadoff-Chu root
  logic [6:0] zc_q;
  logic [7:0] zc_step;

  always_ff @(posedge clk) begin
    zc_q <= ZC_Q[u][seq_v];
  end

  assign zc_step = {zc_q, 1'b0};

  // ===========================================================================
  // Priming sequencer
  // ===========================================================================

  logic [4:0] prime_count;
  logic       index_init;
  logic       prime_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      prime_count <= 5'd0;
    end else if (load) begin
      prime_count <= 5'd1;
    end else if (prime_count == 5'(PRIME_LAST)) begin
      prime_count <= 5'd0;
    end else if (prime_count != 5'd0) begin
      prime_count <= prime_count + 5'd1;
    end
  end

  assign index_init = (prime_count == 5'(SETTLE_CYCLES));
  assign prime_step = (prime_count > 5'(SETTLE_CYCLES));

  // ===========================================================================
  // Sequence pipeline
  // ===========================================================================

  // Every stage moves by one subcarrier per step, so the output register
  // holds r(n) while the index stage already holds n + FILL_STEPS.
  logic gclk;

  prd_clock_gate seq_gate (
    .clk       (clk),
    .enable    (index_init | prime_step | advance),
    .scan_en   (scan_en),
    .gated_clk (gclk)
  );

  // ---- Index stage
  logic [6:0] n;
  logic [3:0] w;
  logic [7:0] p;
  logic [7:0] d;
  logic [4:0] w_sum;
  logic [8:0] p_sum;
  logic [8:0] d_sum;

  assign w_sum = 5'(w) + 5'(n_cs);
  assign p_sum = 9'(p) + 9'(d);
  assign d_sum = 9'(d) + 9'(zc_step);

  always_ff @(posedge gclk) begin
    if (index_init) begin
      n <= 7'd0;
      w <= 4'd0;
      p <= 8'd0;
      d <= zc_step;
    end else begin
      n <= n + 7'd1;
      w <= (w_sum >= 5'd12) ? 4'(w_sum - 5'd12) : 4'(w_sum);
      p <= (p_sum >= 9'd142) ? 8'(p_sum - 9'd142) : 8'(p_sum);
      d <= (d_sum >= 9'd142) ? 8'(d_sum - 9'd142) : 8'(d_sum);
    end
  end

  // ---- Phase terms
  logic [3:0]  tone;
  logic [15:0] shift_phase;
  logic [15:0] root_phase;
  logic [2:1]  base_phase;

  // Only 12-tone sequences read the base table, so the tone index is held
  // in range for the longer LTE-M symbol.
  assign tone = (n < 7'd12) ? n[3:0] : 4'd0;

  always_ff @(posedge gclk) begin
    shift_phase <= W12[w];
    root_phase  <= ZC_PHASE[p];
    base_phase  <= PHI_PHASE[u][tone][15:14];
  end

  // ---- Phase word
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] theta;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]  angle;

  // Every phi_u(n) is odd, so bit 13 of the base phase is always set and is
  // not stored.
  assign theta = cfg.alloc ? ({base_phase, 1'b1, 13'd0} + shift_phase) : (shift_phase - root_phase);

  always_ff @(posedge gclk) begin
    angle <= theta[15:6];
  end

  // ---- Quarter-wave index
  logic [9:0] cos_angle;
  logic [8:0] sin_index;
  logic [8:0] cos_index;
  logic       sin_neg;
  logic       cos_neg;

  assign cos_angle = angle + 10'd256;

  always_ff @(posedge gclk) begin
    sin_index <= (angle[8:0] > 9'd256) ? 9'(10'd512 - 10'(angle[8:0])) : angle[8:0];
    cos_index <= (cos_angle[8:0] > 9'd256) ? 9'(10'd512 - 10'(cos_angle[8:0])) : cos_angle[8:0];
    sin_neg   <= angle[9];
    cos_neg   <= cos_angle[9];
  end

  // ---- Table read
  logic [10:0] sin_mag;
  logic [10:0] cos_mag;
  logic        sin_neg_q;
  logic        cos_neg_q;

  always_ff @(posedge gclk) begin
    sin_mag   <= SIN_QUARTER[sin_index];
    cos_mag   <= SIN_QUARTER[cos_index];
    sin_neg_q <= sin_neg;
    cos_neg_q <= cos_neg;
  end

  // ---- Sequence value
  always_ff @(posedge gclk) begin
    seq_i <= cos_neg_q ? -$signed({1'b0, cos_mag}) : $signed({1'b0, cos_mag});
    seq_q <= sin_neg_q ? -$signed({1'b0, sin_mag}) : $signed({1'b0, sin_mag});
  end

endmodule
