// ----------------------------------------------------------------------------
// scan_stuck_flop.v  Scan netlist with one flop held out of shift
// ----------------------------------------------------------------------------

module dawn_grf (clk, rst_n, rp_clk, rp_rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input rp_clk;
  input rp_rst_n;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire chain0_stage0;
  wire chain0_stage1;
  wire chain1_stage0;
  wire chain1_stage1;
  wire chain2_stage0;
  wire chain2_stage1;
  wire chain3_stage0;
  wire chain3_stage1;
  wire chain4_stage0;
  wire chain4_stage1;
  wire chain5_stage0;
  wire chain5_stage1;
  wire chain6_stage0;
  wire chain6_stage1;
  wire chain7_stage0;
  wire chain7_stage1;

  // Chain 2 stage 1 has its scan enable tied low, so it takes D and breaks the shift
  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_stage0));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain0_stage0),
    .QN(chain0_stage1));
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain0_stage1),
    .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_stage0));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain1_stage0),
    .QN(chain1_stage1));
  SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain1_stage1),
    .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(chain2_stage0));
  SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk),
    .D(1'b0),
    .SE(1'b0),
    .SI(chain2_stage0),
    .QN(chain2_stage1));
  SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain2_stage1),
    .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(chain3_stage0));
  SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain3_stage0),
    .QN(chain3_stage1));
  SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain3_stage1),
    .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(chain4_stage0));
  SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain4_stage0),
    .QN(chain4_stage1));
  SDFHx1_ASAP7_75t_L chain4_flop2 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain4_stage1),
    .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(chain5_stage0));
  SDFHx1_ASAP7_75t_L chain5_flop1 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain5_stage0),
    .QN(chain5_stage1));
  SDFHx1_ASAP7_75t_L chain5_flop2 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain5_stage1),
    .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[6]),
    .QN(chain6_stage0));
  SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain6_stage0),
    .QN(chain6_stage1));
  SDFHx1_ASAP7_75t_L chain6_flop2 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain6_stage1),
    .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[7]),
    .QN(chain7_stage0));
  SDFHx1_ASAP7_75t_L chain7_flop1 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain7_stage0),
    .QN(chain7_stage1));
  SDFHx1_ASAP7_75t_L chain7_flop2 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain7_stage1),
    .QN(scan_out[7]));
endmodule
