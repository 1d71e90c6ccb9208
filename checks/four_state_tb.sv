// ----------------------------------------------------------------------------
// four_state_tb.sv  Control outputs known during and after each reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  // Clocks
  logic clk    = 1'b0;
  logic rp_clk = 1'b0;
  always #0.5555 clk = ~clk;
  always #5.0    rp_clk = ~rp_clk;

  // Idle inputs
  logic         rst_n      = 1'b0;
  logic         rp_rst_n   = 1'b0;
  logic         disp_valid = 1'b0;
  logic [3:0]   disp_slot  = '0;
  logic [1:0]   disp_width = '0;
  logic [7:0]   disp_regs  = '0;
  logic         rel_valid  = 1'b0;
  logic [3:0]   rel_slot   = '0;
  logic         op_valid   = 1'b0;
  logic [3:0]   op_slot    = '0;
  logic [5:0]   op_tag     = '0;
  logic [2:0]   op_src_en  = '0;
  logic [6:0]   op_src0    = '0;
  logic [6:0]   op_src1    = '0;
  logic [6:0]   op_src2    = '0;
  logic         opnd_ready = 1'b1;
  logic         wb_valid   = 1'b0;
  logic [3:0]   wb_slot    = '0;
  logic [6:0]   wb_reg     = '0;
  logic [1:0]   wb_part    = '0;
  logic [7:0]   wb_mask    = '0;
  logic [255:0] wb_data    = '0;
  logic         rp_req     = 1'b0;
  logic         rp_write   = 1'b0;
  logic [7:0]   rp_addr    = '0;
  logic [31:0]  rp_wdata   = '0;
  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;

  // Outputs
  logic         disp_ready;
  logic         disp_error;
  logic         rel_ready;
  logic         op_ready;
  logic         opnd_valid;
  logic [5:0]   opnd_tag;
  logic [1:0]   opnd_part;
  logic         opnd_error;
  logic [255:0] opnd_src0;
  logic [255:0] opnd_src1;
  logic [255:0] opnd_src2;
  logic         wb_ready;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic [7:0]   scan_out;

  dawn_grf dut (.*);

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;
  int checks = 0;

  task automatic expect_known(string name, logic [7:0] value, string phase);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("unknown %s = %b %s at %0t ps", name, value, phase, $realtime);
    end
  endtask

  task automatic check_handshakes(string phase);
    expect_known("disp_ready", disp_ready, phase);
    expect_known("rel_ready",  rel_ready,  phase);
    expect_known("op_ready",   op_ready,   phase);
    expect_known("wb_ready",   wb_ready,   phase);
    expect_known("opnd_valid", opnd_valid, phase);
    expect_known("rp_ack",     rp_ack,     phase);
  endtask

  task automatic check_controls(string phase);
    check_handshakes(phase);
    expect_known("disp_error", disp_error, phase);
    expect_known("opnd_tag",   opnd_tag,   phase);
    expect_known("opnd_part",  opnd_part,  phase);
    expect_known("opnd_error", opnd_error, phase);
  endtask

  // Handshakes on every clk edge while a reset is held, every control output
  // from a few cycles after its release until well past the owner-map clear
  task automatic hold_reset(string phase, int cycles);
    repeat (3) @(negedge clk);
    repeat (cycles) begin
      @(negedge clk);
      check_handshakes({"during ", phase});
    end
  endtask

  task automatic after_release(string phase);
    repeat (4) @(negedge clk);
    repeat (200) begin
      @(negedge clk);
      check_controls({"after ", phase});
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    hold_reset("power-on reset", 40);
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    after_release("power-on reset");

    #0.3 rst_n = 1'b0;
    hold_reset("core reset", 20);
    #0.2 rst_n = 1'b1;
    after_release("core reset");

    #2.7 rp_rst_n = 1'b0;
    hold_reset("register-port reset", 40);
    #1.9 rp_rst_n = 1'b1;
    after_release("register-port reset");

    if (errors == 0) begin
      $display("PASS four_state: %0d checks, no unknown control output", checks);
    end else begin
      $display("FAIL four_state: %0d unknown of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
