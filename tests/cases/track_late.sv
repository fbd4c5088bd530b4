// ===========================================================================
// track_late.sv: tracking unit with one extra output stage
// ===========================================================================

// A planted fault for tests/checks/run_track.sh. It stands in for
// rtl/prd_track.sv, whose module is renamed prd_track_core in a copy, and
// delays every step and retire order by one cycle.

module prd_track
  import prd_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  bcast_t      bcast,
  input  lane_track_t lane_in [LANES],
  output track_lane_t track_out [LANES],
  input  logic [15:0] half_spacing,
  input  logic [3:0]  loop_shift,
  input  logic [4:0]  retire_shift,
  input  logic        retire_en,
  output logic [2:0]  next_leader,
  output logic [2:0]  leader,
  output logic [7:0]  lane_en,
  output logic [23:0] rank
);

  track_lane_t track_early [LANES];

  prd_track_core #(
    .LANES (LANES)
  ) core (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bcast        (bcast),
    .lane_in      (lane_in),
    .track_out    (track_early),
    .half_spacing (half_spacing),
    .loop_shift   (loop_shift),
    .retire_shift (retire_shift),
    .retire_en    (retire_en),
    .next_leader  (next_leader),
    .leader       (leader),
    .lane_en      (lane_en),
    .rank         (rank)
  );

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (rst)
        track_out[k] <= '0;
      else
        track_out[k] <= track_early[k];
    end
  end

endmodule
