// ----------------------------------------------------------------------------
// grf_thread_table.sv  Thread table of the 16 slots
// ----------------------------------------------------------------------------

module grf_thread_table (
  input  logic                  clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  // Write at a grant
  input  logic                  table_write,
  input  logic [3:0]            table_write_slot,
  input  logic [1:0]            table_write_width,
  input  logic [9:0]            table_write_base,
  input  logic [7:0]            table_write_regs,

  // Clear at a release
  input  logic                  table_clear,
  input  logic [3:0]            table_clear_slot,

  // Entries
  output logic [15:0]           table_valid,
  output logic [15:0][1:0]      table_width,
  output logic [15:0][9:0]      table_base,
  output logic [15:0][7:0]      table_regs
);

  for (genvar slot = 0; slot < 16; slot++) begin : g_entry
    logic write_hit;
    logic clear_hit;
    logic entry_clk;
    logic entry_valid;
    logic [1:0] entry_width;
    logic [9:0] entry_base;
    logic [7:0] entry_regs;

    assign write_hit = table_write & (table_write_slot == 4'(slot));
    assign clear_hit = table_clear & (table_clear_slot == 4'(slot));

    grf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_hit | clear_hit | ~core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // The entry clock runs only for a write, a clear or reset
    always_ff @(posedge entry_clk) begin
      if (!core_reset_n) begin
        entry_valid <= 1'b0;
      end else begin
        entry_valid <= write_hit;
      end
    end

    always_ff @(posedge entry_clk) begin
      entry_width <= table_write_width;
      entry_base  <= table_write_base;
      entry_regs  <= table_write_regs;
    end

    assign table_valid[slot] = entry_valid;
    assign table_width[slot] = entry_width;
    assign table_base[slot]  = entry_base;
    assign table_regs[slot]  = entry_regs;
  end

endmodule
