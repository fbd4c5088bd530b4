// ===========================================================================
// fakeram_256x128.sv: behavioural model of the 256 x 128 SRAM
// ===========================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

  // An unknown address or write enable corrupts the whole array, as the
  // kit's model does, so that such an access cannot pass unnoticed.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int word = 0; word < 256; word++)
          memory[word] <= 'x;
        $display("%m: access with unknown control at %0t", $time);
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
