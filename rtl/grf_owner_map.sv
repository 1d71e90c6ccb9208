// ----------------------------------------------------------------------------
// grf_owner_map.sv  Owner maps of the four banks
// ----------------------------------------------------------------------------

module grf_owner_map (
  input  logic              clk,
  input  logic              core_reset_n,
  input  logic              scan_en,

  // Allocator, first priority
  input  logic              map_busy,
  input  logic              map_valid,
  input  logic              map_read,
  input  logic [5:0]        map_word,
  input  logic [15:0]       map_mask,
  input  logic [6:0]        map_field,

  // Register-port reads
  input  logic              owner_read_request,
  input  logic [1:0]        owner_read_bank,
  input  logic [5:0]        owner_read_word,
  output logic              owner_read_grant,
  output logic [27:0]       owner_read_data
);

  logic [3:0][27:0] bank_data;
  logic [1:0]       read_bank;

  // A read waits for the whole allocator sequence, not only its requests,
  // so that it never sees a run half written.
  assign owner_read_grant = owner_read_request & ~map_busy;

  always_ff @(posedge clk) begin
    if (owner_read_grant) begin
      read_bank <= owner_read_bank;
    end
  end

  assign owner_read_data = bank_data[read_bank];

  for (genvar bank = 0; bank < 4; bank++) begin : g_owner
    logic        access;
    logic        owner_clk;
    logic [27:0] merged;

    assign access = map_valid | (owner_read_grant & (owner_read_bank == 2'(bank)));

    // Field k of bank b holds granule 4k + (b - k) mod 4 of the word's 16.
    // Unselected fields are written back from the read that the allocator
    // made of a shared word in the cycle before.
    always_comb begin
      for (int field = 0; field < 4; field++) begin
        if (map_mask[4 * field + ((bank - field) & 3)]) begin
          merged[7 * field +: 7] = map_field;
        end else begin
          merged[7 * field +: 7] = bank_data[bank][7 * field +: 7];
        end
      end
    end

    grf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (access | ~core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (owner_clk)
    );

    grf_sram_64x28 u_sram (
      .clk          (owner_clk),
      .chip_enable  (access),
      .write_enable (map_valid & ~map_read),
      .address      (map_valid ? map_word : owner_read_word),
      .write_data   (merged),
      .read_data    (bank_data[bank])
    );
  end

endmodule
