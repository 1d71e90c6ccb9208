// ----------------------------------------------------------------------------
// macro_clock_gate_tb.sv  Macro clocks run only in access or reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module macro_clock_gate_tb;

  // Clocks
  logic clk    = 1'b0;
  logic rp_clk = 1'b0;
  always #0.5555 clk = ~clk;
  always #5.0    rp_clk = ~rp_clk;

  // Inputs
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
  // Macro probes
  // ==========================================================================

  // Entries 0 to 3 are the banks, 4 to 7 the owner maps of banks 0 to 3
  localparam int MACROS = 8;

  logic [MACROS-1:0] macro_clock;
  logic [MACROS-1:0] macro_access;
  int                clock_rises [MACROS];

  for (genvar bank = 0; bank < 4; bank++) begin : g_probe
    assign macro_clock[bank]      = dut.g_bank[bank].u_bank.bank_clk;
    assign macro_access[bank]     = |dut.g_bank[bank].u_bank.chip_enable;
    assign macro_clock[4 + bank]  = dut.u_owner_map.g_owner[bank].owner_clk;
    assign macro_access[4 + bank] = dut.u_owner_map.g_owner[bank].u_sram.chip_enable;
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_rise
    always @(posedge macro_clock[macro]) begin
      clock_rises[macro]++;
    end
  end

  function automatic string macro_name(int macro);
    if (macro < 4) begin
      return $sformatf("bank %0d", macro);
    end
    return $sformatf("owner map %0d", macro - 4);
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors            = 0;
  int cycles            = 0;
  int stopped_in_reset  = 0;
  int stopped_on_access = 0;
  int ran_idle          = 0;
  int reset_cycles [MACROS];
  int busy_cycles  [MACROS];
  int idle_cycles  [MACROS];
  int shift_cycles [MACROS];

  task automatic report(string text);
    errors++;
    if (errors <= 20) begin
      $display("error: %s at %0t ps", text, $realtime);
    end
  endtask

  // Inputs change at the falling edge of clk, so the enables are sampled
  // late in the low phase and the gated clocks are counted over the rising
  // edge that follows.
  initial begin
    logic              reset_active;
    logic              shift;
    logic [MACROS-1:0] access;

    foreach (clock_rises[macro]) begin
      clock_rises[macro]  = 0;
      reset_cycles[macro] = 0;
      busy_cycles[macro]  = 0;
      idle_cycles[macro]  = 0;
      shift_cycles[macro] = 0;
    end

    forever begin
      @(negedge clk);
      #0.4;
      reset_active = ~dut.core_reset_n;
      shift        = scan_en;
      access       = macro_access;
      foreach (clock_rises[macro]) begin
        clock_rises[macro] = 0;
      end

      @(posedge clk);
      #0.1;
      cycles++;
      for (int macro = 0; macro < MACROS; macro++) begin
        if (clock_rises[macro] > 1) begin
          report($sformatf("%s clock rose %0d times in one cycle", macro_name(macro), clock_rises[macro]));
        end else if ($isunknown(reset_active) || $isunknown(shift) || $isunknown(access[macro])) begin
          report($sformatf("%s access or reset unknown", macro_name(macro)));
        end else if (shift) begin
          shift_cycles[macro]++;
          if (clock_rises[macro] == 0) begin
            report($sformatf("%s clock stopped in shift", macro_name(macro)));
          end
        end else if (reset_active) begin
          reset_cycles[macro]++;
          if (clock_rises[macro] == 0) begin
            stopped_in_reset++;
            report($sformatf("%s clock stopped in core reset", macro_name(macro)));
          end
        end else if (access[macro]) begin
          busy_cycles[macro]++;
          if (clock_rises[macro] == 0) begin
            stopped_on_access++;
            report($sformatf("%s clock stopped on an access", macro_name(macro)));
          end
        end else begin
          idle_cycles[macro]++;
          if (clock_rises[macro] != 0) begin
            ran_idle++;
            report($sformatf("%s clock ran while idle", macro_name(macro)));
          end
        end
      end
    end
  end

  // Transfers
  int parts_delivered   = 0;
  int write_backs_taken = 0;

  always @(negedge clk) begin
    #0.4;
    if (opnd_valid && opnd_ready) begin
      parts_delivered++;
    end
    if (wb_valid && wb_ready) begin
      write_backs_taken++;
    end
  end

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  // Every ready output comes from a register, so its level at the falling
  // edge decides the transfer at the next rising edge.
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_cleared();
    @(negedge clk);
    while (!(op_ready && wb_ready)) begin
      @(negedge clk);
    end
  endtask

  task automatic dispatch(int slot, int width, int regs);
    disp_valid = 1'b1;
    disp_slot  = 4'(slot);
    disp_width = 2'(width);
    disp_regs  = 8'(regs);
    while (!disp_ready) begin
      @(negedge clk);
    end
    if (disp_error) begin
      report($sformatf("dispatch of slot %0d refused", slot));
    end
    @(negedge clk);
    disp_valid = 1'b0;
  endtask

  task automatic release_slot(int slot);
    rel_valid = 1'b1;
    rel_slot  = 4'(slot);
    while (!rel_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    rel_valid = 1'b0;
  endtask

  task automatic operation(int slot, int tag, int enables, int source0, int source1, int source2);
    op_valid  = 1'b1;
    op_slot   = 4'(slot);
    op_tag    = 6'(tag);
    op_src_en = 3'(enables);
    op_src0   = 7'(source0);
    op_src1   = 7'(source1);
    op_src2   = 7'(source2);
    while (!op_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  task automatic write_back(int slot, int register, int part, int mask);
    wb_valid = 1'b1;
    wb_slot  = 4'(slot);
    wb_reg   = 7'(register);
    wb_part  = 2'(part);
    wb_mask  = 8'(mask);
    wb_data  = {8{32'(slot * 256 + register * 4 + part)}};
    while (!wb_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    wb_valid = 1'b0;
  endtask

  task automatic rp_access(bit write, int address, int data);
    @(negedge rp_clk);
    rp_req   = 1'b1;
    rp_write = write;
    rp_addr  = 8'(address);
    rp_wdata = 32'(data);
    while (!rp_ack) begin
      @(negedge rp_clk);
    end
    rp_req = 1'b0;
    while (rp_ack) begin
      @(negedge rp_clk);
    end
  endtask

  // One owner map alone is read through OWNER_SEL and OWNER_DATA
  task automatic owner_read(int bank, int word);
    rp_access(1'b1, 8'h03, (bank << 8) | word);
    rp_access(1'b0, 8'h04, 0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Slot 0 is SIMD8 with 16 registers at granule 0, so registers 0 to 3 sit
  // in banks 0 to 3. Slot 1 is SIMD32 with 4 registers at granule 16, where
  // parts 0 to 3 of register 0 sit in banks 0 to 3.
  task automatic traffic();
    dispatch(0, 0, 16);
    dispatch(1, 2, 4);
    wait_cycles(20);

    for (int register = 0; register < 4; register++) begin
      write_back(0, register, 0, 8'hFF);
      wait_cycles(6);
    end
    write_back(0, 5, 0, 8'h0D);
    wait_cycles(8);
    for (int part = 0; part < 4; part++) begin
      write_back(1, 0, part, 8'hFF);
    end
    wait_cycles(10);

    operation(0, 1, 3'b111, 0, 1, 2);
    wait_cycles(8);
    operation(0, 2, 3'b001, 3, 0, 0);
    wait_cycles(8);
    operation(1, 3, 3'b011, 0, 1, 0);
    wait_cycles(12);

    // An operation against a write-back in one bank
    fork
      operation(0, 4, 3'b001, 0, 0, 0);
      write_back(0, 7, 0, 8'h3C);
    join
    wait_cycles(12);

    owner_read(2, 1);
    wait_cycles(10);
    release_slot(0);
    release_slot(1);
    wait_cycles(20);
  endtask

  // Operations and write-backs are held valid back to back, so the core
  // reset falls while parts and write-backs are in flight.
  task automatic core_reset_in_traffic();
    dispatch(2, 0, 8);
    wait_cycles(4);
    op_valid  = 1'b1;
    op_slot   = 4'd2;
    op_src_en = 3'b111;
    op_src0   = 7'd0;
    op_src1   = 7'd1;
    op_src2   = 7'd2;
    wb_valid  = 1'b1;
    wb_slot   = 4'd2;
    wb_reg    = 7'd3;
    wb_mask   = 8'h0F;
    wait_cycles(9);

    rst_n    = 1'b0;
    op_valid = 1'b0;
    wb_valid = 1'b0;
    wait_cycles(12);
    rst_n = 1'b1;
    wait_cleared();
    wait_cycles(20);
  endtask

  // The request is cut by the register-port reset before or after the core
  // side reads the owner map. Either way the core domain runs on.
  task automatic rp_reset_in_read();
    @(negedge rp_clk);
    rp_write = 1'b1;
    rp_addr  = 8'h03;
    rp_wdata = 32'h0000_0300;
    rp_req   = 1'b1;
    while (!rp_ack) begin
      @(negedge rp_clk);
    end
    rp_req = 1'b0;
    while (rp_ack) begin
      @(negedge rp_clk);
    end

    @(negedge rp_clk);
    rp_write = 1'b0;
    rp_addr  = 8'h04;
    rp_req   = 1'b1;
    repeat (2) @(negedge rp_clk);
    rp_rst_n = 1'b0;
    rp_req   = 1'b0;
    repeat (3) @(negedge rp_clk);
    rp_rst_n = 1'b1;
    repeat (4) @(negedge rp_clk);
    owner_read(3, 0);
    wait_cycles(10);
  endtask

  initial begin
    wait_cycles(30);
    rst_n    = 1'b1;
    rp_rst_n = 1'b1;
    wait_cleared();
    wait_cycles(20);

    traffic();
    core_reset_in_traffic();
    rp_reset_in_read();

    scan_en = 1'b1;
    wait_cycles(8);
    scan_en = 1'b0;
    wait_cycles(10);

    $display("%0d operand parts delivered, %0d write-backs accepted", parts_delivered, write_backs_taken);
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("%-12s reset %4d  busy %4d  idle %4d  shift %2d", macro_name(macro),
               reset_cycles[macro], busy_cycles[macro], idle_cycles[macro], shift_cycles[macro]);
      if (reset_cycles[macro] == 0 || busy_cycles[macro] == 0 || idle_cycles[macro] == 0) begin
        report($sformatf("%s not seen in reset, busy and idle", macro_name(macro)));
      end
    end
    finish();
  end

  // Time-out
  initial begin
    #20us;
    report("time-out");
    finish();
  end

  task automatic finish();
    int reset_total = 0;
    int busy_total  = 0;
    int idle_total  = 0;
    foreach (busy_cycles[macro]) begin
      reset_total += reset_cycles[macro];
      busy_total  += busy_cycles[macro];
      idle_total  += idle_cycles[macro];
    end
    if (errors == 0) begin
      $display("PASS macro_clock_gate: %0d cycles, %0d macro clocks, %0d reset, %0d busy and %0d idle macro cycles",
               cycles, MACROS, reset_total, busy_total, idle_total);
    end else begin
      $display("FAIL macro_clock_gate: %0d errors in %0d cycles, clock stopped in %0d of %0d reset and %0d of %0d busy, ran in %0d of %0d idle macro cycles",
               errors, cycles, stopped_in_reset, reset_total, stopped_on_access, busy_total, ran_idle, idle_total);
    end
    $finish;
  endtask

endmodule
