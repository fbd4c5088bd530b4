// ===========================================================================
// prd_reset_sync.sv: reset synchronizer with scan bypass
// ===========================================================================

module prd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic clear1;
  logic clear2;
  logic hold1;
  logic hold2;

  // ---- Asynchronous stages
  // These two flops are the only asynchronously cleared registers of the
  // block and stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear1 <= 1'b0;
      clear2 <= 1'b0;
    end else begin
      clear1 <= 1'b1;
      clear2 <= clear1;
    end
  end

  // ---- Plain stages
  always_ff @(posedge clk) begin
    hold1 <= ~clear2;
    hold2 <= hold1;
  end

  assign rst = scan_mode ? ~rst_n : hold2;

endmodule
