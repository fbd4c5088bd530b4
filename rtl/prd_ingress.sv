// ===========================================================================
// prd_ingress.sv: input stage, grid check and DMRS strip
// ===========================================================================

module prd_ingress
  import prd_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int LANES = 5
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ---- West stream
  input  logic        re_valid,
  input  logic [11:0] re_i,
  input  logic [11:0] re_q,
  input  logic        re_ant,
  input  logic        re_dmrs,
  input  logic        re_sym_end,
  input  logic        re_rep_end,
  input  logic        re_occ_start,
  input  logic        re_occ_end,
  input  logic [1:0]  re_cell,
  input  logic [7:0]  re_tag,
  input  logic [4:0]  re_slot,
  output logic        term_valid,
  output logic [7:0]  term_tag,

  // ---- Setup and drop order
  input  setup_t      pending,
  input  logic        pending_valid,
  input  logic        drop_valid,
  input  logic [7:0]  drop_tag,

  // ---- Broadcast and sideband
  output bcast_t      bcast,
  output logic        occ_pre,
  output side_t       side,

  // ---- Shadow setup for tracking
  output logic [15:0] half_spacing,
  output logic [3:0]  loop_shift,
  output logic [4:0]  retire_shift,
  output logic        retire_en,

  // ---- Status
  output logic [15:0] occ_count,
  output logic [15:0] end_count,
  output logic [15:0] drop_count,
  output logic [7:0]  last_tag,
  output logic [1:0]  last_cell,
  output logic [11:0] last_reps,
  output logic [2:0]  last_cause
);

  // ===========================================================================
  // Cycle 1: port register
  // ===========================================================================

  logic        port_valid;
  logic [11:0] port_i;
  logic [11:0] port_q;
  logic        port_ant;
  logic        port_dmrs;
  logic        port_sym_end;
  logic        port_rep_end;
  logic        port_occ_start;
  logic        port_occ_end;
  logic [1:0]  port_cell;
  logic [7:0]  port_tag;
  logic [4:0]  port_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= re_valid;
    end
    port_i         <= re_i;
    port_q         <= re_q;
    port_ant       <= re_ant;
    port_dmrs      <= re_dmrs;
    port_sym_end   <= re_sym_end;
    port_rep_end   <= re_rep_end;
    port_occ_start <= re_occ_start;
    port_occ_end   <= re_occ_end;
    port_cell      <= re_cell;
    port_tag       <= re_tag;
    port_slot      <= re_slot;
  end

  // ---- Terminate
  // The order is held one more cycle so that it meets the RE presented in
  // the cycle in which term_valid appears, which is then in the port register.
  logic       drop_now;
  logic [7:0] drop_now_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid   <= 1'b0;
      term_tag     <= 8'd0;
      drop_now     <= 1'b0;
      drop_now_tag <= 8'd0;
    end else begin
      term_valid   <= drop_valid;
      term_tag     <= drop_valid ? drop_tag : 8'd0;
      drop_now     <= term_valid;
      drop_now_tag <= term_tag;
    end
  end

  // ===========================================================================
  // Occasion state
  // ===========================================================================

  logic        open;
  logic        pair_wait;
  logic [7:0]  occ_tag;
  logic [1:0]  occ_cell;
  logic [5:0]  gap;

  // ---- Grid position
  logic [6:0]  sc;
  logic [6:0]  sym;
  logic [2:0]  sym_mod7;
  logic [9:0]  re_index;
  logic [9:0]  data_index;
  logic        sc_last;
  logic        sym_last;
  logic        dmrs_sym;
  logic        dmrs_last_sym;
  logic        dmrs_seen;
  logic [4:0]  dmrs_slot;

  // ---- Repetition count and schedule
  logic [11:0] rep_count;
  logic [11:0] reps_done;
  logic [3:0]  scale_k;
  logic        scale_change;
  logic        rep_first;
  logic        attempt;
  logic        attempt_armed;
  logic [10:0] attempt_phase;

  // ---- Shadow setup
  cell_cfg_t    shadow_cell;
  attempt_cfg_t shadow_attempt;
  loop_cfg_t    shadow_loop;
  logic [15:0]  shadow_spacing;

  // ===========================================================================
  // Cycle 1: grid check
  // ===========================================================================

  logic [6:0] nsc_minus2;
  logic [6:0] nsym_minus2;
  logic [6:0] nsym_minus5;

  assign nsc_minus2  = shadow_cell.alloc ? 7'd10 : 7'd70;
  assign nsym_minus2 = shadow_cell.alloc ? 7'd82 : 7'd12;
  assign nsym_minus5 = shadow_cell.alloc ? 7'd79 : 7'd9;

  logic start_seen;
  logic start_marks_ok;
  logic start_early;
  logic start_unconfigured;
  logic rep_last_pos;
  logic ant0_ok;
  logic ant1_ok;
  logic drop_hit;

  assign start_seen         = port_valid & port_occ_start;
  assign start_marks_ok     = ~port_ant & ~port_dmrs & ~port_sym_end & ~port_rep_end & ~port_occ_end;
  assign start_early        = (gap < 6'd33);
  assign start_unconfigured = ~pending_valid | (port_cell == 2'd3) | (port_slot > 5'd19);
  assign rep_last_pos       = sc_last & sym_last;
  assign drop_hit           = drop_now & (drop_now_tag == occ_tag);

  assign ant0_ok = ~port_ant & (port_dmrs == dmrs_sym) & ~port_sym_end & ~port_rep_end & ~port_occ_end;
  assign ant1_ok = port_ant & (port_dmrs == dmrs_sym) & (port_sym_end == sc_last)
                 & (port_rep_end == rep_last_pos) & (~port_occ_end | rep_last_pos);

  logic       start_take;
  logic       take;
  logic       end_event;
  logic [2:0] end_cause;

  // A drop order ends the occasion before any grid rule is applied, so an RE
  // that would break the grid in that cycle does not turn it into malformed.
  // An antenna 1 RE that completes its pair is still taken, and if it closes
  // the occasion the end counts as complete.
  always_comb begin
    start_take = 1'b0;
    take       = 1'b0;
    end_event  = 1'b0;
    end_cause  = CAUSE_COMPLETE;
    if (!open) begin
      if (start_seen) begin
        if (start_early) begin
          end_event = 1'b1;
          end_cause = CAUSE_EARLY;
        end else if (start_unconfigured) begin
          end_event = 1'b1;
          end_cause = CAUSE_UNCONFIGURED;
        end else if (!start_marks_ok) begin
          end_event = 1'b1;
          end_cause = CAUSE_MALFORMED;
        end else begin
          start_take = 1'b1;
        end
      end
    end else if (start_seen) begin
      end_event = 1'b1;
      end_cause = CAUSE_MALFORMED;
    end else if (drop_hit) begin
      take      = pair_wait & port_valid & ant1_ok;
      end_event = 1'b1;
      end_cause = (take & port_occ_end) ? CAUSE_COMPLETE : CAUSE_TERMINATED;
    end else if (pair_wait) begin
      if (port_valid && ant1_ok) begin
        take      = 1'b1;
        end_event = port_occ_end;
      end else begin
        end_event = 1'b1;
        end_cause = CAUSE_MALFORMED;
      end
    end else if (port_valid) begin
      if (ant0_ok) begin
        take = 1'b1;
      end else begin
        end_event = 1'b1;
        end_cause = CAUSE_MALFORMED;
      end
    end
  end

  logic accept;
  logic sc_step;
  logic rep_step;
  logic rep_inc;
  logic close_now;

  assign accept    = start_take | take;
  assign sc_step   = take & port_ant;
  assign rep_step  = sc_step & rep_last_pos;
  assign rep_inc   = rep_step & (rep_count != 12'd2048);
  assign close_now = open & end_event;

  // ---- Repetition schedule
  logic [11:0] rep_next;
  logic        scale_cross;
  logic [10:0] phase_next;
  logic [11:0] reps_done_next;

  assign rep_next       = rep_count + 12'd1;
  assign scale_cross    = (rep_count[2:0] == 3'd0) & ~rep_count[11] & ((rep_count & (rep_count - 12'd1)) == 12'd0);
  assign phase_next     = (attempt_phase + 11'd1 == shadow_attempt.period) ? 11'd0 : attempt_phase + 11'd1;
  assign reps_done_next = (rep_step && reps_done != 12'd4095) ? reps_done + 12'd1 : reps_done;

  // ===========================================================================
  // Occasion control
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      open      <= 1'b0;
      pair_wait <= 1'b0;
      gap       <= 6'd63;
    end else begin
      if (start_take) begin
        open <= 1'b1;
      end else if (close_now) begin
        open <= 1'b0;
      end
      pair_wait <= accept & ~port_ant & ~close_now;
      if (accept) begin
        gap <= 6'd1;
      end else if (gap != 6'd63) begin
        gap <= gap + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      occ_tag  <= port_tag;
      occ_cell <= port_cell;
    end
  end

  // ---- Grid position
  // Between occasions the position holds the values of RE (0, 0, 0), so the
  // start RE reads them like every other RE.
  always_ff @(posedge clk) begin
    if (rst || close_now) begin
      sc            <= 7'd0;
      sym           <= 7'd0;
      sym_mod7      <= 3'd0;
      re_index      <= 10'd0;
      data_index    <= 10'd0;
      sc_last       <= 1'b0;
      sym_last      <= 1'b0;
      dmrs_sym      <= 1'b0;
      dmrs_last_sym <= 1'b0;
      dmrs_seen     <= 1'b0;
    end else if (sc_step) begin
      re_index <= rep_last_pos ? 10'd0 : re_index + 10'd1;
      if (rep_last_pos) begin
        data_index <= 10'd0;
      end else if (!dmrs_sym) begin
        data_index <= data_index + 10'd1;
      end
      if (sc_last) begin
        sc            <= 7'd0;
        sc_last       <= 1'b0;
        sym           <= sym_last ? 7'd0 : sym + 7'd1;
        sym_last      <= (sym == nsym_minus2);
        sym_mod7      <= (sym_mod7 == 3'd6) ? 3'd0 : sym_mod7 + 3'd1;
        dmrs_sym      <= (sym_mod7 == 3'd2);
        dmrs_last_sym <= (sym == nsym_minus5);
        if (dmrs_sym) begin
          dmrs_seen <= 1'b1;
        end
      end else begin
        sc      <= sc + 7'd1;
        sc_last <= (sc == nsc_minus2);
      end
    end
  end

  // ---- Repetition count, scale and decode attempts
  always_ff @(posedge clk) begin
    if (rst || close_now) begin
      rep_count    <= 12'd1;
      reps_done    <= 12'd0;
      scale_k      <= 4'd0;
      scale_change <= 1'b0;
      rep_first    <= 1'b1;
    end else if (rep_step) begin
      reps_done    <= reps_done_next;
      scale_change <= rep_inc & scale_cross;
      if (rep_inc) begin
        rep_count <= rep_next;
        rep_first <= 1'b0;
        scale_k   <= scale_k + 4'(scale_cross);
      end
    end
  end

  // Past 2,048 repetitions the count stands still, so the schedule repeats
  // the decision of repetition 2,048.
  always_ff @(posedge clk) begin
    if (rst) begin
      attempt       <= 1'b0;
      attempt_armed <= 1'b0;
      attempt_phase <= 11'd0;
    end else if (start_take) begin
      attempt       <= (pending.attempt.first == 11'd1);
      attempt_armed <= (pending.attempt.first == 11'd1);
      attempt_phase <= 11'd0;
    end else if (rep_inc) begin
      if (!attempt_armed) begin
        attempt       <= (rep_next[10:0] == shadow_attempt.first) & ~rep_next[11];
        attempt_armed <= (rep_next[10:0] == shadow_attempt.first) & ~rep_next[11];
      end else begin
        attempt       <= (shadow_attempt.period != 11'd0) & (phase_next == 11'd0);
        attempt_phase <= phase_next;
      end
    end
  end

  // ---- DMRS slot and generator load
  logic gen_load;
  logic dmrs_done;

  assign dmrs_done = sc_step & sc_last & dmrs_sym;

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_load <= 1'b0;
    end else begin
      gen_load <= start_take | dmrs_done;
    end
    if (start_take) begin
      dmrs_slot <= port_slot;
    end else if (dmrs_done) begin
      dmrs_slot <= (dmrs_slot == 5'd19) ? 5'd0 : dmrs_slot + 5'd1;
    end
  end

  // ---- Shadow setup
  logic shadow_clk;

  prd_clock_gate shadow_gate (
    .clk       (clk),
    .enable    (start_take | rst),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow_cell    <= '0;
      shadow_attempt <= '0;
      shadow_loop    <= '0;
      shadow_spacing <= 16'd0;
    end else begin
      shadow_cell    <= pending.cells[port_cell];
      shadow_attempt <= pending.attempt;
      shadow_loop    <= pending.loop;
      shadow_spacing <= pending.half_spacing;
    end
  end

  assign half_spacing = shadow_spacing;
  assign loop_shift   = shadow_loop.loop_shift;
  assign retire_shift = shadow_loop.retire_shift;
  assign retire_en    = shadow_loop.retire_en;

  // ---- Status
  always_ff @(posedge clk) begin
    if (rst) begin
      occ_count  <= 16'd0;
      end_count  <= 16'd0;
      drop_count <= 16'd0;
      last_tag   <= 8'd0;
      last_cell  <= 2'd0;
      last_reps  <= 12'd0;
      last_cause <= CAUSE_COMPLETE;
    end else begin
      if (start_take) begin
        occ_count <= occ_count + 16'd1;
      end
      if (end_event) begin
        end_count  <= end_count + 16'd1;
        last_cause <= end_cause;
        if (end_cause >= CAUSE_MALFORMED) begin
          drop_count <= drop_count + 16'd1;
        end
        if (open) begin
          last_tag  <= occ_tag;
          last_cell <= occ_cell;
          last_reps <= reps_done_next;
        end else begin
          last_tag  <= port_tag;
          last_cell <= port_cell;
          last_reps <= 12'd0;
        end
      end
    end
  end

  // ===========================================================================
  // DMRS sequence
  // ===========================================================================

  logic signed [11:0] seq_i;
  logic signed [11:0] seq_q;

  prd_dmrs_gen dmrs_gen (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .load       (gen_load),
    .cell_setup (shadow_cell),
    .slot       (dmrs_slot),
    .advance    (open & port_valid & port_ant & port_dmrs),
    .seq_i      (seq_i),
    .seq_q      (seq_q)
  );

  // ===========================================================================
  // Cycle 2: products and RE fields
  // ===========================================================================

  // Carry-save form of r0 * x0 + r1 * x1, or r0 * x0 - r1 * x1 with negate,
  // plus the rounding offset 1,024, from the Booth digits of r0 and r1.
  // The 13 rows reduce to two in five levels.
  function automatic logic [47:0] strip_rows(
    logic [17:0]        digits0,
    logic signed [11:0] x0,
    logic [17:0]        digits1,
    logic signed [11:0] x1,
    logic               negate
  );
    csa_rows_t   rows;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0] reduced;
    // verilator lint_on UNUSEDSIGNAL
    rows    = booth_rows(digits0, 16'(x0), digits1, 16'(x1), negate, 2'd1);
    reduced = csa_reduce(rows, 13);
    return {reduced[55:32], reduced[23:0]};
  endfunction

  // The conjugate product is left in carry-save form here and added in
  // cycle 3, because a full 12 x 12 product does not fit one cycle at SS.
  // Bits 2:0 of the rows are not stored. The carry row is always zero there,
  // so the sum row's low bits pass no carry and lie below the rounding point.
  logic [17:0] seq_i_digits;
  logic [17:0] seq_q_digits;
  // verilator lint_off UNUSEDSIGNAL
  logic [47:0] strip_i_rows;
  logic [47:0] strip_q_rows;
  // verilator lint_on UNUSEDSIGNAL

  assign seq_i_digits = booth_recode(seq_i);
  assign seq_q_digits = booth_recode(seq_q);
  assign strip_i_rows = strip_rows(seq_i_digits, $signed(port_i), seq_q_digits, $signed(port_q), 1'b0);
  assign strip_q_rows = strip_rows(seq_i_digits, $signed(port_q), seq_q_digits, $signed(port_i), 1'b1);

  logic               s2_valid;
  logic signed [11:0] s2_x_i;
  logic signed [11:0] s2_x_q;
  logic [23:3]        s2_strip_i_sum;
  logic [23:3]        s2_strip_i_carry;
  logic [23:3]        s2_strip_q_sum;
  logic [23:3]        s2_strip_q_carry;
  logic               s2_ant;
  logic               s2_dmrs;
  logic [9:0]         s2_index;
  logic               s2_sym_start;
  logic               s2_sym_end;
  logic               s2_dmrs_first;
  logic               s2_dmrs_last;
  logic               s2_rep_start;
  logic               s2_rep_first;
  logic               s2_scale_change;
  logic [3:0]         s2_scale_k;
  logic               s2_occ_start;
  logic               s2_attempt;
  logic [9:0]         s2_data_index;
  logic               s2_last;
  logic [7:0]         s2_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      occ_pre  <= 1'b0;
    end else begin
      s2_valid <= accept;
      occ_pre  <= start_take;
    end
    s2_x_i          <= $signed(port_i);
    s2_x_q          <= $signed(port_q);
    s2_strip_i_sum   <= strip_i_rows[23:3];
    s2_strip_i_carry <= strip_i_rows[47:27];
    s2_strip_q_sum   <= strip_q_rows[23:3];
    s2_strip_q_carry <= strip_q_rows[47:27];
    s2_ant          <= port_ant;
    s2_dmrs         <= dmrs_sym;
    s2_index        <= re_index;
    s2_sym_start    <= ~port_ant & (sc == 7'd0);
    s2_sym_end      <= port_ant & sc_last;
    s2_dmrs_first   <= dmrs_sym & ~dmrs_seen;
    s2_dmrs_last    <= dmrs_last_sym;
    s2_rep_start    <= ~port_ant & (re_index == 10'd0);
    s2_rep_first    <= rep_first;
    s2_scale_change <= scale_change;
    s2_scale_k      <= scale_k;
    s2_occ_start    <= start_take;
    s2_attempt      <= start_take ? (pending.attempt.first == 11'd1) : attempt;
    s2_data_index   <= data_index;
    s2_last         <= port_ant & rep_last_pos;
    s2_tag          <= start_take ? port_tag : occ_tag;
  end

  // ===========================================================================
  // Cycle 3: strip and broadcast register
  // ===========================================================================

  // ---- Conjugate product, rnd(., 11)
  // verilator lint_off UNUSEDSIGNAL
  logic signed [23:3] strip_i_sum;
  logic signed [23:3] strip_q_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [12:0] strip_i;
  logic signed [12:0] strip_q;

  assign strip_i_sum = s2_strip_i_sum + s2_strip_i_carry;
  assign strip_q_sum = s2_strip_q_sum + s2_strip_q_carry;
  assign strip_i     = strip_i_sum[23:11];
  assign strip_q     = strip_q_sum[23:11];

  always_ff @(posedge clk) begin
    if (rst) begin
      bcast.valid <= 1'b0;
      side.valid  <= 1'b0;
    end else begin
      bcast.valid <= s2_valid;
      side.valid  <= s2_valid;
    end
    bcast.re_i         <= s2_dmrs ? strip_i : 13'(s2_x_i);
    bcast.re_q         <= s2_dmrs ? strip_q : 13'(s2_x_q);
    bcast.ant          <= s2_ant;
    bcast.word         <= s2_index[9:2];
    bcast.pos          <= s2_index[1:0];
    bcast.sym_start    <= s2_sym_start;
    bcast.sym_end      <= s2_sym_end;
    bcast.dmrs         <= s2_dmrs;
    bcast.dmrs_first   <= s2_dmrs_first;
    bcast.dmrs_last    <= s2_dmrs_last;
    bcast.rep_start    <= s2_rep_start;
    bcast.rep_first    <= s2_rep_first;
    bcast.scale_change <= s2_scale_change;
    bcast.scale_k      <= s2_scale_k;
    bcast.occ_start    <= s2_occ_start;
    side.ant           <= s2_ant;
    side.dmrs          <= s2_dmrs;
    side.attempt       <= s2_attempt;
    side.data_index    <= s2_data_index;
    side.last          <= s2_last;
    side.tag           <= s2_tag;
    side.rep_start     <= s2_rep_start;
    side.occ_start     <= s2_occ_start;
  end

endmodule
