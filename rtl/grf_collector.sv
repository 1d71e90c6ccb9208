// ----------------------------------------------------------------------------
// grf_collector.sv  Control of one operand collector
// ----------------------------------------------------------------------------

module grf_collector (
  input  logic            clk,
  input  logic            core_reset_n,
  input  logic            scan_en,

  // Binding of a part leaving relocation
  input  logic            bind_valid,
  input  logic [3:0]      bind_slot,
  input  logic [5:0]      bind_tag,
  input  logic [1:0]      bind_part,
  input  logic            bind_error,
  input  logic [2:0]      bind_need,
  input  logic [2:0]      bind_served,
  input  logic [2:0][3:0] bind_bank,
  input  logic [2:0][7:0] bind_row,

  // Retried reads
  input  logic [2:0]      served,
  output logic [2:0]      pending,
  output logic [2:0][3:0] bank,
  output logic [2:0][7:0] row,

  // Operand storage in the slices
  output logic [2:0]      capture_enable,

  // Delivery
  input  logic            unload,
  output logic            busy,
  output logic            complete,
  output logic [3:0]      slot,
  output logic [5:0]      tag,
  output logic [1:0]      part,
  output logic            error,
  output logic [2:0]      zero
);

  logic [2:0] arriving;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      busy     <= 1'b0;
      pending  <= 3'd0;
      arriving <= 3'd0;
    end else if (bind_valid) begin
      busy     <= 1'b1;
      pending  <= bind_need & ~bind_served;
      arriving <= bind_served;
    end else begin
      busy     <= busy & ~unload;
      pending  <= pending & ~served;
      arriving <= served;
    end
  end

  logic bind_clk;

  grf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bind_valid | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (bind_clk)
  );

  always_ff @(posedge bind_clk) begin
    slot  <= bind_slot;
    tag   <= bind_tag;
    part  <= bind_part;
    error <= bind_error;
    zero  <= ~bind_need;
    bank  <= bind_bank;
    row   <= bind_row;
  end

  always @(posedge clk) begin
    if (core_reset_n) begin
      assert (!(bind_valid & busy));
    end
  end

  // Read data arrives in the cycle after the read is granted
  assign capture_enable = arriving | {3{~core_reset_n}};
  assign complete       = busy & ~|pending & ~|arriving;

endmodule
