// ----------------------------------------------------------------------------
// four_state_unreset.sv  Top whose dispatch grant has no reset
// ----------------------------------------------------------------------------

module dawn_grf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [3:0]   disp_slot,
  input  logic [1:0]   disp_width,
  input  logic [7:0]   disp_regs,
  output logic         disp_error,
  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [3:0]   rel_slot,
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [3:0]   op_slot,
  input  logic [5:0]   op_tag,
  input  logic [2:0]   op_src_en,
  input  logic [6:0]   op_src0,
  input  logic [6:0]   op_src1,
  input  logic [6:0]   op_src2,
  output logic         opnd_valid,
  input  logic         opnd_ready,
  output logic [5:0]   opnd_tag,
  output logic [1:0]   opnd_part,
  output logic         opnd_error,
  output logic [255:0] opnd_src0,
  output logic [255:0] opnd_src1,
  output logic [255:0] opnd_src2,
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [3:0]   wb_slot,
  input  logic [6:0]   wb_reg,
  input  logic [1:0]   wb_part,
  input  logic [7:0]   wb_mask,
  input  logic [255:0] wb_data,
  input  logic         rp_clk,
  input  logic         rp_rst_n,
  input  logic         rp_req,
  output logic         rp_ack,
  input  logic         rp_write,
  input  logic [7:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic [31:0]  rp_rdata,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The grant register misses the reset, so it holds its power-on X
  logic grant;
  always_ff @(posedge clk) begin
    grant <= grant | disp_valid;
  end

  assign disp_ready = grant;
  assign disp_error = 1'b0;
  assign rel_ready  = rst_n;
  assign op_ready   = rst_n;
  assign wb_ready   = rst_n;
  assign opnd_valid = 1'b0;
  assign opnd_tag   = '0;
  assign opnd_part  = '0;
  assign opnd_error = 1'b0;
  assign opnd_src0  = '0;
  assign opnd_src1  = '0;
  assign opnd_src2  = '0;
  assign rp_ack     = 1'b0;
  assign rp_rdata   = '0;
  assign scan_out   = '0;

endmodule
