// ----------------------------------------------------------------------------
// grf_order_tb.sv  Directed request-order tests of dawn_grf
// ----------------------------------------------------------------------------

module grf_order_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         rp_clk      = 1'b0;
  logic         rp_rst_n    = 1'b0;

  logic         disp_valid  = 1'b0;
  logic [3:0]   disp_slot   = '0;
  logic [1:0]   disp_width  = '0;
  logic [7:0]   disp_regs   = '0;
  logic         rel_valid   = 1'b0;
  logic [3:0]   rel_slot    = '0;
  logic         op_valid    = 1'b0;
  logic [3:0]   op_slot     = '0;
  logic [5:0]   op_tag      = '0;
  logic [2:0]   op_src_en   = '0;
  logic [6:0]   op_src0     = '0;
  logic [6:0]   op_src1     = '0;
  logic [6:0]   op_src2     = '0;
  logic         opnd_ready  = 1'b1;
  logic         wb_valid    = 1'b0;
  logic [3:0]   wb_slot     = '0;
  logic [6:0]   wb_reg      = '0;
  logic [1:0]   wb_part     = '0;
  logic [7:0]   wb_mask     = '0;
  logic [255:0] wb_data     = '0;
  logic         rp_req      = 1'b0;
  logic         rp_write    = 1'b0;
  logic [7:0]   rp_addr     = '0;
  logic [31:0]  rp_wdata    = '0;
  logic         scan_en     = 1'b0;
  logic [7:0]   scan_in     = '0;

  wire          disp_ready;
  wire          disp_error;
  wire          rel_ready;
  wire          op_ready;
  wire          opnd_valid;
  wire  [5:0]   opnd_tag;
  wire  [1:0]   opnd_part;
  wire          opnd_error;
  wire  [255:0] opnd_src0;
  wire  [255:0] opnd_src1;
  wire  [255:0] opnd_src2;
  wire          wb_ready;
  wire          rp_ack;
  wire  [31:0]  rp_rdata;
  wire  [7:0]   scan_out;

  dawn_grf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rp_clk     (rp_clk),
    .rp_rst_n   (rp_rst_n),
    .disp_valid (disp_valid),
    .disp_ready (disp_ready),
    .disp_slot  (disp_slot),
    .disp_width (disp_width),
    .disp_regs  (disp_regs),
    .disp_error (disp_error),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_slot   (rel_slot),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_slot    (op_slot),
    .op_tag     (op_tag),
    .op_src_en  (op_src_en),
    .op_src0    (op_src0),
    .op_src1    (op_src1),
    .op_src2    (op_src2),
    .opnd_valid (opnd_valid),
    .opnd_ready (opnd_ready),
    .opnd_tag   (opnd_tag),
    .opnd_part  (opnd_part),
    .opnd_error (opnd_error),
    .opnd_src0  (opnd_src0),
    .opnd_src1  (opnd_src1),
    .opnd_src2  (opnd_src2),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .wb_slot    (wb_slot),
    .wb_reg     (wb_reg),
    .wb_part    (wb_part),
    .wb_mask    (wb_mask),
    .wb_data    (wb_data),
    .rp_req     (rp_req),
    .rp_ack     (rp_ack),
    .rp_write   (rp_write),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_rdata   (rp_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================
  localparam int        RP_PERIOD_PS    = 10000;
  localparam int        RP_DRIVE_PS     = 1000;
  localparam int        RP_SAMPLE_PS    = 9000;
  localparam int        RP_TIMEOUT      = 60;
  localparam int        READY_TIMEOUT   = 400;
  localparam int        SCENARIO_CYCLES = 100;
  localparam realtime   WATCHDOG_TIME   = 200us;

  localparam bit [7:0]  ADDR_STATUS     = 8'h01;
  localparam bit [7:0]  ADDR_ERROR      = 8'h02;
  localparam bit [7:0]  ADDR_OWNER_SEL  = 8'h03;
  localparam bit [7:0]  ADDR_THREAD     = 8'h10;
  localparam bit [7:0]  ADDR_FREE       = 8'h20;
  localparam bit [31:0] REL_FREE        = 32'h0000_0008;

  string test_name  = "release_before_grant";
  real   period_ns  = 1.111;
  int    period_ps  = 1111;
  int    drive_ps   = 222;
  int    sample_ps  = 944;
  bit    clocks_set = 1'b0;

  int    misses     = 0;
  int    checks     = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void miss(input string text);
    misses++;
    $display("BENCH FAIL: %s", text);
  endfunction

  function automatic bit check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      miss(text);
    end
    return condition;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "release_before_grant";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    period_ps  = int'(period_ns * 1000.0);
    drive_ps   = period_ps / 5;
    sample_ps  = period_ps * 85 / 100;
    clocks_set = 1'b1;
    forever begin
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  // The low phase is stretched once by rp_stretch_ps when a test asks for
  // it, so that a later rp_clk edge falls at a chosen time. The request
  // must be made while rp_clk is high.
  int rp_stretch_ps = 0;

  initial begin
    #3300ps;
    forever begin
      rp_clk = 1'b1;
      #((RP_PERIOD_PS / 2) * 1ps) rp_clk = 1'b0;
      #((RP_PERIOD_PS / 2 + rp_stretch_ps) * 1ps);
      rp_stretch_ps = 0;
    end
  end

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // ==========================================================================
  // Cycle monitor
  // ==========================================================================
  // Cycle n starts at clk edge n. op_ready is sampled late in each cycle,
  // and ready_rise_cycle keeps the edge that last raised it.
  int     cycle            = 0;
  longint edge_ps          = 0;
  int     ready_rise_cycle = -1;
  bit     op_ready_seen    = 1'b0;

  initial begin
    wait (clocks_set);
    forever begin
      @(posedge clk);
      cycle++;
      edge_ps = now_ps();
      #(sample_ps * 1ps);
      if (op_ready && !op_ready_seen) begin
        ready_rise_cycle = cycle;
      end
      op_ready_seen = op_ready;
    end
  end

  // Inputs change 20% of a period after an edge and outputs are read at 85%
  task automatic next_drive();
    @(posedge clk);
    #(drive_ps * 1ps);
  endtask

  task automatic to_sample();
    #((sample_ps - drive_ps) * 1ps);
  endtask

  // ==========================================================================
  // Core reset and dispatch
  // ==========================================================================
  // rst_n is held low over three edges and rises at the drive point after
  // edge release_cycle
  task automatic core_reset_pulse(output int release_cycle);
    next_drive();
    rst_n            = 1'b0;
    ready_rise_cycle = -1;
    repeat (3) next_drive();
    rst_n         = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic wait_ready();
    int start;
    start = cycle;
    while (ready_rise_cycle < 0 && cycle < start + READY_TIMEOUT) begin
      next_drive();
    end
    void'(check(ready_rise_cycle >= 0, "op_ready did not rise after the core reset"));
  endtask

  task automatic dispatch_wait(input int slot, input bit [1:0] width, input int regs,
                               output bit granted);
    int waited;
    next_drive();
    disp_valid = 1'b1;
    disp_slot  = 4'(slot);
    disp_width = width;
    disp_regs  = 8'(regs);
    granted    = 1'b0;
    waited     = 0;
    forever begin
      to_sample();
      if (disp_ready) begin
        granted = !disp_error;
        break;
      end
      if (++waited > READY_TIMEOUT) begin
        miss($sformatf("dispatch of slot %0d not decided", slot));
        break;
      end
      next_drive();
    end
    next_drive();
    disp_valid = 1'b0;
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================
  // Four-phase access, driven 1 ns after an rp_clk edge and read 1 ns before
  // the next one
  task automatic rp_read(input bit [7:0] address, output bit [31:0] value, output bit done);
    int waited;
    value = '0;
    done  = 1'b0;
    @(posedge rp_clk);
    #(RP_DRIVE_PS * 1ps);
    rp_req   = 1'b1;
    rp_write = 1'b0;
    rp_addr  = address;
    rp_wdata = '0;

    // Acknowledge high
    waited = 0;
    forever begin
      #((RP_SAMPLE_PS - RP_DRIVE_PS) * 1ps);
      if (rp_ack) begin
        value = rp_rdata;
        break;
      end
      if (++waited > RP_TIMEOUT) begin
        miss($sformatf("register port: no acknowledge for address %02h", address));
        rp_req = 1'b0;
        return;
      end
      @(posedge rp_clk);
      #(RP_DRIVE_PS * 1ps);
    end
    @(posedge rp_clk);
    #(RP_DRIVE_PS * 1ps);
    rp_req = 1'b0;

    // Acknowledge low
    waited = 0;
    forever begin
      #((RP_SAMPLE_PS - RP_DRIVE_PS) * 1ps);
      if (!rp_ack) begin
        break;
      end
      if (++waited > RP_TIMEOUT) begin
        miss($sformatf("register port: acknowledge stuck high for address %02h", address));
        return;
      end
      @(posedge rp_clk);
      #(RP_DRIVE_PS * 1ps);
    end
    done = 1'b1;
  endtask

  // ==========================================================================
  // Test release_before_grant
  // ==========================================================================
  // Slot 0 holds granules 0 to 175, so an 8-granule dispatch of slot 3 ends
  // in chunk 5 and is granted in cycle 7 + 5 when alone. A release of the
  // free slot 3 is raised in cycle K of that dispatch.
  localparam int        HOLDER_SLOT     = 0;
  localparam int        HOLDER_REGS     = 44;
  localparam int        HOLDER_SIZE     = HOLDER_REGS * 4;
  localparam int        TEST_SLOT       = 3;
  localparam int        TEST_REGS       = 8;
  localparam int        TEST_BASE       = HOLDER_SIZE;
  localparam int        GRANT_CYCLE     = 12;
  localparam int        LAST_K          = 12;
  localparam bit [31:0] HOLDER_THREAD   = {1'b1, 1'b0, 2'd2, 2'd0, 10'd0, 6'd0, 10'(HOLDER_SIZE)};
  localparam bit [31:0] TEST_THREAD     = {1'b1, 1'b0, 2'd0, 2'd0, 10'(TEST_BASE), 6'd0, 10'(TEST_REGS)};

  // An 8-register dispatch of slot 3 from cycle 0 and a release of
  // release_slot from cycle k, each held until its transfer. Cycles are -1
  // when no transfer came within the scenario.
  task automatic dispatch_and_release(input int k, input int release_slot, output int disp_cycle,
                                      output int rel_cycle, output int disp_pulses,
                                      output int rel_pulses, output bit disp_refused);
    disp_cycle   = -1;
    rel_cycle    = -1;
    disp_pulses  = 0;
    rel_pulses   = 0;
    disp_refused = 1'b0;
    next_drive();
    for (int step = 0; step < SCENARIO_CYCLES; step++) begin
      if (step == 0) begin
        disp_valid = 1'b1;
        disp_slot  = 4'(TEST_SLOT);
        disp_width = 2'd0;
        disp_regs  = 8'(TEST_REGS);
      end
      if (step == k) begin
        rel_valid = 1'b1;
        rel_slot  = 4'(release_slot);
      end
      to_sample();
      if (disp_ready) begin
        disp_pulses++;
        if (disp_valid && disp_cycle < 0) begin
          disp_cycle   = step;
          disp_refused = disp_error;
        end
      end
      if (rel_ready) begin
        rel_pulses++;
        if (rel_valid && rel_cycle < 0) begin
          rel_cycle = step;
        end
      end
      next_drive();
      if (disp_cycle == step) begin
        disp_valid = 1'b0;
      end
      if (rel_cycle == step) begin
        rel_valid = 1'b0;
      end
    end
    disp_valid = 1'b0;
    rel_valid  = 1'b0;
  endtask

  task automatic release_before_grant_case(input int k);
    int        release_cycle;
    int        disp_cycle;
    int        rel_cycle;
    int        disp_pulses;
    int        rel_pulses;
    bit        disp_refused;
    bit        granted;
    bit        release_first;
    bit        good;
    bit [4:0]  read_done;
    bit [31:0] thread_word;
    bit [31:0] holder_word;
    bit [31:0] error_word;
    bit [31:0] status_word;
    bit [31:0] free_word;
    bit [31:0] expect_thread;
    bit [31:0] expect_error;
    bit [31:0] expect_status;
    bit [31:0] expect_free;
    string     outcome;

    // Fresh core and the holder thread
    core_reset_pulse(release_cycle);
    wait_ready();
    dispatch_wait(HOLDER_SLOT, 2'd2, HOLDER_REGS, granted);
    void'(check(granted, $sformatf("K=%0d: dispatch of the holder slot refused", k)));
    repeat (40) next_drive();

    // Dispatch from cycle 0, release from cycle K
    dispatch_and_release(k, TEST_SLOT, disp_cycle, rel_cycle, disp_pulses, rel_pulses,
                         disp_refused);

    // State after both requests
    rp_read(ADDR_THREAD + 8'(TEST_SLOT), thread_word, read_done[0]);
    rp_read(ADDR_THREAD + 8'(HOLDER_SLOT), holder_word, read_done[1]);
    rp_read(ADDR_ERROR, error_word, read_done[2]);
    rp_read(ADDR_STATUS, status_word, read_done[3]);
    rp_read(ADDR_FREE + 8'(TEST_BASE / 32), free_word, read_done[4]);

    // The found run is decided in cycle 11 from the edge that starts it, so
    // a release raised up to cycle 10 is decided first and finds the slot
    // free. A later one is first seen at the grant edge and frees the new
    // thread.
    release_first = k < GRANT_CYCLE - 1;
    if (release_first) begin
      expect_thread = TEST_THREAD;
      expect_error  = REL_FREE;
      expect_status = {1'b1, 10'd0, 5'd2, 5'd0, 11'(1024 - HOLDER_SIZE - TEST_REGS)};
      expect_free   = 32'hFF00_0000;
    end else begin
      expect_thread = '0;
      expect_error  = '0;
      expect_status = {1'b1, 10'd0, 5'd1, 5'd0, 11'(1024 - HOLDER_SIZE)};
      expect_free   = 32'hFFFF_0000;
    end

    good = check(&read_done, $sformatf("K=%0d: a register read was not completed", k));
    good &= check(disp_cycle >= 0 && rel_cycle >= 0,
                  $sformatf("K=%0d: dispatch decided in cycle %0d, release in cycle %0d (-1 never)",
                            k, disp_cycle, rel_cycle));
    good &= check(disp_pulses == 1 && !disp_refused,
                  $sformatf("K=%0d: disp_ready high %0d cycles, disp_error %b", k, disp_pulses,
                            disp_refused));
    good &= check(rel_pulses == 1, $sformatf("K=%0d: rel_ready high %0d cycles", k, rel_pulses));
    if (release_first) begin
      good &= check(rel_cycle >= 0 && rel_cycle < disp_cycle,
                    $sformatf("K=%0d: release in cycle %0d is not ahead of the grant in cycle %0d",
                              k, rel_cycle, disp_cycle));
    end else begin
      good &= check(disp_cycle == GRANT_CYCLE && rel_cycle > disp_cycle,
                    $sformatf("K=%0d: grant in cycle %0d (expected %0d), release in cycle %0d",
                              k, disp_cycle, GRANT_CYCLE, rel_cycle));
    end
    good &= check(thread_word == expect_thread,
                  $sformatf("K=%0d: THREAD %0d reads %08h, expected %08h", k, TEST_SLOT,
                            thread_word, expect_thread));
    good &= check(holder_word == HOLDER_THREAD,
                  $sformatf("K=%0d: THREAD %0d reads %08h, expected %08h", k, HOLDER_SLOT,
                            holder_word, HOLDER_THREAD));
    good &= check(error_word == expect_error,
                  $sformatf("K=%0d: ERROR reads %08h, expected %08h", k, error_word, expect_error));
    good &= check(status_word == expect_status,
                  $sformatf("K=%0d: STATUS reads %08h, expected %08h", k, status_word,
                            expect_status));
    good &= check(free_word == expect_free,
                  $sformatf("K=%0d: FREE word %0d reads %08h, expected %08h", k, TEST_BASE / 32,
                            free_word, expect_free));

    if (rel_cycle >= 0 && disp_cycle >= 0 && rel_cycle < disp_cycle) begin
      outcome = "release first";
    end else begin
      outcome = "grant first";
    end
    $display("release_before_grant: K=%-2d rel_ready cycle %2d, disp_ready cycle %2d (%s), THREAD3 %08h ERROR %03h STATUS %08h FREE5 %08h  %s",
             k, rel_cycle, disp_cycle, outcome, thread_word, error_word, status_word, free_word,
             good ? "PASS" : "FAIL");
  endtask

  task automatic run_release_before_grant();
    for (int k = 0; k <= LAST_K; k++) begin
      release_before_grant_case(k);
    end
  endtask

  // ==========================================================================
  // Test other_release_before_grant
  // ==========================================================================
  // Slot 1 holds granules 0 to 7 and slot 0 granules 8 to 183, so an
  // 8-granule dispatch of slot 3 finds its first fit at 184, in chunk 5, and
  // is granted in cycle 7 + 5 when alone. A release of slot 1 is raised in
  // cycle K of that dispatch. A release decided first frees granules 0 to 7,
  // and the search that starts again grants them to slot 3. A release first
  // seen at the grant edge leaves slot 3 at 184.
  localparam int        OTHER_SLOT      = 1;
  localparam int        OTHER_REGS      = 8;
  localparam bit [31:0] MOVED_HOLDER    = {1'b1, 1'b0, 2'd2, 2'd0, 10'(OTHER_REGS), 6'd0, 10'(HOLDER_SIZE)};
  localparam bit [31:0] LOW_THREAD      = {1'b1, 1'b0, 2'd0, 2'd0, 10'd0, 6'd0, 10'(TEST_REGS)};
  localparam bit [31:0] HIGH_THREAD     = {1'b1, 1'b0, 2'd0, 2'd0, 10'(OTHER_REGS + HOLDER_SIZE), 6'd0, 10'(TEST_REGS)};

  task automatic other_release_case(input int k);
    int        release_cycle;
    int        disp_cycle;
    int        rel_cycle;
    int        disp_pulses;
    int        rel_pulses;
    bit        disp_refused;
    bit        granted;
    bit        release_first;
    bit        good;
    bit [5:0]  read_done;
    bit [31:0] thread_word;
    bit [31:0] other_word;
    bit [31:0] holder_word;
    bit [31:0] error_word;
    bit [31:0] free0_word;
    bit [31:0] free5_word;

    // Fresh core, slot 1 at 0 and slot 0 at 8
    core_reset_pulse(release_cycle);
    wait_ready();
    dispatch_wait(OTHER_SLOT, 2'd0, OTHER_REGS, granted);
    void'(check(granted, $sformatf("K=%0d: dispatch of slot %0d refused", k, OTHER_SLOT)));
    repeat (20) next_drive();
    dispatch_wait(HOLDER_SLOT, 2'd2, HOLDER_REGS, granted);
    void'(check(granted, $sformatf("K=%0d: dispatch of the holder slot refused", k)));
    repeat (40) next_drive();

    // Dispatch from cycle 0, release of slot 1 from cycle K
    dispatch_and_release(k, OTHER_SLOT, disp_cycle, rel_cycle, disp_pulses, rel_pulses,
                         disp_refused);

    rp_read(ADDR_THREAD + 8'(TEST_SLOT), thread_word, read_done[0]);
    rp_read(ADDR_THREAD + 8'(OTHER_SLOT), other_word, read_done[1]);
    rp_read(ADDR_THREAD + 8'(HOLDER_SLOT), holder_word, read_done[2]);
    rp_read(ADDR_ERROR, error_word, read_done[3]);
    rp_read(ADDR_FREE, free0_word, read_done[4]);
    rp_read(ADDR_FREE + 8'd5, free5_word, read_done[5]);

    // As in release_before_grant, the found run is decided in cycle 11
    release_first = k < GRANT_CYCLE - 1;

    good = check(&read_done, $sformatf("K=%0d: a register read was not completed", k));
    good &= check(disp_pulses == 1 && !disp_refused && rel_pulses == 1,
                  $sformatf("K=%0d: disp_ready high %0d cycles, disp_error %b, rel_ready high %0d cycles",
                            k, disp_pulses, disp_refused, rel_pulses));
    if (release_first) begin
      good &= check(rel_cycle >= 0 && rel_cycle < disp_cycle,
                    $sformatf("K=%0d: release in cycle %0d is not ahead of the grant in cycle %0d",
                              k, rel_cycle, disp_cycle));
    end else begin
      good &= check(disp_cycle == GRANT_CYCLE && rel_cycle > disp_cycle,
                    $sformatf("K=%0d: grant in cycle %0d (expected %0d), release in cycle %0d",
                              k, disp_cycle, GRANT_CYCLE, rel_cycle));
    end
    good &= check(thread_word == (release_first ? LOW_THREAD : HIGH_THREAD),
                  $sformatf("K=%0d: THREAD %0d reads %08h, expected %08h", k, TEST_SLOT,
                            thread_word, release_first ? LOW_THREAD : HIGH_THREAD));
    good &= check(other_word == 32'h0 && holder_word == MOVED_HOLDER && error_word == 32'h0,
                  $sformatf("K=%0d: THREAD %0d reads %08h, THREAD %0d %08h (expected %08h), ERROR %08h",
                            k, OTHER_SLOT, other_word, HOLDER_SLOT, holder_word, MOVED_HOLDER,
                            error_word));
    good &= check(free0_word == (release_first ? 32'h0 : 32'h0000_00FF) &&
                  free5_word == (release_first ? 32'hFF00_0000 : 32'h0),
                  $sformatf("K=%0d: FREE words 0 and 5 read %08h and %08h", k, free0_word,
                            free5_word));
    $display("other_release_before_grant: K=%-2d rel_ready cycle %2d, disp_ready cycle %2d, THREAD3 %08h FREE0 %08h FREE5 %08h  %s",
             k, rel_cycle, disp_cycle, thread_word, free0_word, free5_word, good ? "PASS" : "FAIL");
  endtask

  task automatic run_other_release_before_grant();
    for (int k = 0; k <= LAST_K; k++) begin
      other_release_case(k);
    end
  endtask

  // ==========================================================================
  // Test held_release_before_grant
  // ==========================================================================
  // Slot 0 holds granules 0 to 175 and slot 3 is free. With opnd_ready low,
  // an operation on slot 3 is accepted before cycle 0, and its one OP_FREE
  // part is held at the operand pins. rel_valid rises with rel_slot 3 in
  // cycle 0, so the release waits for that part. disp_valid rises with
  // disp_slot 3 (8 granules, first fit at 176) in cycle D, and opnd_ready
  // rises in cycle L. The release is presented before any edge that could
  // raise disp_ready, so it is decided first and sets REL_FREE, and the
  // dispatch is then granted at base 176 (interface specification, section
  // 8, dispatch and release of one slot). A dispatch with disp_width 3
  // raised in cycle 0 or later is refused with DISP_WIDTH, also only after
  // the release.
  localparam int        HELD_FIRST_D    = -3;
  localparam int        HELD_LAST_D     = 4;
  localparam int        HELD_LENGTHS    = 6;
  localparam int        HELD_L [HELD_LENGTHS] = '{3, 8, 12, 16, 23, 39};
  localparam int        HELD_OP_CYCLE   = -6;
  localparam int        HELD_LAST_STEP  = 130;
  localparam bit [5:0]  HELD_TAG        = 6'h2D;
  // A refusal is decided in the cycle after the request is registered, so a
  // bad request raised before cycle 0 is refused before the release is
  // presented, as section 8 allows
  localparam int        BAD_WIDTH_FIRST_D = 0;
  localparam int        BAD_WIDTH_L     = 23;
  localparam bit [31:0] DISP_WIDTH      = 32'h0000_0001;
  localparam bit [31:0] OP_FREE         = 32'h0000_0010;

  task automatic held_release_case(input int d, input int l, input bit bad_width);
    int        release_cycle;
    int        first_step;
    int        op_cycle;
    int        part_cycle;
    int        disp_cycle;
    int        rel_cycle;
    int        disp_pulses;
    int        rel_pulses;
    int        part_count;
    bit        part_good;
    bit        part_presented;
    bit        disp_refused;
    bit        granted;
    bit        good;
    bit [4:0]  read_done;
    bit [31:0] thread_word;
    bit [31:0] holder_word;
    bit [31:0] error_word;
    bit [31:0] status_word;
    bit [31:0] free_word;
    bit [31:0] expect_status;
    bit [31:0] expect_thread;
    bit [31:0] expect_error;
    bit [31:0] expect_free;
    string     name;

    name = $sformatf("D=%0d L=%0d%s", d, l, bad_width ? " width 3" : "");

    // Fresh core and the holder thread
    core_reset_pulse(release_cycle);
    wait_ready();
    dispatch_wait(HOLDER_SLOT, 2'd2, HOLDER_REGS, granted);
    void'(check(granted, $sformatf("%s: dispatch of the holder slot refused", name)));
    repeat (40) next_drive();

    op_cycle       = -99;
    part_cycle     = -99;
    disp_cycle     = -99;
    rel_cycle      = -99;
    disp_pulses    = 0;
    rel_pulses     = 0;
    part_count     = 0;
    part_good      = 1'b1;
    part_presented = 1'b0;
    disp_refused   = 1'b0;
    opnd_ready     = 1'b0;
    first_step     = HELD_OP_CYCLE < d ? HELD_OP_CYCLE : d;
    next_drive();
    for (int step = first_step; step <= HELD_LAST_STEP; step++) begin
      if (step == HELD_OP_CYCLE) begin
        op_valid  = 1'b1;
        op_slot   = 4'(TEST_SLOT);
        op_tag    = HELD_TAG;
        op_src_en = 3'b111;
        op_src0   = 7'd0;
        op_src1   = 7'd1;
        op_src2   = 7'd2;
      end
      if (step == 0) begin
        rel_valid = 1'b1;
        rel_slot  = 4'(TEST_SLOT);
      end
      if (step == d) begin
        disp_valid = 1'b1;
        disp_slot  = 4'(TEST_SLOT);
        disp_width = bad_width ? 2'd3 : 2'd0;
        disp_regs  = 8'(TEST_REGS);
      end
      if (step == l) begin
        opnd_ready = 1'b1;
      end
      to_sample();
      if (op_valid && op_ready && op_cycle == -99) begin
        op_cycle = step;
      end
      if (step == -1) begin
        part_presented = opnd_valid;
      end
      if (opnd_valid && opnd_ready) begin
        part_count++;
        part_cycle = step;
        part_good &= opnd_tag == HELD_TAG && opnd_part == 2'd0 && opnd_error &&
                     opnd_src0 == '0 && opnd_src1 == '0 && opnd_src2 == '0;
      end
      if (disp_ready) begin
        disp_pulses++;
        if (disp_valid && disp_cycle == -99) begin
          disp_cycle   = step;
          disp_refused = disp_error;
        end
      end
      if (rel_ready) begin
        rel_pulses++;
        if (rel_valid && rel_cycle == -99) begin
          rel_cycle = step;
        end
      end
      next_drive();
      if (op_cycle == step) begin
        op_valid = 1'b0;
      end
      if (disp_cycle == step) begin
        disp_valid = 1'b0;
      end
      if (rel_cycle == step) begin
        rel_valid = 1'b0;
      end
    end
    op_valid   = 1'b0;
    disp_valid = 1'b0;
    rel_valid  = 1'b0;
    opnd_ready = 1'b1;

    // State after both requests
    rp_read(ADDR_THREAD + 8'(TEST_SLOT), thread_word, read_done[0]);
    rp_read(ADDR_THREAD + 8'(HOLDER_SLOT), holder_word, read_done[1]);
    rp_read(ADDR_ERROR, error_word, read_done[2]);
    rp_read(ADDR_STATUS, status_word, read_done[3]);
    rp_read(ADDR_FREE + 8'(TEST_BASE / 32), free_word, read_done[4]);

    if (bad_width) begin
      expect_thread = '0;
      expect_error  = REL_FREE | OP_FREE | DISP_WIDTH;
      expect_status = {1'b1, 10'd0, 5'd1, 5'd0, 11'(1024 - HOLDER_SIZE)};
      expect_free   = 32'hFFFF_0000;
    end else begin
      expect_thread = TEST_THREAD;
      expect_error  = REL_FREE | OP_FREE;
      expect_status = {1'b1, 10'd0, 5'd2, 5'd0, 11'(1024 - HOLDER_SIZE - TEST_REGS)};
      expect_free   = 32'hFF00_0000;
    end

    good = check(&read_done, $sformatf("%s: a register read was not completed", name));
    good &= check(op_cycle > -99 && op_cycle < 0 && part_presented,
                  $sformatf("%s: operation accepted in cycle %0d, part at the pins in cycle -1: %b",
                            name, op_cycle, part_presented));
    good &= check(part_count == 1 && part_good && part_cycle == l,
                  $sformatf("%s: %0d parts, last in cycle %0d (expected one OP_FREE part in %0d)",
                            name, part_count, part_cycle, l));
    good &= check(disp_cycle > -99 && rel_cycle > -99,
                  $sformatf("%s: dispatch decided in cycle %0d, release in cycle %0d (-99 never)",
                            name, disp_cycle, rel_cycle));
    good &= check(disp_pulses == 1 && disp_refused == bad_width,
                  $sformatf("%s: disp_ready high %0d cycles, disp_error %b", name, disp_pulses,
                            disp_refused));
    good &= check(rel_pulses == 1, $sformatf("%s: rel_ready high %0d cycles", name, rel_pulses));
    good &= check(rel_cycle > part_cycle && rel_cycle < disp_cycle,
                  $sformatf("%s: part leaves in cycle %0d, release in cycle %0d, dispatch decided in cycle %0d",
                            name, part_cycle, rel_cycle, disp_cycle));
    // Once the release of the free slot is decided, the search starts again
    // and ends in chunk 5, as for a dispatch presented in the release's cycle
    good &= check(disp_cycle <= rel_cycle + GRANT_CYCLE,
                  $sformatf("%s: grant in cycle %0d, later than %0d cycles after the release in %0d",
                            name, disp_cycle, GRANT_CYCLE, rel_cycle));
    good &= check(thread_word == expect_thread,
                  $sformatf("%s: THREAD %0d reads %08h, expected %08h", name, TEST_SLOT,
                            thread_word, expect_thread));
    good &= check(holder_word == HOLDER_THREAD,
                  $sformatf("%s: THREAD %0d reads %08h, expected %08h", name, HOLDER_SLOT,
                            holder_word, HOLDER_THREAD));
    good &= check(error_word == expect_error,
                  $sformatf("%s: ERROR reads %08h, expected %08h", name, error_word,
                            expect_error));
    good &= check(status_word == expect_status,
                  $sformatf("%s: STATUS reads %08h, expected %08h", name, status_word,
                            expect_status));
    good &= check(free_word == expect_free,
                  $sformatf("%s: FREE word %0d reads %08h, expected %08h", name,
                            TEST_BASE / 32, free_word, expect_free));

    $display("held_release_before_grant: D=%-2d L=%-2d%s part cycle %2d, rel_ready cycle %2d, disp_ready cycle %2d, THREAD3 %08h ERROR %03h STATUS %08h FREE5 %08h  %s",
             d, l, bad_width ? " width 3" : "", part_cycle, rel_cycle, disp_cycle, thread_word,
             error_word, status_word, free_word, good ? "PASS" : "FAIL");
  endtask

  task automatic run_held_release_before_grant();
    for (int d = HELD_FIRST_D; d <= HELD_LAST_D; d++) begin
      for (int index = 0; index < HELD_LENGTHS; index++) begin
        held_release_case(d, HELD_L[index], 1'b0);
      end
    end
    for (int d = BAD_WIDTH_FIRST_D; d <= HELD_LAST_D; d++) begin
      held_release_case(d, BAD_WIDTH_L, 1'b1);
    end
  endtask

  // ==========================================================================
  // Test regport_reset
  // ==========================================================================
  // A write of OWNER_SEL waits for the clearing after a core reset. A
  // register-port reset cuts it, with rp_rst_n falling 2 ns before an rp_clk
  // edge placed near clk edge X, at which the clearing ends (one edge before
  // op_ready rises). The requester is reset too, so rp_req falls and the
  // data pins change with rp_rst_n.
  localparam bit [31:0] HELD_DATA       = 32'h0000_0105;
  localparam bit [31:0] RESET_DATA      = 32'h0000_020A;
  localparam int        RESET_LEAD_PS   = 2000;
  localparam int        FIRST_EDGE      = -6;
  localparam int        LAST_EDGE       = 6;
  localparam int        OFFSETS         = 4;
  localparam int        OFFSET_PERCENT [OFFSETS] = '{10, 35, 60, 85};

  int clear_edges = -1;

  function automatic string point_name(input int edge_offset, input int percent);
    string sign;
    sign = edge_offset < 0 ? "-" : "+";
    return $sformatf("X%s%0d +%0d ps", sign, edge_offset < 0 ? -edge_offset : edge_offset,
                     period_ps * percent / 100);
  endfunction

  task automatic regport_reset_case(input int edge_offset, input int percent);
    int        release_cycle;
    longint    clear_end_ps;
    longint    reset_edge_ps;
    longint    first_rise_ps;
    longint    stretch;
    longint    lead;
    bit [31:0] value;
    bit        done;
    bit        good;
    string     point;

    point = point_name(edge_offset, percent);

    // Core reset, and the planned rp_clk edge
    core_reset_pulse(release_cycle);
    clear_end_ps  = edge_ps + longint'(clear_edges) * period_ps;
    reset_edge_ps = clear_end_ps + longint'(edge_offset) * period_ps + longint'(period_ps) * percent / 100;

    // Move the rp_clk edges onto the planned one
    @(posedge rp_clk);
    stretch = (reset_edge_ps - now_ps() - RP_PERIOD_PS) % RP_PERIOD_PS;
    if (stretch < 0) begin
      stretch += RP_PERIOD_PS;
    end
    rp_stretch_ps = int'(stretch);
    @(posedge rp_clk);
    first_rise_ps = now_ps();
    lead          = reset_edge_ps - first_rise_ps;
    good = check(lead >= 2 * RP_PERIOD_PS && lead % RP_PERIOD_PS == 0,
                 $sformatf("%s: rp_clk edge at %0d ps cannot be placed %0d ps ahead",
                           point, first_rise_ps, lead));

    // Write request during the clearing
    #(RP_DRIVE_PS * 1ps);
    rp_req   = 1'b1;
    rp_write = 1'b1;
    rp_addr  = ADDR_OWNER_SEL;
    rp_wdata = HELD_DATA;

    // Register-port reset, with the requester
    #((reset_edge_ps - RESET_LEAD_PS - now_ps()) * 1ps);
    rp_rst_n = 1'b0;
    rp_req   = 1'b0;
    rp_wdata = RESET_DATA;
    #1ps;
    good &= check(!rp_ack, $sformatf("%s: rp_ack high in the register-port reset", point));
    #((2 * RP_PERIOD_PS - 1) * 1ps);
    rp_rst_n = 1'b1;

    // Read back after both resets
    wait_ready();
    repeat (4) @(posedge rp_clk);
    rp_read(ADDR_OWNER_SEL, value, done);

    good &= check(done, $sformatf("%s: OWNER_SEL read not completed", point));
    good &= check(ready_rise_cycle - release_cycle == clear_edges + 1,
                  $sformatf("%s: op_ready rose %0d edges after rst_n, expected %0d", point,
                            ready_rise_cycle - release_cycle, clear_edges + 1));
    good &= check(value == 32'h0 || value == HELD_DATA,
                  $sformatf("%s: OWNER_SEL reads %03h, expected 000 or %03h", point, value,
                            HELD_DATA));
    $display("regport_reset: rp_clk edge at %-12s OWNER_SEL %03h  %s", point, value,
             good ? "PASS" : "FAIL");
  endtask

  task automatic run_regport_reset();
    int release_cycle;

    // Length of the clearing, taken from op_ready
    core_reset_pulse(release_cycle);
    wait_ready();
    clear_edges = ready_rise_cycle - release_cycle - 1;
    $display("regport_reset: the clearing ends at edge X, %0d edges after rst_n rises",
             clear_edges);

    for (int edge_offset = FIRST_EDGE; edge_offset <= LAST_EDGE; edge_offset++) begin
      for (int index = 0; index < OFFSETS; index++) begin
        regport_reset_case(edge_offset, OFFSET_PERCENT[index]);
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  initial begin
    wait (clocks_set);
    rst_n    = 1'b0;
    rp_rst_n = 1'b0;
    repeat (4) next_drive();
    rp_rst_n = 1'b1;
    rst_n    = 1'b1;
    wait_ready();
    case (test_name)
      "release_before_grant": run_release_before_grant();
      "regport_reset":        run_regport_reset();
      "held_release_before_grant": run_held_release_before_grant();
      "other_release_before_grant": run_other_release_before_grant();
      default:                miss($sformatf("unknown test %s", test_name));
    endcase
    $display("run %s: %0d edges, %0d checks", test_name, cycle, checks);
    if (misses == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks missed", misses, checks);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_TIME);
    $display("BENCH FAIL: watchdog at edge %0d", cycle);
    $finish;
  end

endmodule
