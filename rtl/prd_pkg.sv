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

endpackage
