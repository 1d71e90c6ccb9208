// ----------------------------------------------------------------------------
// withdrawn_shape.v  Netlist that still names the withdrawn macro
// ----------------------------------------------------------------------------

module dawn_grf_old_bank (
  input         clk,
  input  [7:0]  addr_in,
  input  [255:0] wd_in,
  input         we_in,
  input         ce_in,
  output [255:0] rd_out
);

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .we_in   (we_in),
    .ce_in   (ce_in),
    .rd_out  (rd_out)
  );

endmodule
