// ===========================================================================
// prd_pkg.sv: shared types and constants of the PRD block
// ===========================================================================

package prd_pkg;

  // ---- Grid -----------------------------------------------------------------
  localparam int RE_PER_REP   = 1008;
  localparam int DATA_PER_REP = 864;
  localparam int SORT_INPUTS  = 8;

  // ---- Setup, laid out as the APB registers --------------------------------
  typedef struct packed {
    logic [3:0] cs_base;
    logic [4:0] delta_ss;
    logic       cs_hop;
    logic       seq_hop;
    logic       grp_hop;
    logic       alloc;
    logic [8:0] n_id;
  } cell_cfg_t;

  typedef struct packed {
    logic [10:0] period;
    logic [10:0] first;
  } attempt_cfg_t;

  typedef struct packed {
    logic       retire_en;
    logic [4:0] retire_shift;
    logic [3:0] loop_shift;
  } loop_cfg_t;

  typedef struct packed {
    attempt_cfg_t    attempt;
    loop_cfg_t       loop;
    logic [15:0]     half_spacing;
    cell_cfg_t [2:0] cells;
  } setup_t;

  // ---- Broadcast from the input stage to the lanes (stage 3 register) ------
  typedef struct packed {
    logic        valid;
    logic [12:0] re_i;
    logic [12:0] re_q;
    logic        ant;
    logic [7:0]  word;
    logic [1:0]  pos;
    logic        sym_start;
    logic        sym_end;
    logic        dmrs;
    logic        dmrs_first;
    logic        dmrs_last;
    logic        rep_start;
    logic        rep_first;
    logic        scale_change;
    logic [3:0]  scale_k;
    logic        occ_start;
  } bcast_t;

  // ---- Sideband from the input stage to the output stage (stage 3) ---------
  typedef struct packed {
    logic       valid;
    logic       ant;
    logic       dmrs;
    logic       attempt;
    logic [9:0] data_index;
    logic       last;
    logic [7:0] tag;
    logic       rep_start;
    logic       occ_start;
  } side_t;

  // ---- Lane to tracking unit (lane register, cycle 19) ---------------------
  typedef struct packed {
    logic        dtheta_valid;
    logic [15:0] dtheta;
    logic        metric_valid;
    logic [31:0] metric;
  } lane_track_t;

  // ---- Tracking unit to lane (track register, cycle 22) --------------------
  typedef struct packed {
    logic        step_load;
    logic [15:0] step;
    logic        retire;
  } track_lane_t;

  // ---- Lane to output stage (lane output register, cycle 10) ---------------
  typedef struct packed {
    logic [15:0] acc0_i;
    logic [15:0] acc0_q;
    logic [15:0] acc1_i;
    logic [15:0] acc1_q;
    logic        est_valid;
    logic [11:0] h0_i;
    logic [11:0] h0_q;
    logic [11:0] h1_i;
    logic [11:0] h1_q;
  } lane_out_t;

  // ---- Core status snapshot -------------------------------------------------
  typedef struct packed {
    logic [23:0] rank;
    logic [7:0]  lane_en;
    logic [2:0]  leader;
    logic [2:0]  last_cause;
    logic [11:0] last_reps;
    logic [1:0]  last_cell;
    logic [7:0]  last_tag;
    logic [15:0] drop_count;
    logic [15:0] fail_count;
    logic [15:0] pass_count;
    logic [15:0] end_count;
    logic [15:0] occ_count;
  } status_t;

  // ---- Occasion end causes --------------------------------------------------
  localparam logic [2:0] CAUSE_COMPLETE     = 3'd0;
  localparam logic [2:0] CAUSE_TERMINATED   = 3'd1;
  localparam logic [2:0] CAUSE_MALFORMED    = 3'd2;
  localparam logic [2:0] CAUSE_EARLY        = 3'd3;
  localparam logic [2:0] CAUSE_UNCONFIGURED = 3'd4;

  // ---- Carry-save arithmetic -----------------------------------------------
  // Rows are 32 bits wide for every user. A narrower user takes the low bits
  // of the result, which no higher bit reaches, and synthesis removes the
  // rest.
  typedef logic [31:0] csa_rows_t [25];
  typedef logic [25:0] product_rows_t [12];

  // Wallace reduction of the first count rows, three rows to two per level,
  // returned as {carry, sum}.
  function automatic logic [63:0] csa_reduce(input csa_rows_t rows_in, input int count_in);
    csa_rows_t rows;
    int        count;
    rows  = rows_in;
    count = count_in;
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
    return {rows[1], rows[0]};
  endfunction

  // Rows of x * c, or of -(x * c) with negate set. An inverted row stands
  // for its negative less one, so the caller adds one per inverted row.
  function automatic product_rows_t product_rows(input logic signed [12:0] x, input logic signed [11:0] c, input logic negate);
    product_rows_t rows;
    logic [25:0]   wide;
    wide = 26'(x);
    for (int j = 0; j < 12; j++) begin
      rows[j] = c[j] ? (wide << j) : 26'd0;
      if ((j == 11) != negate)
        rows[j] = ~rows[j];
    end
    return rows;
  endfunction

  // Two products and an offset reduced to {carry, sum}
  function automatic logic [51:0] product_reduce(input product_rows_t first, input product_rows_t second, input logic [25:0] offset);
    csa_rows_t   rows;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0] reduced;
    // verilator lint_on UNUSEDSIGNAL
    rows = '{default: '0};
    for (int j = 0; j < 12; j++) begin
      rows[j]      = 32'(first[j]);
      rows[12 + j] = 32'(second[j]);
    end
    rows[24] = 32'(offset);
    reduced  = csa_reduce(rows, 25);
    return {reduced[57:32], reduced[25:0]};
  endfunction

  // Radix-4 Booth digits of a 12-bit value as {negative, two, one}, six each
  function automatic logic [17:0] booth_recode(input logic [11:0] value);
    logic [12:0] bits;
    logic [2:0]  digit;
    logic [5:0]  negative;
    logic [5:0]  two;
    logic [5:0]  one;
    bits = {value, 1'b0};
    for (int k = 0; k < 6; k++) begin
      digit       = bits[2*k +: 3];
      one[k]      = digit[1] ^ digit[0];
      two[k]      = (digit == 3'b011) | (digit == 3'b100);
      negative[k] = digit[2] & (one[k] | two[k]);
    end
    return {negative, two, one};
  endfunction

  // Rows 0 to 12 of r0 * x0 + r1 * x1, or r0 * x0 - r1 * x1 with negate, from
  // the Booth digits of r0 and r1, plus offset << 10. The increment of a
  // negated row sits in the free low bits of the next row, and that of both
  // last rows in row 12 with the offset. Rows 13 to 24 are zero.
  function automatic csa_rows_t booth_rows(
    input logic [17:0]        digits0,
    input logic signed [15:0] x0,
    input logic [17:0]        digits1,
    input logic signed [15:0] x1,
    input logic               negate,
    input logic [1:0]         offset
  );
    csa_rows_t   rows;
    logic [17:0] digits;
    logic [31:0] multiple;
    logic [1:0]  last_flip;
    logic        flip;
    logic        carried;
    rows = '{default: '0};
    for (int product = 0; product < 2; product++) begin
      digits  = (product == 0) ? digits0 : digits1;
      carried = 1'b0;
      for (int k = 0; k < 6; k++) begin
        multiple = (product == 0) ? 32'(x0) : 32'(x1);
        if (digits[6 + k]) begin
          multiple = multiple << 1;
        end else if (!digits[k]) begin
          multiple = '0;
        end
        flip = digits[12 + k] ^ ((product == 1) & negate & (digits[6 + k] | digits[k]));
        rows[6 * product + k] = (flip ? ~multiple : multiple) << (2 * k);
        if (k > 0) begin
          rows[6 * product + k][2 * k - 2] = carried;
        end
        carried = flip;
      end
      last_flip[product] = carried;
    end
    rows[12][12:10] = 3'(last_flip[0]) + 3'(last_flip[1]) + 3'(offset);
    return rows;
  endfunction

endpackage
