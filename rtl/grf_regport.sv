// ----------------------------------------------------------------------------
// grf_regport.sv  Register port, rp_clk side
// ----------------------------------------------------------------------------

module grf_regport (
  input  logic        rp_clk,
  input  logic        rp_reset_n,
  input  logic        scan_en,

  // Register port
  input  logic        rp_req,
  output logic        rp_ack,
  input  logic        rp_write,
  input  logic [7:0]  rp_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // No register has a writable bit above bit 9
  input  logic [31:0] rp_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] rp_rdata,

  // Crossing to the clk side
  output logic        rp_request_level,
  output logic        rp_request_write,
  output logic [7:0]  rp_request_addr,
  output logic [9:0]  rp_request_wdata,
  input  logic        regs_ack_level,
  input  logic [31:0] regs_read_data
);

  logic ack_sync;
  logic ack_reg;
  logic take;
  logic capture;
  logic finish;
  logic request_clk;
  logic read_clk;

  grf_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (rp_clk),
    .data_in  (regs_ack_level),
    .data_out (ack_sync)
  );

  // A new request waits for the acknowledge of the last one to fall. After
  // a reset of this side alone that may still be high from the clk side.
  assign take    = rp_req & ~rp_request_level & ~ack_sync;
  assign capture = rp_request_level & ack_sync & ~ack_reg;
  assign finish  = ack_reg & ~rp_req;

  // Handshake
  always_ff @(posedge rp_clk) begin
    if (!rp_reset_n) begin
      rp_request_level <= 1'b0;
      ack_reg          <= 1'b0;
    end else if (take) begin
      rp_request_level <= 1'b1;
    end else if (capture) begin
      ack_reg <= 1'b1;
    end else if (finish) begin
      rp_request_level <= 1'b0;
      ack_reg          <= 1'b0;
    end
  end

  assign rp_ack = ack_reg & rp_reset_n;

  // Held request
  // Neither gate opens in reset. These registers have no reset value, and
  // the clk side reads them only behind a synchronized level, so a load in
  // reset would change a bus that the other clock may be sampling.
  grf_clock_gate u_request_clock_gate (
    .clk         (rp_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    rp_request_write <= rp_write;
    rp_request_addr  <= rp_addr;
    rp_request_wdata <= rp_wdata[9:0];
  end

  // Read data, held on the clk side while the acknowledge is high
  grf_clock_gate u_read_clock_gate (
    .clk         (rp_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rp_rdata <= regs_read_data;
  end

endmodule
