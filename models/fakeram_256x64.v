// ----------------------------------------------------------------------------
// fakeram_256x64.v  Simulation model of the 256x64 SRAM
// ----------------------------------------------------------------------------

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:255];

  // The read port is undefined after a write, as in the macro.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 64'bx;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
