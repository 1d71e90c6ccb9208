// ----------------------------------------------------------------------------
// grf_bank.sv  Four slice SRAMs of one register-file bank
// ----------------------------------------------------------------------------

module grf_bank (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             clock_enable,
  input  logic [7:0]       address,
  input  logic [3:0]       chip_enable,
  input  logic             write_enable,
  input  logic [3:0][63:0] write_data,
  output logic [3:0][63:0] read_data
);

  logic bank_clk;

  grf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    grf_sram_256x64 u_sram (
      .clk          (bank_clk),
      .chip_enable  (chip_enable[slice]),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data[slice]),
      .read_data    (read_data[slice])
    );
  end

endmodule
