// ----------------------------------------------------------------------------
// grf_reloc.sv  Granule, bank and row of one register part
// ----------------------------------------------------------------------------

module grf_reloc (
  input  logic [9:0] base,
  input  logic [1:0] width,
  input  logic [7:0] count,
  input  logic [6:0] register,
  input  logic [1:0] part,
  output logic       in_range,
  output logic [3:0] bank,
  output logic [7:0] row
);

  logic [8:0] offset;
  logic [9:0] granule;
  logic [1:0] bank_index;

  // Offset r x W/8 + p
  always_comb begin
    case (width)
      2'd1:    offset = {1'b0, register, part[0]};
      2'd2:    offset = {register, part};
      default: offset = {2'b00, register};
    endcase
  end

  assign granule    = base + {1'b0, offset};
  assign bank_index = granule[1:0] + granule[3:2];
  assign bank       = 4'b0001 << bank_index;
  assign row        = granule[9:2];
  assign in_range   = {1'b0, register} < count;

endmodule
