// ----------------------------------------------------------------------------
// dawn_grf_tb.sv  Self-checking top-level testbench of dawn_grf
// ----------------------------------------------------------------------------

module dawn_grf_tb;

  import grf_ref_pkg::*;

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
  logic         opnd_ready  = 1'b0;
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
  string    test_name      = "smoke";
  int       seed           = 1;
  real      period_ns      = 1.111;
  int       period_ps      = 1111;
  int       drive_ps       = 222;
  int       sample_ps      = 944;
  bit       clocks_set     = 1'b0;
  bit       trace          = 1'b0;
  realtime  last_rise      = 0.0;
  bit [31:0] random_state  = 32'h1234_5678;

  localparam int RP_PERIOD_PS = 10000;
  localparam int RP_PHASE_PS  = 3300;
  localparam int RP_DRIVE_PS  = 2000;
  localparam int RP_SAMPLE_PS = 8000;
  localparam int RP_TIMEOUT   = 400;
  localparam int CLEAR_EDGES  = 64;
  localparam int MAX_MISSES_SHOWN = 25;
  localparam int WATCHDOG_CYCLES  = 150000;

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  typedef struct {
    int       id;
    int       slot;
    bit [1:0] width;
    int       regs;
  } disp_item_t;

  typedef struct {
    int id;
    int slot;
  } rel_item_t;

  typedef struct {
    int       id;
    int       slot;
    bit [5:0] tag;
    bit [2:0] enable;
    int       source [3];
    int       not_before;
  } op_item_t;

  typedef struct {
    int         slot;
    int         register_number;
    int         part;
    bit [7:0]   mask;
    bit [255:0] data;
    int         not_before;
  } wb_item_t;

  typedef struct {
    bit         rst_n;
    bit         disp_valid;
    bit         disp_ready;
    bit         disp_error;
    bit [3:0]   disp_slot;
    bit         rel_valid;
    bit         rel_ready;
    bit [3:0]   rel_slot;
    bit         op_valid;
    bit         op_ready;
    bit         opnd_valid;
    bit         opnd_ready;
    bit [5:0]   opnd_tag;
    bit [1:0]   opnd_part;
    bit         opnd_error;
    bit [255:0] opnd_src [3];
    bit         wb_valid;
    bit         wb_ready;
  } sample_t;

  grf_ref_model model;

  int           misses        = 0;
  int           checks        = 0;
  int           cycle         = 0;
  bit           core_started  = 1'b0;
  int           rise_edge     = -1000;
  sample_t      now_sample;
  sample_t      last_sample;
  event         sampled;

  disp_item_t   disp_queue [$];
  rel_item_t    rel_queue  [$];
  op_item_t     op_queue   [$];
  wb_item_t     wb_queue   [$];
  part_expect_t owed       [$];
  bit           disp_presented = 1'b0;
  bit           rel_presented  = 1'b0;
  bit           op_presented   = 1'b0;
  bit           wb_presented   = 1'b0;

  int           next_id        = 1;
  int           disp_edge     [int];
  bit           disp_refused  [int];
  int           rel_edge      [int];
  int           op_edge       [int];
  int           op_latency    [int];
  int           op_done_edge  [int];
  int           disp_waiting   = 0;
  int           op_blocked_until = 0;

  int           parts_delivered = 0;
  int           wb_accepted     = 0;
  int           wb_edges      [$];
  int           wb_ready_falls  = 0;
  int           wb_ready_rises  = 0;
  int           release_races   = 0;
  wb_item_t     last_wb;
  int           last_wb_edge    = 0;

  // Traffic controls
  typedef enum int {OPND_HIGH, OPND_LOW, OPND_RANDOM, OPND_STRETCH} opnd_mode_e;
  typedef enum int {MIX_WORKLOAD, MIX_RANDOM, MIX_BANK0} mix_e;
  typedef enum int {WB_WORKLOAD, WB_BANK0_LANE, WB_RANDOM} wb_mode_e;

  opnd_mode_e   opnd_mode       = OPND_HIGH;
  int           opnd_ready_pct  = 100;
  int           opnd_stretch    = 0;
  bit           opnd_level      = 1'b1;
  bit           gen_ops         = 1'b0;
  mix_e         gen_mix         = MIX_WORKLOAD;
  int           gen_slots [$];
  bit           gen_wb          = 1'b0;
  wb_mode_e     wb_mode         = WB_WORKLOAD;
  int           wb_delay        = 8;
  int           op_idle_pct     = 0;
  int           wb_idle_pct     = 0;
  bit           retiring [SLOTS];

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // A private xorshift generator keeps every run reproducible from +seed,
  // whatever the simulator does to its own seed.
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return limit <= 1 ? 0 : int'(random32() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  function automatic bit [255:0] random_data();
    bit [255:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      value[32*lane +: 32] = random32();
    end
    return value;
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void miss(input string text);
    misses++;
    if (misses <= MAX_MISSES_SHOWN) begin
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, text);
    end
  endfunction

  function automatic void check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      miss(text);
    end
  endfunction

  function automatic string lanes_text(input bit [255:0] value);
    string text;
    text = "";
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      text = {text, $sformatf("%08h", value[32*lane +: 32]), lane > 0 ? "_" : ""};
    end
    return text;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    period_ps    = int'(period_ns * 1000.0);
    drive_ps     = period_ps / 5;
    sample_ps    = period_ps * 85 / 100;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    clocks_set = 1'b1;
    forever begin
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
      last_rise = $realtime;
      #((period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  // rp_clk runs at exactly 10 ns with a phase offset, so its edges drift
  // against a 1.111 ns clk
  initial begin
    #(RP_PHASE_PS * 1ps);
    forever begin
      rp_clk = 1'b1;
      #((RP_PERIOD_PS / 2) * 1ps) rp_clk = 1'b0;
      #((RP_PERIOD_PS / 2) * 1ps);
    end
  end

  // ==========================================================================
  // Cycle loop
  // ==========================================================================
  initial begin
    wait (clocks_set);
    forever begin
      @(posedge clk);
      cycle++;
      commit();
      #(drive_ps * 1ps);
      drive();
      #((sample_ps - drive_ps) * 1ps);
      take_sample();
      -> sampled;
    end
  end

  function automatic void take_sample();
    last_sample             = now_sample;
    now_sample.rst_n        = rst_n;
    now_sample.disp_valid   = disp_valid;
    now_sample.disp_ready   = disp_ready;
    now_sample.disp_error   = disp_error;
    now_sample.disp_slot    = disp_slot;
    now_sample.rel_valid    = rel_valid;
    now_sample.rel_ready    = rel_ready;
    now_sample.rel_slot     = rel_slot;
    now_sample.op_valid     = op_valid;
    now_sample.op_ready     = op_ready;
    now_sample.opnd_valid   = opnd_valid;
    now_sample.opnd_ready   = opnd_ready;
    now_sample.opnd_tag     = opnd_tag;
    now_sample.opnd_part    = opnd_part;
    now_sample.opnd_error   = opnd_error;
    now_sample.opnd_src[0]  = opnd_src0;
    now_sample.opnd_src[1]  = opnd_src1;
    now_sample.opnd_src[2]  = opnd_src2;
    now_sample.wb_valid     = wb_valid;
    now_sample.wb_ready     = wb_ready;
  endfunction

  // A sender may raise a request after the sample when a case needs two
  // transfers at one edge, so the sample is taken again
  function automatic void resample();
    sample_t kept;
    kept = last_sample;
    take_sample();
    last_sample = kept;
  endfunction

  function automatic bit handshake_outputs_low();
    return !disp_ready && !rel_ready && !op_ready && !wb_ready && !opnd_valid;
  endfunction

  // ==========================================================================
  // Transfers at an edge
  // ==========================================================================
  // Every transfer is judged from the sample taken just before the edge, in
  // the order grant, release, write-back, operation, operand delivery.
  function automatic void commit();
    sample_t s;
    s = now_sample;

    if (!s.rst_n) begin
      if (core_started) begin
        check(!s.disp_ready && !s.rel_ready && !s.op_ready && !s.wb_ready && !s.opnd_valid,
              "a handshake output is high during the core reset");
      end
      core_started = 1'b1;
      rise_edge    = -1000;
      return;
    end
    if (!core_started) begin
      return;
    end
    if (rise_edge < 0) begin
      rise_edge = cycle;
    end
    if (cycle - rise_edge < CLEAR_EDGES) begin
      check(!s.disp_ready && !s.rel_ready && !s.op_ready && !s.wb_ready && !s.opnd_valid,
            $sformatf("a handshake output is high %0d edges after the core reset", cycle - rise_edge));
      return;
    end

    // Pulse outputs
    if (s.disp_ready && !s.disp_valid) begin
      miss("disp_ready high with no dispatch presented");
    end
    if (s.rel_ready && !s.rel_valid) begin
      miss("rel_ready high with no release presented");
    end
    if (s.disp_ready && last_sample.disp_ready && last_sample.rst_n) begin
      miss("disp_ready high for two cycles");
    end
    if (s.rel_ready && last_sample.rel_ready && last_sample.rst_n) begin
      miss("rel_ready high for two cycles");
    end

    // wb_ready history
    if (last_sample.rst_n && last_sample.wb_ready && !s.wb_ready) begin
      wb_ready_falls++;
    end
    if (last_sample.rst_n && !last_sample.wb_ready && s.wb_ready) begin
      wb_ready_rises++;
    end

    if (s.disp_valid && s.disp_ready) begin
      commit_dispatch(s);
    end
    watch_dispatch(s);
    if (s.rel_valid && s.rel_ready) begin
      commit_release();
    end
    if (s.wb_valid && s.wb_ready) begin
      commit_write_back();
    end
    if (s.op_valid && s.op_ready) begin
      commit_operation(s);
    end
    commit_operands(s);

    model.trim_log(owed.size() > 0 ? owed[0].accept_edge : cycle);
  endfunction

  function automatic bit release_presented_for(input int slot);
    return rel_presented && rel_queue.size() > 0 && rel_queue[0].slot == slot;
  endfunction

  function automatic void commit_dispatch(input sample_t s);
    disp_item_t    item;
    disp_outcome_e outcome;
    bit [8:0]      bits;
    int            base;

    if (disp_queue.size() == 0) begin
      miss("dispatch transfer with no request queued");
      return;
    end
    item = disp_queue.pop_front();
    disp_presented = 1'b0;
    outcome = model.decide(item.slot, item.width, item.regs, release_presented_for(item.slot), bits,
                           base);
    if (trace) begin
      $display("%0d dispatch slot %0d width %0d regs %0d error %0d", cycle, item.slot, item.width,
               item.regs, s.disp_error);
    end
    disp_edge[item.id]    = cycle;
    disp_refused[item.id] = s.disp_error;
    disp_waiting          = 0;
    checks++;
    if (s.disp_error) begin
      if (outcome == DISP_REFUSE) begin
        model.refuse(bits);
      end else begin
        miss($sformatf("dispatch slot %0d width %0d regs %0d refused, expected %s", item.slot,
                       item.width, item.regs, outcome == DISP_GRANT ? "a grant" : "it to wait"));
      end
    end else begin
      if (outcome == DISP_GRANT) begin
        model.grant(item.slot, item.width, item.regs, base);
      end else begin
        miss($sformatf("dispatch slot %0d width %0d regs %0d granted, expected %s", item.slot,
                       item.width, item.regs, outcome == DISP_REFUSE ? "a refusal" : "it to wait"));
      end
    end
  endfunction

  // A dispatch that the model can decide must be decided within a bound that
  // covers a search and the owner-map writes of a 512-granule run
  function automatic void watch_dispatch(input sample_t s);
    disp_outcome_e outcome;
    bit [8:0]      bits;
    int            base;
    if (!(disp_presented && s.disp_valid) || disp_queue.size() == 0) begin
      disp_waiting = 0;
      return;
    end
    outcome = model.decide(disp_queue[0].slot, disp_queue[0].width, disp_queue[0].regs,
                           release_presented_for(disp_queue[0].slot), bits, base);
    if (outcome == DISP_WAIT) begin
      disp_waiting = 0;
      return;
    end
    disp_waiting++;
    if (disp_waiting == 1500) begin
      miss($sformatf("dispatch slot %0d not decided in 1500 cycles", disp_queue[0].slot));
    end
  endfunction

  function automatic void commit_release();
    rel_item_t item;
    if (rel_queue.size() == 0) begin
      miss("release transfer with no request queued");
      return;
    end
    item = rel_queue.pop_front();
    rel_presented = 1'b0;
    if (trace) begin
      $display("%0d release slot %0d", cycle, item.slot);
    end
    foreach (owed[index]) begin
      if (owed[index].slot == item.slot) begin
        miss($sformatf("release of slot %0d accepted while its operation %0d is in the block",
                       item.slot, owed[index].op_id));
        break;
      end
    end
    void'(model.release_slot(item.slot));
    rel_edge[item.id] = cycle;
    checks++;
  endfunction

  function automatic void commit_write_back();
    wb_item_t item;
    if (wb_queue.size() == 0) begin
      miss("write-back transfer with nothing queued");
      return;
    end
    item = wb_queue.pop_front();
    wb_presented = 1'b0;
    if (trace) begin
      $display("%0d write-back slot %0d register %0d part %0d mask %02h", cycle, item.slot,
               item.register_number, item.part, item.mask);
    end
    void'(model.write_back(cycle, item.slot, item.register_number, item.part, item.mask, item.data));
    wb_edges.push_back(cycle);
    wb_accepted++;
    last_wb      = item;
    last_wb_edge = cycle;
  endfunction

  // An operation of an idle slot that enters while the slot's release has
  // been pending since the previous edge. This is the edge at which the
  // release would otherwise be decided.
  function automatic bit release_race(input sample_t s, input int slot);
    if (!(last_sample.rst_n && last_sample.rel_valid && !last_sample.rel_ready &&
          last_sample.rel_slot == 4'(slot) && s.rel_valid && !s.rel_ready && s.rel_slot == 4'(slot))) begin
      return 1'b0;
    end
    foreach (owed[index]) begin
      if (owed[index].slot == slot) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void commit_operation(input sample_t s);
    op_item_t item;
    if (op_queue.size() == 0) begin
      miss("operation transfer with nothing queued");
      return;
    end
    item = op_queue.pop_front();
    op_presented = 1'b0;
    if (trace) begin
      $display("%0d operation %0d slot %0d tag %0d enable %03b sources %0d %0d %0d", cycle, item.id,
               item.slot, item.tag, item.enable, item.source[0], item.source[1], item.source[2]);
    end
    op_edge[item.id] = cycle;
    if (release_race(s, item.slot)) begin
      release_races++;
    end
    if (cycle <= op_blocked_until) begin
      miss($sformatf("operation %0d accepted while the parts of a wide operation still enter",
                     item.id));
    end
    if (model.threads[item.slot].valid) begin
      op_blocked_until = cycle + parts_of(model.threads[item.slot].width) - 1;
    end
    model.operation(cycle, item.id, item.slot, item.tag, item.enable, item.source, owed);
  endfunction

  function automatic void commit_operands(input sample_t s);
    part_expect_t head;
    bit           stable;

    // Fields hold until taken
    if (last_sample.rst_n && last_sample.opnd_valid && !last_sample.opnd_ready &&
        cycle - rise_edge > CLEAR_EDGES) begin
      stable = s.opnd_valid && s.opnd_tag == last_sample.opnd_tag &&
               s.opnd_part == last_sample.opnd_part && s.opnd_error == last_sample.opnd_error &&
               s.opnd_src[0] == last_sample.opnd_src[0] && s.opnd_src[1] == last_sample.opnd_src[1] &&
               s.opnd_src[2] == last_sample.opnd_src[2];
      check(stable, "operand part changed or withdrawn before opnd_ready");
    end

    if (!s.opnd_valid) begin
      return;
    end
    if (owed.size() == 0) begin
      miss($sformatf("operand part tag %0d part %0d presented with nothing owed", s.opnd_tag,
                     s.opnd_part));
      return;
    end

    // First presentation of an operation's first part gives its latency
    if (!owed[0].seen) begin
      owed[0].seen = 1'b1;
      if (owed[0].part == 0) begin
        op_latency[owed[0].op_id] = cycle - 1 - owed[0].accept_edge;
      end
    end
    if (!s.opnd_ready) begin
      return;
    end

    head = owed.pop_front();
    parts_delivered++;
    if (trace) begin
      $display("%0d delivered tag %0d part %0d error %0d", cycle, s.opnd_tag, s.opnd_part,
               s.opnd_error);
    end
    op_done_edge[head.op_id] = cycle;
    checks++;
    if (s.opnd_tag != head.tag || s.opnd_part != head.part || s.opnd_error != head.error) begin
      miss($sformatf("operation %0d slot %0d: delivered tag %0d part %0d error %0d, expected tag %0d part %0d error %0d",
                     head.op_id, head.slot, s.opnd_tag, s.opnd_part, s.opnd_error, head.tag,
                     head.part, head.error));
    end
    for (int k = 0; k < 3; k++) begin
      if (!model.source_matches(head, k, cycle, s.opnd_src[k])) begin
        miss($sformatf("operation %0d slot %0d part %0d source %0d granule %0d: seen %s, expected %s (lanes known %02h, accepted at edge %0d)",
                       head.op_id, head.slot, head.part, k, head.granule[k], lanes_text(s.opnd_src[k]),
                       lanes_text(head.value[k]), head.known[k], head.accept_edge));
      end
    end
    if (gen_wb && !head.error) begin
      write_back_for(head);
    end
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================
  function automatic void drive();
    while (gen_ops && op_queue.size() < 3 && generate_operation()) begin
    end

    // Dispatch
    if (!disp_presented && disp_queue.size() > 0) begin
      disp_presented = 1'b1;
    end
    disp_valid = disp_presented;
    if (disp_presented) begin
      disp_slot  = disp_queue[0].slot[3:0];
      disp_width = disp_queue[0].width;
      disp_regs  = disp_queue[0].regs[7:0];
    end

    // Release
    if (!rel_presented && rel_queue.size() > 0) begin
      rel_presented = 1'b1;
    end
    rel_valid = rel_presented;
    if (rel_presented) begin
      rel_slot = rel_queue[0].slot[3:0];
    end

    // Operation
    if (!op_presented && op_queue.size() > 0 && cycle + 1 >= op_queue[0].not_before &&
        !chance(op_idle_pct)) begin
      op_presented = 1'b1;
    end
    present_operation();

    // Write-back
    if (!wb_presented && wb_queue.size() > 0 && cycle + 1 >= wb_queue[0].not_before &&
        !chance(wb_idle_pct)) begin
      wb_presented = 1'b1;
    end
    present_write_back();

    // Lanes
    case (opnd_mode)
      OPND_HIGH: opnd_ready = 1'b1;
      OPND_LOW: opnd_ready = 1'b0;
      OPND_RANDOM: opnd_ready = chance(opnd_ready_pct);
      default: begin
        if (opnd_stretch <= 0) begin
          opnd_level   = !opnd_level;
          opnd_stretch = opnd_level ? 1 + below(30) : 20 + below(100);
        end
        opnd_stretch--;
        opnd_ready = opnd_level && chance(70);
      end
    endcase
  endfunction

  function automatic void present_operation();
    op_valid = op_presented;
    if (op_presented) begin
      op_slot   = op_queue[0].slot[3:0];
      op_tag    = op_queue[0].tag;
      op_src_en = op_queue[0].enable;
      op_src0   = op_queue[0].source[0][6:0];
      op_src1   = op_queue[0].source[1][6:0];
      op_src2   = op_queue[0].source[2][6:0];
    end
  endfunction

  function automatic void present_write_back();
    wb_valid = wb_presented;
    if (wb_presented) begin
      wb_slot = wb_queue[0].slot[3:0];
      wb_reg  = wb_queue[0].register_number[6:0];
      wb_part = wb_queue[0].part[1:0];
      wb_mask = wb_queue[0].mask;
      wb_data = wb_queue[0].data;
    end
  endfunction

  // Senders are reset with the block, so every request in flight is dropped
  function automatic void drop_requests();
    disp_queue.delete();
    rel_queue.delete();
    op_queue.delete();
    wb_queue.delete();
    owed.delete();
    disp_presented = 1'b0;
    rel_presented  = 1'b0;
    op_presented   = 1'b0;
    wb_presented   = 1'b0;
    disp_valid     = 1'b0;
    rel_valid      = 1'b0;
    op_valid       = 1'b0;
    wb_valid       = 1'b0;
    gen_ops        = 1'b0;
    gen_wb         = 1'b0;
    disp_waiting   = 0;
    op_blocked_until = 0;
    foreach (retiring[slot]) begin
      retiring[slot] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================
  function automatic int push_dispatch(input int slot, input bit [1:0] width, input int regs);
    disp_item_t item;
    item = '{id: next_id, slot: slot, width: width, regs: regs};
    next_id++;
    disp_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int push_release(input int slot);
    rel_item_t item;
    item = '{id: next_id, slot: slot};
    next_id++;
    rel_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int push_op(input int slot, input bit [2:0] enable, input int source0,
                                 input int source1, input int source2, input int not_before = 0);
    op_item_t item;
    item.id         = next_id;
    item.slot       = slot;
    item.tag        = next_id[5:0];
    item.enable     = enable;
    item.source[0]  = source0;
    item.source[1]  = source1;
    item.source[2]  = source2;
    item.not_before = not_before;
    next_id++;
    op_queue.push_back(item);
    return item.id;
  endfunction

  function automatic void push_wb(input int slot, input int register_number, input int part,
                                  input bit [7:0] mask, input bit [255:0] value,
                                  input int not_before = 0);
    wb_item_t item;
    item = '{slot: slot, register_number: register_number, part: part, mask: mask, data: value,
             not_before: not_before};
    wb_queue.push_back(item);
  endfunction

  function automatic bit [7:0] partial_mask();
    return 8'(1 + below(254));
  endfunction

  // A partial mask with at least one half-written slice, which is read and
  // merged before it is written
  function automatic bit [7:0] mixed_mask();
    bit [7:0] mask;
    do begin
      mask = partial_mask();
    end while (((mask ^ (mask >> 1)) & 8'h55) == 8'h00);
    return mask;
  endfunction

  // Sources for every part of which the three granules sit in three banks,
  // for a run that may not be granted yet
  function automatic bit conflict_free_run(input int base, input bit [1:0] width, input int regs,
                                           output int source [3]);
    int parts;
    int banks;
    bit found;
    parts = parts_of(width);
    found = 1'b0;
    for (int attempt = 0; attempt < 500 && !found; attempt++) begin
      for (int k = 0; k < 3; k++) begin
        source[k] = below(regs);
      end
      found = 1'b1;
      for (int part = 0; part < parts; part++) begin
        banks = 0;
        for (int k = 0; k < 3; k++) begin
          banks |= 1 << bank_of(base + source[k] * parts + part);
        end
        if ($countones(banks) != 3) begin
          found = 1'b0;
        end
      end
    end
    return found;
  endfunction

  function automatic void conflict_free_sources(input int slot, output int source [3]);
    if (!conflict_free_run(model.threads[slot].base, model.threads[slot].width,
                           model.threads[slot].regs, source)) begin
      miss($sformatf("no conflict-free sources in slot %0d", slot));
    end
  endfunction

  function automatic bit slot_queued(input int slot);
    foreach (op_queue[index]) begin
      if (op_queue[index].slot == slot) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Registers of a slot whose granule for a part sits in a bank
  function automatic void registers_in_bank(input int slot, input int part, input int bank,
                                            ref int found [$]);
    found.delete();
    for (int number = 0; number < model.threads[slot].regs; number++) begin
      if (bank_of(model.granule_of(slot, number, part)) == bank) begin
        found.push_back(number);
      end
    end
  endfunction

  // ==========================================================================
  // Traffic generators
  // ==========================================================================
  function automatic bit generate_operation();
    int       candidates [$];
    int       slot;
    int       regs;
    int       count;
    int       roll;
    bit [2:0] enable;
    int       source [3];
    int       in_bank [$];

    foreach (gen_slots[index]) begin
      if (model.threads[gen_slots[index]].valid && !retiring[gen_slots[index]]) begin
        candidates.push_back(gen_slots[index]);
      end
    end
    if (candidates.size() == 0) begin
      return 1'b0;
    end
    slot = candidates[below(candidates.size())];
    regs = model.threads[slot].regs;

    case (gen_mix)
      MIX_BANK0: begin
        registers_in_bank(slot, 0, 0, in_bank);
        if (in_bank.size() == 0) begin
          return 1'b0;
        end
        in_bank.shuffle();
        enable = 3'b111;
        for (int k = 0; k < 3; k++) begin
          source[k] = in_bank[k % in_bank.size()];
        end
      end
      default: begin
        roll = below(6);
        if (gen_mix == MIX_RANDOM) begin
          count = below(4);
        end else begin
          count = roll < 3 ? 3 : (roll < 5 ? 2 : 1);
        end
        enable = 3'b000;
        while ($countones(enable) < count) begin
          enable[below(3)] = 1'b1;
        end
        for (int k = 0; k < 3; k++) begin
          source[k] = enable[k] ? below(regs) : below(128);
        end
      end
    endcase
    void'(push_op(slot, enable, source[0], source[1], source[2]));
    return 1'b1;
  endfunction

  // One write-back for every delivered part, some cycles later
  function automatic void write_back_for(input part_expect_t head);
    int       slot;
    int       number;
    bit [7:0] mask;
    int       in_bank [$];
    slot = head.slot;
    if (!model.threads[slot].valid || retiring[slot]) begin
      return;
    end
    case (wb_mode)
      WB_BANK0_LANE: begin
        registers_in_bank(slot, head.part, 0, in_bank);
        if (in_bank.size() == 0) begin
          return;
        end
        number = in_bank[below(in_bank.size())];
        mask   = 8'h01 << below(8);
      end
      WB_RANDOM: begin
        number = below(model.threads[slot].regs);
        mask   = chance(5) ? 8'h00 : (chance(50) ? 8'hFF : partial_mask());
      end
      default: begin
        number = below(model.threads[slot].regs);
        mask   = chance(25) ? partial_mask() : 8'hFF;
      end
    endcase
    push_wb(slot, number, head.part, mask, random_data(), cycle + wb_delay);
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================
  bit rp_busy  = 1'b0;
  bit rp_abort = 1'b0;

  // Four-phase access. Returns done = 0 when a register-port reset or an
  // abort cut it short.
  task automatic rp_access(input bit write, input bit [7:0] address, input bit [31:0] value,
                           output bit [31:0] read_data, output bit done);
    int waited;
    done      = 1'b0;
    read_data = '0;
    wait (!rp_busy);
    rp_busy = 1'b1;
    @(posedge rp_clk);
    #(RP_DRIVE_PS * 1ps);
    rp_req   = 1'b1;
    rp_write = write;
    rp_addr  = address;
    rp_wdata = write ? value : 32'h0;

    // Acknowledge high
    waited = 0;
    forever begin
      #((RP_SAMPLE_PS - RP_DRIVE_PS) * 1ps);
      if (rp_abort || !rp_rst_n) begin
        rp_req  = 1'b0;
        rp_busy = 1'b0;
        return;
      end
      if (rp_ack) begin
        read_data = rp_rdata;
        break;
      end
      waited++;
      if (waited > RP_TIMEOUT) begin
        miss($sformatf("register port: no acknowledge for address %02h", address));
        rp_req  = 1'b0;
        rp_busy = 1'b0;
        return;
      end
      @(posedge rp_clk);
      #(RP_DRIVE_PS * 1ps);
    end
    @(posedge rp_clk);
    #(RP_DRIVE_PS * 1ps);
    rp_req = 1'b0;

    // Acknowledge low
    forever begin
      #((RP_SAMPLE_PS - RP_DRIVE_PS) * 1ps);
      if (rp_abort || !rp_rst_n) begin
        rp_busy = 1'b0;
        return;
      end
      if (!rp_ack) begin
        break;
      end
      if (!write && rp_rdata != read_data) begin
        miss($sformatf("register port: rp_rdata changed while rp_ack was high, address %02h",
                       address));
      end
      waited++;
      if (waited > RP_TIMEOUT) begin
        miss($sformatf("register port: acknowledge stuck high for address %02h", address));
        rp_busy = 1'b0;
        return;
      end
      @(posedge rp_clk);
      #(RP_DRIVE_PS * 1ps);
    end
    done    = 1'b1;
    rp_busy = 1'b0;
  endtask

  task automatic rp_read(input bit [7:0] address, output bit [31:0] value);
    bit done;
    rp_access(1'b0, address, 32'h0, value, done);
  endtask

  task automatic rp_write_word(input bit [7:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit        done;
    rp_access(1'b1, address, value, unused, done);
    if (done) begin
      model.write_word(address, value);
    end
  endtask

  // Reads a word and compares it with the model as it stands when the read
  // completes; used only while nothing changes the word
  task automatic rp_expect(input bit [7:0] address);
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] defined;
    bit        done;
    rp_access(1'b0, address, 32'h0, value, done);
    expected = model.read_word(address, defined);
    check(done && (value & defined) == (expected & defined),
          $sformatf("register %02h read %08h, expected %08h (bits %08h)", address, value, expected,
                    defined));
  endtask

  task automatic check_threads();
    for (int slot = 0; slot < SLOTS; slot++) begin
      rp_expect(ADDR_THREAD + 8'(slot));
    end
  endtask

  task automatic check_free(input int first, input int last);
    for (int word = first; word <= last; word++) begin
      rp_expect(ADDR_FREE + 8'(word));
    end
  endtask

  task automatic check_owner_word(input int bank, input int word);
    rp_write_word(ADDR_OWNER_SEL, 32'(bank << 8 | word));
    rp_expect(ADDR_OWNER_DATA);
  endtask

  // Owner-map words that hold a slot's run
  task automatic check_owner_run(input int first, input int last);
    int seen [int];
    int key;
    for (int granule = first; granule <= last; granule++) begin
      key = bank_of(granule) * 64 + row_of(granule) / 4;
      if (!seen.exists(key)) begin
        seen[key] = 1;
        check_owner_word(key / 64, key % 64);
      end
    end
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(sampled);
  endtask

  // Moves to a point inside the current clk cycle, as a fraction in percent
  task automatic at_phase(input int percent);
    @(posedge clk);
    #((period_ps * percent / 100) * 1ps);
  endtask

  // Waits until operations and write-backs have left the bench and every
  // owed part has been delivered, then gives the write buffer time to drain
  task automatic drain(input int limit = 5000);
    int waited;
    gen_ops   = 1'b0;
    opnd_mode = OPND_HIGH;
    waited    = 0;
    while ((op_queue.size() > 0 || wb_queue.size() > 0 || owed.size() > 0 ||
            rel_queue.size() > 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      miss($sformatf("no progress: %0d operations, %0d write-backs, %0d releases queued and %0d parts owed",
                     op_queue.size(), wb_queue.size(), rel_queue.size(), owed.size()));
    end
    gen_wb = 1'b0;
    wait_cycles(40);
  endtask

  task automatic wait_accepted(input int op_id, input int limit);
    int waited;
    waited = 0;
    while (!op_edge.exists(op_id) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    check(op_edge.exists(op_id), $sformatf("operation %0d not accepted in %0d cycles", op_id, limit));
  endtask

  task automatic wait_decided(input int dispatch_id, input int limit);
    int waited;
    waited = 0;
    while (!disp_edge.exists(dispatch_id) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    check(disp_edge.exists(dispatch_id), $sformatf("dispatch %0d not decided in %0d cycles",
                                                   dispatch_id, limit));
  endtask

  task automatic wait_write_backs(input int count, input int limit);
    int waited;
    waited = 0;
    while (wb_accepted < count && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    check(wb_accepted >= count, $sformatf("write-back %0d not accepted in %0d cycles", count, limit));
  endtask

  task automatic dispatch_now(input int slot, input bit [1:0] width, input int regs);
    int id;
    int waited;
    id     = push_dispatch(slot, width, regs);
    waited = 0;
    while (!disp_edge.exists(id) && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    if (!disp_edge.exists(id)) begin
      miss($sformatf("dispatch slot %0d never decided", slot));
    end
  endtask

  task automatic release_now(input int slot);
    int id;
    int waited;
    id     = push_release(slot);
    waited = 0;
    while (!rel_edge.exists(id) && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    if (!rel_edge.exists(id)) begin
      miss($sformatf("release slot %0d never accepted", slot));
    end
  endtask

  // Writes every lane of every register of a slot
  task automatic fill_thread(input int slot);
    int parts;
    parts = parts_of(model.threads[slot].width);
    for (int number = 0; number < model.threads[slot].regs; number++) begin
      for (int part = 0; part < parts; part++) begin
        push_wb(slot, number, part, 8'hFF, random_data());
      end
    end
  endtask

  // Reads every register of a slot, three at a time
  task automatic read_thread(input int slot);
    int       regs;
    bit [2:0] enable;
    regs = model.threads[slot].regs;
    for (int number = 0; number < regs; number += 3) begin
      enable = {number + 2 < regs, number + 1 < regs, 1'b1};
      void'(push_op(slot, enable, number, number + 1 < regs ? number + 1 : 0,
                    number + 2 < regs ? number + 2 : 0));
    end
  endtask

  task automatic read_all_live();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (model.threads[slot].valid) begin
        read_thread(slot);
      end
    end
  endtask

  // Waits for the owner-map clearing after a core reset
  task automatic wait_ready(input int limit = 400);
    int waited;
    waited = 0;
    while (!(now_sample.rst_n && now_sample.op_ready && now_sample.wb_ready &&
             cycle - rise_edge >= CLEAR_EDGES) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    check(waited < limit, "op_ready and wb_ready did not rise after the core reset");
  endtask

  // A core reset that fell between the sample and the edge would leave a
  // transfer in the sample that never happened, so the reset waits for the
  // middle of a cycle
  task automatic to_reset_window();
    realtime phase;
    phase = $realtime - last_rise;
    if (phase < 0.3 * period_ns || phase > 0.75 * period_ns) begin
      at_phase(30 + below(45));
    end
  endtask

  // Asserts the core reset inside a cycle, away from the edge and from the
  // bench's own drive and sample points
  task automatic core_reset_assert();
    at_phase(30 + below(45));
    rst_n = 1'b0;
    drop_requests();
    model.core_reset();
    if (trace) begin
      $display("%0d core reset", cycle);
    end
    #1ps;
    check(handshake_outputs_low(), "a handshake output did not fall with rst_n");
  endtask

  task automatic core_reset_release();
    at_phase(30 + below(45));
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int low_cycles);
    core_reset_assert();
    wait_cycles(low_cycles);
    core_reset_release();
  endtask

  task automatic start_run();
    model = new();
    foreach (retiring[slot]) begin
      retiring[slot] = 1'b0;
    end
    wait (clocks_set);
    rst_n    = 1'b0;
    rp_rst_n = 1'b0;
    wait_cycles(6);
    @(posedge rp_clk);
    #(4000ps);
    rp_rst_n = 1'b1;
    core_reset_release();
    wait_ready();
  endtask

  task automatic finish_run();
    drain();
    check(owed.size() == 0 && op_queue.size() == 0 && wb_queue.size() == 0,
          "requests left at the end of the run");
    $display("run %s seed %0d: %0d cycles, %0d parts delivered, %0d write-backs, %0d checks",
             test_name, seed, cycle, parts_delivered, wb_accepted, checks);
    if (misses == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks missed", misses, checks);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (clocks_set);
    wait (cycle >= WATCHDOG_CYCLES);
    miss("watchdog: the run did not finish");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ==========================================================================
  // Runs
  // ==========================================================================
  initial begin
    wait (clocks_set);
    $display("run %s seed %0d period %0d ps", test_name, seed, period_ps);
    start_run();
    case (test_name)
      "smoke":        run_smoke();
      "latency":      run_latency();
      "workload":     run_workload();
      "hazards":      run_hazards();
      "alloc":        run_alloc();
      "regport":      run_regport();
      "reset_core":   run_reset_core();
      "reset_rp":     run_reset_rp();
      "errors":       run_errors();
      "backpressure": run_backpressure();
      "random":       run_random();
      default:        miss($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // --------------------------------------------------------------------------
  // smoke
  // --------------------------------------------------------------------------
  task automatic run_smoke();
    rp_expect(ADDR_ID);
    rp_expect(ADDR_STATUS);
    rp_expect(ADDR_ERROR);

    dispatch_now(1, 2'd0, 10);
    dispatch_now(2, 2'd1, 6);
    dispatch_now(3, 2'd2, 5);
    check_threads();
    check_free(0, 1);
    rp_expect(ADDR_STATUS);

    // Full writes, then reads
    for (int slot = 1; slot <= 3; slot++) begin
      fill_thread(slot);
    end
    drain();
    for (int slot = 1; slot <= 3; slot++) begin
      read_thread(slot);
    end
    drain();

    // Partial writes over full ones, then reads
    for (int index = 0; index < 24; index++) begin
      push_wb(1 + index % 3, below(5), index % 2, partial_mask(), random_data());
    end
    drain();
    for (int slot = 1; slot <= 3; slot++) begin
      read_thread(slot);
    end
    drain();

    for (int slot = 1; slot <= 3; slot++) begin
      release_now(slot);
    end
    drain();
    check_threads();
    check_free(0, 1);
    rp_expect(ADDR_STATUS);
    rp_expect(ADDR_ERROR);
  endtask

  // --------------------------------------------------------------------------
  // latency
  // --------------------------------------------------------------------------
  // A lead operation enters at the edge that grants grant_slot and a
  // conflict-free SIMD8 operation is presented from the next edge on. When
  // the lead is on the slot being granted, variant 1 puts source 2 at the new
  // count and variant 2 adds a full write-back to source 0 at the same edge.
  // The SIMD8 operation of variant 2 waits behind that write-back, so its
  // latency is left out of the figure.
  task automatic operation_at_grant(input int grant_slot, input bit [1:0] grant_width,
                                    input int lead_slot, input int follow_slot, input int variant,
                                    ref int measured [$], output bit hit);
    int dispatch_id;
    int lead_id;
    int follow_id;
    int regs;
    int base;
    int part;
    int waited;
    int accepted;
    int source [3];
    bit written;

    regs        = grant_width == 2'd2 ? 6 : (grant_width == 2'd1 ? 8 : 12);
    base        = model.first_fit(regs * parts_of(grant_width));
    dispatch_id = push_dispatch(grant_slot, grant_width, regs);
    lead_id     = -1;
    follow_id   = -1;
    written     = 1'b0;
    accepted    = wb_accepted;

    waited = 0;
    do begin
      @(sampled);
      waited++;
    end while (!(now_sample.disp_valid && now_sample.disp_ready) && waited < 300);

    // Lead and write-back raised after the sample of the grant
    if (now_sample.disp_ready && !now_sample.disp_error && now_sample.op_ready &&
        op_queue.size() == 0 && wb_queue.size() == 0) begin
      if (lead_slot != grant_slot) begin
        if (model.threads[lead_slot].valid) begin
          conflict_free_sources(lead_slot, source);
        end else begin
          source = '{0, 1, 2};
        end
      end else if (!conflict_free_run(base, grant_width, regs, source)) begin
        miss($sformatf("no conflict-free sources in the run granted to slot %0d", grant_slot));
      end
      if (lead_slot == grant_slot && variant == 1) begin
        source[2] = regs;
      end
      if (lead_slot == grant_slot && variant == 2 && now_sample.wb_ready) begin
        part = below(parts_of(grant_width));
        push_wb(grant_slot, source[0], part, 8'hFF, random_data());
        wb_presented = 1'b1;
        present_write_back();
        written = 1'b1;
      end
      lead_id = push_op(lead_slot, 3'b111, source[0], source[1], source[2]);
      op_presented = 1'b1;
      present_operation();
      resample();

      conflict_free_sources(follow_slot, source);
      follow_id = push_op(follow_slot, 3'b111, source[0], source[1], source[2]);
      if (variant != 2) begin
        measured.push_back(follow_id);
      end
    end

    wait_cycles(2);
    hit = lead_id >= 0 && disp_edge.exists(dispatch_id) && !disp_refused[dispatch_id] &&
          op_edge.exists(lead_id) && op_edge[lead_id] == disp_edge[dispatch_id] &&
          (variant != 2 || lead_slot != grant_slot ||
           (written && wb_accepted == accepted + 1 && last_wb_edge == disp_edge[dispatch_id]));
    drain(500);
    release_now(grant_slot);
  endtask

  task automatic run_latency();
    int measured [$];
    int source [3];
    int stream [$];
    int worst;
    int first_edge;
    int last_edge;
    int lead_slot;
    int grant_slot;
    int pairing;
    int hits;
    bit hit;
    bit [1:0] grant_width;
    real peak;

    dispatch_now(0, 2'd0, 64);
    dispatch_now(1, 2'd1, 32);
    dispatch_now(2, 2'd2, 16);
    for (int slot = 0; slot < 3; slot++) begin
      fill_thread(slot);
    end
    drain();

    // SIMD8 operations alone
    for (int trial = 0; trial < 20; trial++) begin
      conflict_free_sources(0, source);
      measured.push_back(push_op(0, 3'b111, source[0], source[1], source[2]));
      drain(500);
    end

    // SIMD8 operations behind SIMD16 and SIMD32 ones
    for (int trial = 0; trial < 24; trial++) begin
      lead_slot = 1 + trial % 2;
      conflict_free_sources(lead_slot, source);
      void'(push_op(lead_slot, 3'b111, source[0], source[1], source[2]));
      if (trial >= 12) begin
        conflict_free_sources(lead_slot, source);
        void'(push_op(lead_slot, 3'b111, source[0], source[1], source[2]));
      end
      conflict_free_sources(0, source);
      measured.push_back(push_op(0, 3'b111, source[0], source[1], source[2]));
      drain(500);
    end

    // Multi-part operations at the edge of their own slot's grant
    dispatch_now(3, 2'd0, 32);
    fill_thread(3);
    drain();
    hits = 0;
    for (int trial = 0; trial < 24; trial++) begin
      grant_slot = 4 + trial % 12;
      operation_at_grant(grant_slot, trial < 12 ? 2'd1 : 2'd2, grant_slot, trial % 2 == 0 ? 0 : 3,
                         trial % 3, measured, hit);
      hits += hit;
    end
    $display("operations at their own slot's grant: %0d of 24 met", hits);
    check(hits >= 20, $sformatf("%0d of 24 operations met their slot's grant at one edge", hits));
    rp_expect(ADDR_ERROR);
    rp_write_word(ADDR_ERROR, 32'h0000_01FF);

    // Operations on another slot, live or free, at the edge of a grant
    hits = 0;
    for (int trial = 0; trial < 27; trial++) begin
      pairing    = trial % 9;
      grant_slot = 4 + (trial + 5) % 12;
      case (pairing)
        0, 1: lead_slot = 2;
        2, 3: lead_slot = 1;
        4, 5: lead_slot = 0;
        default: lead_slot = 4 + (trial + 11) % 12;
      endcase
      case (pairing)
        0, 2, 6: grant_width = 2'd0;
        1, 4, 7: grant_width = 2'd1;
        default: grant_width = 2'd2;
      endcase
      operation_at_grant(grant_slot, grant_width, lead_slot, lead_slot == 0 ? 3 : 0, 0, measured, hit);
      hits += hit;
    end
    $display("operations at another slot's grant: %0d of 27 met", hits);
    check(hits >= 23, $sformatf("%0d of 27 operations met another slot's grant at one edge", hits));
    rp_expect(ADDR_ERROR);
    rp_write_word(ADDR_ERROR, 32'h0000_01FF);

    worst = 0;
    foreach (measured[index]) begin
      if (!op_latency.exists(measured[index])) begin
        miss($sformatf("operation %0d has no latency", measured[index]));
      end else if (op_latency[measured[index]] > worst) begin
        worst = op_latency[measured[index]];
      end
    end
    $display("FIGURE operand_latency_cycles %0d", worst);
    check(worst <= 5, $sformatf("operand latency %0d cycles exceeds 5", worst));

    // Back-to-back conflict-free SIMD8 operations
    for (int index = 0; index < 256; index++) begin
      conflict_free_sources(0, source);
      stream.push_back(push_op(0, 3'b111, source[0], source[1], source[2]));
    end
    drain(2000);
    first_edge = op_done_edge.exists(stream[0]) ? op_done_edge[stream[0]] : 0;
    last_edge  = op_done_edge.exists(stream[255]) ? op_done_edge[stream[255]] : 1000000;
    peak       = 256.0 / real'(last_edge - first_edge + 1);
    $display("FIGURE peak_ops_per_cycle %0.3f", peak);
    check(peak >= 1.0, $sformatf("peak throughput %0.3f below 1.0", peak));
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------
  task automatic run_workload();
    int widths [16];
    int counts [16];
    int total;
    int window_start;
    int parts_start;
    real ops_per_cycle;

    // Eight SIMD8, four SIMD16 and four SIMD32 threads over at least 75% of
    // the granules
    for (int slot = 0; slot < SLOTS; slot++) begin
      widths[slot] = slot < 8 ? 0 : (slot < 12 ? 1 : 2);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      int other;
      other = below(SLOTS);
      {widths[slot], widths[other]} = {widths[other], widths[slot]};
    end
    do begin
      total = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        counts[slot] = widths[slot] == 0 ? 32 + below(17) :
                       (widths[slot] == 1 ? 24 + below(9) : 12 + below(5));
        total += counts[slot] * parts_of(widths[slot]);
      end
    end while (total < 776 || total > 1000);
    for (int slot = 0; slot < SLOTS; slot++) begin
      dispatch_now(slot, widths[slot], counts[slot]);
    end
    check_threads();
    rp_expect(ADDR_STATUS);
    $display("workload threads hold %0d granules", total);

    for (int slot = 0; slot < SLOTS; slot++) begin
      fill_thread(slot);
    end
    drain(8000);

    // Measured window
    gen_slots.delete();
    for (int slot = 0; slot < SLOTS; slot++) begin
      gen_slots.push_back(slot);
    end
    gen_mix  = MIX_WORKLOAD;
    wb_mode  = WB_WORKLOAD;
    wb_delay = 8;
    gen_wb   = 1'b1;
    gen_ops  = 1'b1;
    wait_cycles(100);
    window_start = cycle;
    parts_start  = parts_delivered;
    wait_cycles(6000);
    ops_per_cycle = real'(parts_delivered - parts_start) / real'(cycle - window_start);
    $display("FIGURE ops_per_cycle %0.3f", ops_per_cycle);
    check(ops_per_cycle >= 0.8, $sformatf("workload throughput %0.3f below 0.8", ops_per_cycle));

    drain(8000);
    read_all_live();
    drain(8000);
    rp_expect(ADDR_ERROR);
  endtask

  // --------------------------------------------------------------------------
  // hazards
  // --------------------------------------------------------------------------
  // An older full write-back W1 and a younger mixed write-back W2 wait for
  // one bank behind a stream of single-source reads of it, until an
  // operation that reads W1's register gives W1 first priority. W2 goes to
  // the same bank, or to the bank opposite as the reference. The bank must
  // serve W1 before W2's merge read in both cases, so that operation leaves
  // at the same distance from its acceptance edge.
  task automatic write_ahead_of_merge(input int bank, input int reads, input bit same_bank,
                                      input bit [7:0] mask, output bit met, output int latency);
    int in_bank [$];
    int opposite [$];
    int read_ids [$];
    int start;
    int first;
    int op_id;

    registers_in_bank(0, 0, bank, in_bank);
    registers_in_bank(0, 0, (bank + 2) % 4, opposite);
    start = cycle + 3;
    first = wb_accepted;
    push_wb(0, in_bank[0], 0, 8'hFF, random_data(), start);
    push_wb(0, same_bank ? in_bank[1] : opposite[0], 0, mask, random_data(), start + 1);
    for (int index = 0; index < reads; index++) begin
      read_ids.push_back(push_op(0, 3'b001, in_bank[2 + index], 0, 0, start + index));
    end
    op_id = push_op(0, 3'b001, in_bank[0], 0, 0, start + reads);
    drain(500);

    // Planned edges
    met = wb_edges.size() >= first + 2 && wb_edges[first] == start &&
          wb_edges[first + 1] == start + 1 && op_edge.exists(op_id) &&
          op_edge[op_id] == start + reads && op_done_edge.exists(op_id);
    foreach (read_ids[index]) begin
      met &= op_edge.exists(read_ids[index]) && op_edge[read_ids[index]] == start + index;
    end
    latency = met ? op_done_edge[op_id] - op_edge[op_id] : -1;
  endtask

  task automatic run_hazards();
    int same_edge_hits;
    int next_edge_hits;
    int skid_hits;
    int slot;
    int number;
    int part;
    int op_id;
    int wb_before;
    int falls_before;
    int in_bank [$];
    int hits;
    int first;
    int start;
    int delay;
    int lane;
    int older_id;
    int younger_id;

    dispatch_now(0, 2'd0, 64);
    dispatch_now(1, 2'd1, 16);
    dispatch_now(2, 2'd2, 8);
    for (int fill_slot = 0; fill_slot < 3; fill_slot++) begin
      fill_thread(fill_slot);
    end
    drain();

    // Partial write-back and a read of its register at the same edge and at
    // the next; the pairs that met as intended are counted from the edges
    same_edge_hits = 0;
    next_edge_hits = 0;
    for (int trial = 0; trial < 48; trial++) begin
      slot      = trial % 3;
      number    = below(model.threads[slot].regs);
      part      = below(parts_of(model.threads[slot].width));
      wb_before = wb_accepted;
      push_wb(slot, number, part, partial_mask(), random_data(), cycle + 3);
      op_id = push_op(slot, trial % 4 == 0 ? 3'b111 : 3'b001, number, below(model.threads[slot].regs),
                      number, cycle + 3 + trial % 2);
      while (wb_accepted == wb_before) begin
        wait_cycles(1);
      end
      if (trial % 2 == 0 && op_edge.exists(op_id) && op_edge[op_id] == last_wb_edge) begin
        same_edge_hits++;
      end
      wait_cycles(1);
      if (trial % 2 == 1 && op_edge.exists(op_id) && op_edge[op_id] == last_wb_edge + 1) begin
        next_edge_hits++;
      end
      drain(500);
    end
    $display("write-back and read at one edge %0d times, one edge apart %0d times", same_edge_hits,
             next_edge_hits);
    check(same_edge_hits > 0, "no write-back and read of one register met at one edge");
    check(next_edge_hits > 0, "no read followed its write-back by one edge");

    // A read of a write-back held in the skid buffer behind stalled ones. A
    // stream of single-lane write-backs to one bank fills the write buffer,
    // and the read is presented in the cycle that wb_ready falls.
    skid_hits = 0;
    for (int trial = 0; trial < 12; trial++) begin
      slot = trial % 3;
      part = below(parts_of(model.threads[slot].width));
      registers_in_bank(slot, part, trial % 4, in_bank);
      falls_before = wb_ready_falls;
      for (int index = 0; index < 24; index++) begin
        push_wb(slot, in_bank[below(in_bank.size())], part, 8'h01 << below(8), random_data());
      end
      while (wb_ready_falls == falls_before && wb_queue.size() > 0) begin
        wait_cycles(1);
      end
      if (wb_ready_falls != falls_before && op_queue.size() == 0 && now_sample.op_ready) begin
        op_id = push_op(last_wb.slot, 3'b101, last_wb.register_number, 0, last_wb.register_number);
        op_presented = 1'b1;
        present_operation();
        resample();
        skid_hits++;
      end
      drain(1000);
    end
    $display("reads behind a stalled write-back stream %0d times", skid_hits);
    check(skid_hits > 0, "wb_ready never fell under a stream of partial write-backs");

    // Two and three write-backs to one granule with overlapping masks
    for (int trial = 0; trial < 16; trial++) begin
      slot   = trial % 3;
      number = below(model.threads[slot].regs);
      part   = below(parts_of(model.threads[slot].width));
      push_wb(slot, number, part, 8'h0F << below(5), random_data());
      push_wb(slot, number, part, 8'h3C >> below(3), random_data());
      if (trial % 2 == 0) begin
        push_wb(slot, number, part, partial_mask(), random_data());
      end
      void'(push_op(slot, 3'b010, 0, number, 0, cycle + 2 + trial % 4));
      drain(500);
    end

    // Bursts of partial write-backs to two granules of each bank while other
    // threads keep reading
    gen_slots = '{1, 2};
    gen_mix   = MIX_RANDOM;
    for (int trial = 0; trial < 8; trial++) begin
      int first;
      int second;
      registers_in_bank(0, 0, trial % 4, in_bank);
      in_bank.shuffle();
      first   = in_bank[0];
      second  = in_bank[1];
      gen_ops = 1'b1;
      wait_cycles(10);
      for (int index = 0; index < 12; index++) begin
        push_wb(0, index % 3 == 2 ? second : first, 0,
                index % 2 ? 8'h01 << below(8) : partial_mask(), random_data());
      end
      void'(push_op(0, 3'b011, first, second, 0));
      drain(1000);
    end

    // A write-back accepted after an operation that reads its granule
    for (int trial = 0; trial < 24; trial++) begin
      slot   = trial % 3;
      number = below(model.threads[slot].regs);
      part   = below(parts_of(model.threads[slot].width));
      void'(push_op(slot, 3'b100, 0, 0, number, cycle + 2));
      push_wb(slot, number, part, trial % 2 ? 8'hFF : partial_mask(), random_data(),
              cycle + 3 + trial % 3);
      drain(500);
    end

    // Two reads of one register wait in collectors with the lanes stopped.
    // The older follows partial write-back W1, the younger is accepted at
    // the edge of partial write-back W2, so it must not be served by the
    // older one's read.
    hits = 0;
    for (int trial = 0; trial < 16; trial++) begin
      number    = below(model.threads[0].regs);
      lane      = below(8);
      delay     = 1 + (trial / 2) % 2;
      start     = cycle + 3;
      first     = wb_accepted;
      opnd_mode = OPND_LOW;
      push_wb(0, number, 0, 8'h01 << lane, random_data(), start);
      older_id = push_op(0, 3'b001, number, 0, 0, start + trial % 2);
      push_wb(0, number, 0, 8'h01 << ((lane + 3) % 8), random_data(), start + trial % 2 + delay);
      younger_id = push_op(0, 3'b010, 0, number, 0, start + trial % 2 + delay);
      wait_cycles(30);
      drain(500);
      if (wb_edges.size() >= first + 2 && op_edge.exists(older_id) && op_edge.exists(younger_id) &&
          wb_edges[first] <= op_edge[older_id] && op_edge[older_id] < op_edge[younger_id] &&
          op_edge[younger_id] == wb_edges[first + 1]) begin
        hits++;
      end
    end
    $display("reads of one register around two partial write-backs met as planned %0d times", hits);
    check(hits >= 8, "reads and partial write-backs of one register did not meet as planned");

    // A partial write-back and a read of its register at one edge, with four
    // single-lane write-backs to the same bank still unwritten ahead of it
    hits = 0;
    for (int trial = 0; trial < 12; trial++) begin
      slot = trial % 3;
      part = below(parts_of(model.threads[slot].width));
      registers_in_bank(slot, part, trial % 4, in_bank);
      in_bank.shuffle();
      number = in_bank[0];
      for (int index = 0; index < 4; index++) begin
        push_wb(slot, in_bank[1 + index % (in_bank.size() - 1)], part, 8'h01 << below(8), random_data());
      end
      push_wb(slot, number, part, mixed_mask(), random_data());
      first = wb_accepted + 4;
      while (!(wb_queue.size() == 1 && wb_presented && now_sample.wb_ready) && wb_queue.size() > 0) begin
        wait_cycles(1);
      end
      if (wb_queue.size() == 1 && op_queue.size() == 0 && now_sample.op_ready) begin
        op_id = push_op(slot, 3'b111, number, below(model.threads[slot].regs), number);
        op_presented = 1'b1;
        present_operation();
        resample();
        wait_cycles(2);
        if (wb_edges.size() > first && op_edge.exists(op_id) && op_edge[op_id] == wb_edges[first]) begin
          hits++;
        end
      end
      drain(500);
    end
    $display("write-back and read at one edge behind a bank backlog %0d times", hits);
    check(hits >= 6, "write-back and read of one register rarely met at one edge behind a backlog");

    // A partial write-back to the last part of a SIMD16 or SIMD32 register,
    // then a read of the register zero to five edges later, which must see
    // it also between the merge's read and its write
    hits = 0;
    for (int trial = 0; trial < 24; trial++) begin
      slot   = 1 + trial % 2;
      part   = parts_of(model.threads[slot].width) - 1;
      number = below(model.threads[slot].regs);
      delay  = (trial / 2) % 6;
      start  = cycle + 3;
      first  = wb_accepted;
      push_wb(slot, number, part, mixed_mask(), random_data(), start);
      op_id = push_op(slot, 3'b001, number, 0, 0, start + delay);
      drain(500);
      if (wb_edges.size() > first && op_edge.exists(op_id) && op_edge[op_id] - wb_edges[first] == delay) begin
        hits++;
      end
    end
    $display("reads of the last part zero to five edges after a partial write-back %0d times", hits);
    check(hits >= 18, "reads did not follow partial write-backs at the planned distance");

    // A mixed then a full write-back to one register at consecutive edges,
    // then a read of it
    hits = 0;
    for (int trial = 0; trial < 18; trial++) begin
      slot   = trial % 3;
      number = below(model.threads[slot].regs);
      part   = below(parts_of(model.threads[slot].width));
      delay  = trial % 6;
      start  = cycle + 3;
      first  = wb_accepted;
      push_wb(slot, number, part, mixed_mask(), random_data(), start);
      push_wb(slot, number, part, 8'hFF, random_data(), start + 1);
      op_id = push_op(slot, 3'b100, 0, 0, number, start + 1 + delay);
      drain(500);
      if (wb_edges.size() >= first + 2 && wb_edges[first + 1] == wb_edges[first] + 1 &&
          op_edge.exists(op_id) && op_edge[op_id] >= wb_edges[first + 1]) begin
        hits++;
      end
    end
    $display("mixed then full write-backs at consecutive edges %0d times", hits);
    check(hits >= 12, "mixed and full write-backs did not meet at consecutive edges");

    // An older write-back and a younger merge read in one bank, every bank
    hits = 0;
    for (int trial = 0; trial < 16; trial++) begin
      bit [7:0] mask;
      bit       met_alone;
      bit       met_shared;
      int       alone;
      int       shared;
      mask = mixed_mask();
      write_ahead_of_merge(trial % 4, 2 + trial / 4, 1'b0, mask, met_alone, alone);
      write_ahead_of_merge(trial % 4, 2 + trial / 4, 1'b1, mask, met_shared, shared);
      if (trace) begin
        $display("bank %0d, %0d reads: read of the older write-back after %0d and %0d edges",
                 trial % 4, 2 + trial / 4, alone, shared);
      end

      // The reference operation must have waited for W1, or W1 was already
      // written when it was looked up and the trial shows nothing
      if (met_alone && met_shared && alone > 4) begin
        hits++;
        check(shared == alone,
              $sformatf("bank %0d: a younger partial write-back moved the older write-back's reader from %0d to %0d edges",
                        trial % 4, alone, shared));
      end
    end
    $display("older write-back ahead of a younger merge read in one bank met as planned %0d times", hits);
    check(hits >= 12, "older write-back and younger merge read in one bank rarely met as planned");

    read_all_live();
    drain();
  endtask

  // --------------------------------------------------------------------------
  // alloc
  // --------------------------------------------------------------------------
  // A release of an idle slot raced by operations of the slot. The first is
  // aimed offset edges after the first edge that can take the release, and
  // each chase aims one more at the edge after the slot's last part leaves.
  task automatic release_against_operations(input int slot, input int offset, input int count,
                                            input int spacing, input int chases, output bit exact);
    int ids [$];
    int release_id;
    int decide_edge;
    int accept_edge;
    int regs;
    int waited;
    int others;

    // A release pushed now is driven after the next edge and registered by
    // the block at the one after, so the third edge is the first that can
    // raise rel_ready
    decide_edge = cycle + 3;
    regs        = model.threads[slot].regs;
    release_id  = push_release(slot);
    accept_edge = decide_edge + offset;
    for (int index = 0; index < count; index++) begin
      ids.push_back(push_op(slot, 3'(1 + below(7)), below(regs), below(regs), below(regs), accept_edge));
      accept_edge += 1 + below(spacing);
    end

    waited = 0;
    while ((!rel_edge.exists(release_id) || op_queue.size() > 0 || owed.size() > 0) && waited < 500) begin
      wait_cycles(1);
      waited++;

      // Chase the slot's last part out of the block
      if (chases > 0 && !rel_edge.exists(release_id) && op_queue.size() == 0 && owed.size() > 0 &&
          owed[0].slot == slot && now_sample.opnd_valid && now_sample.opnd_ready) begin
        others = 0;
        for (int index = 1; index < owed.size(); index++) begin
          others += owed[index].slot == slot;
        end
        if (others == 0) begin
          ids.push_back(push_op(slot, 3'(1 + below(7)), below(regs), below(regs), below(regs), cycle + 2));
          chases--;
        end
      end
    end
    check(rel_edge.exists(release_id) && op_queue.size() == 0 && owed.size() == 0,
          $sformatf("release of slot %0d or its operations not done in 500 cycles", slot));
    if (!rel_edge.exists(release_id)) begin
      exact = 1'b0;
      return;
    end

    // Parts still owed at the release edge
    foreach (ids[index]) begin
      if (op_edge.exists(ids[index]) && op_edge[ids[index]] < rel_edge[release_id]) begin
        check(op_done_edge.exists(ids[index]) && op_done_edge[ids[index]] < rel_edge[release_id],
              $sformatf("release of slot %0d at edge %0d, operation %0d accepted at edge %0d had not left",
                        slot, rel_edge[release_id], ids[index], op_edge[ids[index]]));
      end
    end
    exact = op_edge.exists(ids[0]) && op_edge[ids[0]] == decide_edge;
  endtask

  task automatic run_alloc();
    int id;
    int waited;
    int holes [11];
    int requests [17][2];
    int offsets [8];
    int races_before;
    int exact_hits;
    bit exact;

    // Fragmentation and first fit
    dispatch_now(0, 2'd0, 8);
    dispatch_now(1, 2'd1, 8);
    dispatch_now(2, 2'd0, 8);
    dispatch_now(3, 2'd2, 8);
    dispatch_now(4, 2'd0, 8);
    release_now(1);
    release_now(3);
    drain();
    check_free(0, 2);
    dispatch_now(5, 2'd0, 12);
    dispatch_now(6, 2'd1, 10);
    dispatch_now(7, 2'd0, 4);
    check_threads();
    check_free(0, 3);
    rp_expect(ADDR_STATUS);

    // Releases presented while operations of their slot are in flight
    for (int trial = 0; trial < 16; trial++) begin
      dispatch_now(8, 2'(trial % 3), 6);
      fill_thread(8);
      drain();
      void'(push_op(8, 3'b111, 0, 1, 2, cycle + 1));
      if (trial >= 8) begin
        void'(push_op(8, 3'b011, 3, 4, 5, cycle + 1));
      end
      wait_cycles(trial % 4);
      release_now(8);
      drain();
    end
    rp_write_word(ADDR_ERROR, 32'h0000_01FF);

    // Waiting dispatch and a release during a search
    core_reset_pulse(4);
    wait_ready();
    dispatch_now(0, 2'd2, 125);
    dispatch_now(1, 2'd0, 12);
    dispatch_now(2, 2'd2, 125);
    check_free(28, 31);
    id = push_dispatch(3, 2'd0, 12);
    wait_cycles(2);
    release_now(1);
    waited = 0;
    while (!disp_edge.exists(id) && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    check(disp_edge.exists(id), "dispatch during a release never decided");
    check_threads();

    id = push_dispatch(4, 2'd1, 20);
    wait_cycles(200);
    check(!disp_edge.exists(id), "dispatch without a fitting run was decided");
    release_now(0);
    waited = 0;
    while (!disp_edge.exists(id) && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    check(disp_edge.exists(id), "waiting dispatch not granted after a release");
    check_threads();
    check_free(0, 31);

    // Sixteen live slots and dispatches to a live slot
    core_reset_pulse(3);
    wait_ready();
    for (int slot = 0; slot < SLOTS; slot++) begin
      dispatch_now(slot, 2'(slot % 3), 4 + slot);
    end
    rp_expect(ADDR_STATUS);
    dispatch_now(5, 2'd0, 4);
    check(disp_refused.exists(next_id - 1) && disp_refused[next_id - 1],
          "dispatch to a live slot without its release was not refused");
    rp_expect(ADDR_ERROR);
    rp_write_word(ADDR_ERROR, 32'h0000_01FF);
    rp_expect(ADDR_ERROR);

    fill_thread(5);
    read_thread(5);
    read_thread(5);
    id = push_release(5);
    void'(push_dispatch(5, 2'd1, 8));
    wait_cycles(1);
    dispatch_now(9, 2'd0, 200);
    while (disp_queue.size() > 0) begin
      wait_cycles(1);
    end
    drain();
    check(rel_edge.exists(id), "release with a dispatch to its slot not accepted");
    check_threads();
    rp_expect(ADDR_ERROR);

    // 512-granule runs
    core_reset_pulse(3);
    wait_ready();
    dispatch_now(0, 2'd2, 128);
    dispatch_now(1, 2'd2, 128);
    check_threads();
    check_free(0, 31);
    rp_expect(ADDR_STATUS);
    id = push_dispatch(2, 2'd0, 1);
    wait_cycles(150);
    check(!disp_edge.exists(id), "dispatch into a full map was decided");
    fill_thread(1);
    read_thread(1);
    release_now(0);
    while (disp_queue.size() > 0) begin
      wait_cycles(1);
    end
    drain();
    check_threads();
    release_now(1);
    release_now(2);
    drain();
    check_free(0, 31);
    rp_expect(ADDR_STATUS);

    // Owner maps of a long run are written while the next dispatch, to
    // another slot and width, is already presented
    void'(push_dispatch(2, 2'd2, 40));
    id = push_dispatch(7, 2'd0, 5);
    wait_decided(id, 500);
    void'(push_dispatch(9, 2'd0, 100));
    id = push_dispatch(4, 2'd1, 2);
    wait_decided(id, 500);
    check_threads();
    check_owner_run(0, model.threads[4].base + model.threads[4].size - 1);
    release_now(2);
    release_now(7);
    release_now(9);
    release_now(4);
    drain();
    check_free(0, 31);

    // First fit over holes of 1, 2, 4, 8 and 16 granules between single
    // live granules, granule 0 live, for sizes that are mostly not powers
    // of two
    holes = '{1, 1, 1, 2, 1, 4, 1, 8, 1, 16, 1};
    for (int slot = 0; slot < 11; slot++) begin
      dispatch_now(slot, 2'd0, holes[slot]);
    end
    for (int slot = 1; slot < 11; slot += 2) begin
      release_now(slot);
    end
    drain();
    check_free(0, 1);
    requests = '{'{0, 1}, '{0, 2}, '{0, 3}, '{0, 5}, '{1, 3}, '{0, 7}, '{0, 9}, '{1, 5}, '{0, 11},
                 '{2, 3}, '{0, 13}, '{0, 17}, '{1, 9}, '{2, 5}, '{1, 12}, '{2, 7}, '{0, 31}};
    foreach (requests[index]) begin
      dispatch_now(11, 2'(requests[index][0]), requests[index][1]);
      rp_expect(ADDR_THREAD + 8'd11);
      release_now(11);
    end
    for (int slot = 0; slot < 11; slot += 2) begin
      release_now(slot);
    end
    drain();
    check_free(0, 31);

    // A release presented while the one operation of its slot waits in a
    // collector behind a part of another slot in the output register, for
    // every slot. Each round moves the ring on by seven parts, so that six
    // rounds put the operation in a different collector each time for two
    // to six collectors. The release must wait, and must go through once
    // the part has left.
    for (int slot = 0; slot < SLOTS; slot++) begin
      dispatch_now(slot, 2'd0, 4);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int rotation = 0; rotation < 6; rotation++) begin
        for (int index = 0; index < 5; index++) begin
          void'(push_op((slot + 1) % SLOTS, 3'b001, index % 4, 0, 0));
        end
        drain(500);
        opnd_mode = OPND_LOW;
        void'(push_op((slot + 1) % SLOTS, 3'b011, 0, 1, 0));
        void'(push_op(slot, 3'b111, 0, 1, 2));
        wait_cycles(12);
        id = push_release(slot);
        wait_cycles(12);
        check(!rel_edge.exists(id), $sformatf("release of slot %0d accepted with its operation held",
                                              slot));
        opnd_mode = OPND_HIGH;
        waited    = 0;
        while (!rel_edge.exists(id) && waited < 300) begin
          wait_cycles(1);
          waited++;
        end
        check(rel_edge.exists(id), $sformatf("release of slot %0d not accepted after its operation left",
                                             slot));
        drain();
        dispatch_now(slot, 2'd0, 4);
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      release_now(slot);
    end
    drain();

    // Runs of 61 granules from end to end put bases on most offsets of an
    // owner-map word. FREE and owner words are read after grants and
    // releases.
    for (int slot = 0; slot < SLOTS; slot++) begin
      dispatch_now(slot, 2'd0, 61);
    end
    check_free(0, 31);
    check_owner_run(61, 121);
    check_owner_run(366, 426);
    check_owner_run(671, 731);
    for (int slot = 1; slot < SLOTS; slot += 2) begin
      release_now(slot);
    end
    drain();
    check_free(0, 31);
    check_owner_run(61, 121);
    dispatch_now(1, 2'd1, 20);
    dispatch_now(3, 2'd2, 15);
    dispatch_now(5, 2'd0, 33);
    check_threads();
    check_free(0, 31);
    check_owner_run(61, 121);
    for (int slot = 0; slot < SLOTS; slot++) begin
      release_now(slot);
    end
    drain();
    check_free(0, 31);
    rp_expect(ADDR_ERROR);

    // Releases raced by operations of their own slot, on every slot and
    // width, with the lanes always ready or toggling
    offsets      = '{0, -1, 0, 1, -2, 0, 2, -3};
    races_before = release_races;
    exact_hits   = 0;
    for (int trial = 0; trial < 192; trial++) begin
      int slot;
      slot = trial % SLOTS;
      dispatch_now(slot, 2'((trial / SLOTS) % 3), 1 + below(4));
      fill_thread(slot);
      drain();
      if (trial % 2 == 0) begin
        opnd_mode = OPND_HIGH;
      end else begin
        opnd_mode      = OPND_RANDOM;
        opnd_ready_pct = 50;
      end
      release_against_operations(slot, offsets[trial % 8], 1 + below(5), trial % 3 == 0 ? 1 : 5,
                                 trial % 4, exact);
      if (exact && offsets[trial % 8] == 0) begin
        exact_hits++;
      end
    end
    drain();
    $display("operations entered as their slot's release could be taken %0d times, %0d at its first edge",
             release_races - races_before, exact_hits);
    check(exact_hits >= 60, "operations rarely entered at the first edge that could take their slot's release");
    check(release_races - races_before >= 180,
          "operations rarely entered at an edge that could take their slot's release");
    rp_expect(ADDR_ERROR);
    rp_write_word(ADDR_ERROR, 32'h0000_01FF);

    // A release of an idle slot presented zero, one or two edges after a
    // dispatch that starts a search, so that it is decided while the
    // allocator is idle, sets the search up or searches. The released run is
    // the first fit for the dispatch, which fits nowhere below the next
    // live run.
    offsets = '{1, 0, 1, 2, 1, 0, 1, 2};
    for (int trial = 0; trial < 12; trial++) begin
      int held;
      int blocker;
      int dispatched;
      int size;
      int release_id;
      int pushed;
      held       = (3 * trial) % SLOTS;
      blocker    = (held + 1) % SLOTS;
      dispatched = (held + 2) % SLOTS;
      size       = (4 + trial) << (trial % 3);
      dispatch_now(held, 2'(trial % 3), 4 + trial);
      dispatch_now(blocker, 2'd0, 1);
      wait_cycles(40);

      id = push_dispatch(dispatched, 2'((trial + 1) % 3), size >> ((trial + 1) % 3));
      wait_cycles(offsets[trial % 8]);
      pushed     = cycle;
      release_id = push_release(held);
      wait_decided(id, 500);

      // The release pushed now is registered at the second edge and decided
      // in the cycle after, whatever the search is doing
      check(rel_edge.exists(release_id) && rel_edge[release_id] == pushed + 4,
            $sformatf("release of slot %0d behind a dispatch by %0d edges: taken at edge %0d instead of %0d",
                      held, offsets[trial % 8],
                      rel_edge.exists(release_id) ? rel_edge[release_id] : -1, pushed + 4));
      check(disp_edge.exists(id) && rel_edge.exists(release_id) && disp_edge[id] > rel_edge[release_id],
            $sformatf("dispatch to slot %0d decided before the release that it waits for", dispatched));
      check(model.threads[dispatched].valid && model.threads[dispatched].base == 0,
            $sformatf("dispatch to slot %0d was not given the released run", dispatched));
      rp_expect(ADDR_THREAD + 8'(dispatched));
      check_free(0, 0);

      release_now(blocker);
      release_now(dispatched);
      drain();
    end
    check_free(0, 31);
  endtask

  // --------------------------------------------------------------------------
  // regport
  // --------------------------------------------------------------------------
  task automatic run_regport();
    bit [31:0] value;

    // Reset values
    rp_expect(ADDR_ID);
    rp_expect(ADDR_STATUS);
    rp_expect(ADDR_ERROR);
    rp_expect(ADDR_OWNER_SEL);
    rp_expect(ADDR_OWNER_DATA);
    check_threads();
    check_free(0, 31);
    for (int index = 5; index < 16; index++) begin
      rp_expect(8'(index));
    end
    for (int index = 0; index < 12; index++) begin
      rp_expect(8'(8'h40 + below(192)));
    end

    // Writes to read-only and unlisted words
    rp_write_word(ADDR_ID, 32'hFFFF_FFFF);
    rp_write_word(ADDR_STATUS, 32'h0000_0000);
    rp_write_word(ADDR_THREAD + 2, 32'hFFFF_FFFF);
    rp_write_word(ADDR_FREE + 5, 32'h0000_0000);
    rp_write_word(8'h05, 32'hFFFF_FFFF);
    rp_write_word(8'hFF, 32'hFFFF_FFFF);
    rp_expect(ADDR_ID);
    rp_expect(ADDR_STATUS);
    rp_expect(ADDR_THREAD + 2);
    rp_expect(ADDR_FREE + 5);
    rp_expect(8'h05);
    rp_expect(8'hFF);

    // OWNER_SEL fields
    rp_write_word(ADDR_OWNER_SEL, 32'hFFFF_FFFF);
    rp_expect(ADDR_OWNER_SEL);
    rp_write_word(ADDR_OWNER_SEL, 32'h0000_0215);
    rp_expect(ADDR_OWNER_SEL);

    // Threads, free map and owner maps after grants
    dispatch_now(3, 2'd0, 7);
    dispatch_now(9, 2'd1, 13);
    dispatch_now(15, 2'd2, 21);
    dispatch_now(0, 2'd2, 33);
    check_threads();
    check_free(0, 31);
    rp_expect(ADDR_STATUS);
    check_owner_run(0, model.threads[0].base + model.threads[0].size + 3);
    for (int index = 0; index < 8; index++) begin
      check_owner_word(below(4), below(64));
    end

    // After releases
    release_now(9);
    release_now(3);
    drain();
    check_threads();
    check_free(0, 7);
    rp_expect(ADDR_STATUS);
    check_owner_run(0, model.threads[15].base + model.threads[15].size);
    dispatch_now(4, 2'd0, 5);
    check_owner_run(model.threads[4].base, model.threads[4].base + 5);
    rp_expect(ADDR_THREAD + 4);

    // ERROR bits and write-one-to-clear
    dispatch_now(6, 2'd3, 4);
    dispatch_now(6, 2'd0, 0);
    dispatch_now(15, 2'd0, 4);
    release_now(9);
    void'(push_op(12, 3'b111, 0, 1, 2));
    void'(push_op(0, 3'b011, 1, 40, 0));
    push_wb(13, 0, 0, 8'hFF, random_data());
    push_wb(0, 50, 0, 8'hFF, random_data());
    push_wb(4, 1, 1, 8'hFF, random_data());
    drain();
    rp_expect(ADDR_ERROR);
    check(model.error_bits == 9'h1FF, "not every ERROR bit was raised");
    rp_write_word(ADDR_ERROR, 32'h0000_0009);
    rp_expect(ADDR_ERROR);
    rp_write_word(ADDR_ERROR, 32'h0000_0000);
    rp_expect(ADDR_ERROR);
    rp_write_word(ADDR_ERROR, 32'h0000_0140);
    rp_expect(ADDR_ERROR);
    rp_write_word(ADDR_ERROR, 32'hFFFF_FFFF);
    rp_expect(ADDR_ERROR);
    rp_read(ADDR_ERROR, value);
    check(value == 0, "ERROR not cleared by writing ones");

    // Full owner-map sweep of two banks
    for (int bank = 0; bank < 4; bank += 3) begin
      for (int word = 0; word < 64; word++) begin
        check_owner_word(bank, word);
      end
    end
    rp_write_word(ADDR_OWNER_SEL, 32'h0);
    rp_expect(ADDR_OWNER_DATA);

    // OWNER_DATA reads that arrive during the clearing after a core reset
    // and during the owner-map writes of 512-granule grants
    core_reset_pulse(3);
    rp_expect(ADDR_OWNER_DATA);
    wait_ready();
    for (int trial = 0; trial < 2; trial++) begin
      rp_write_word(ADDR_OWNER_SEL, 32'((trial + 1) << 8 | 40 * trial + 7));
      dispatch_now(trial, 2'd2, 128);
      rp_expect(ADDR_OWNER_DATA);
      check_owner_word(3 - trial, 63 * trial);
    end
  endtask

  // --------------------------------------------------------------------------
  // reset_core
  // --------------------------------------------------------------------------
  bit [31:0] background_data = '0;
  bit        background_done = 1'b0;
  bit [7:0]  background_address = '0;

  task automatic background_read(input bit [7:0] address);
    background_done    = 1'b0;
    background_address = address;
    fork
      begin
        bit done;
        bit [31:0] value;
        rp_access(1'b0, background_address, 32'h0, value, done);
        background_data = value;
        background_done = done;
      end
    join_none
  endtask

  task automatic setup_traffic_threads();
    dispatch_now(0, 2'd0, 40);
    dispatch_now(1, 2'd1, 20);
    dispatch_now(2, 2'd2, 10);
    for (int slot = 0; slot < 3; slot++) begin
      fill_thread(slot);
    end
    drain();
    gen_slots = '{0, 1, 2};
  endtask

  task automatic run_reset_core();
    bit [31:0] before_value;
    int        survived;
    int        completed;
    int        delay_ps;
    int        waited;

    // Mid-traffic core reset with a dispatch, an operation stream,
    // write-backs and a register-port read in flight
    for (int round = 0; round < 3; round++) begin
      setup_traffic_threads();
      gen_mix     = MIX_WORKLOAD;
      wb_mode     = WB_RANDOM;
      gen_wb      = 1'b1;
      gen_ops     = 1'b1;
      opnd_mode   = OPND_RANDOM;
      opnd_ready_pct = 60;
      wait_cycles(50 + below(50));
      void'(push_dispatch(3, 2'd2, 128));
      void'(push_dispatch(4, 2'd1, 100));
      wait_cycles(below(20));
      background_read(ADDR_ID);
      wait_cycles(below(8));
      core_reset_assert();
      wait_cycles(2 + below(6));
      core_reset_release();
      wait_ready();
      wait (background_done == 1'b1 || rp_busy == 1'b0);
      wait (rp_busy == 1'b0);
      check(background_done && background_data == ID_VALUE,
            $sformatf("register-port read across a core reset returned %08h", background_data));

      // State after the reset
      check_threads();
      check_free(0, 31);
      rp_expect(ADDR_ERROR);
      rp_expect(ADDR_STATUS);
      rp_expect(ADDR_OWNER_SEL);
      rp_expect(ADDR_OWNER_DATA);
      rp_write_word(ADDR_OWNER_SEL, 32'h0000_0135);
      rp_expect(ADDR_OWNER_DATA);
    end

    // Requests presented in the first cycle after the reset ends
    setup_traffic_threads();
    gen_wb  = 1'b1;
    gen_ops = 1'b1;
    wait_cycles(30);
    core_reset_assert();
    wait_cycles(3);
    core_reset_release();
    @(posedge clk);
    void'(push_dispatch(6, 2'd1, 9));
    void'(push_release(7));
    void'(push_op(8, 3'b111, 1, 2, 3));
    push_wb(9, 0, 0, 8'hFF, random_data());
    wait_ready();
    drain();
    check(op_edge.exists(next_id - 1), "operation presented after the reset never accepted");
    check_threads();
    check_free(0, 1);
    rp_expect(ADDR_ERROR);
    rp_write_word(ADDR_ERROR, 32'h0000_01FF);

    // Core reset with live threads and nothing in flight
    core_reset_pulse(2);
    wait_ready();
    check_threads();
    rp_expect(ADDR_STATUS);

    // A read acknowledged just before a core reset keeps its data. The reset
    // is swept across the access; each read returns the word from before the
    // reset or from the repeated access after it.
    survived  = 0;
    completed = 0;
    for (int trial = 0; trial < 26; trial++) begin
      dispatch_now(5, 2'd0, 3 + trial);
      before_value = model.thread_word(5);
      @(posedge rp_clk);
      background_read(ADDR_THREAD + 5);
      delay_ps = 12000 + trial * 1500;
      #(delay_ps * 1ps);
      to_reset_window();
      if (rp_ack) begin
        delay_ps = -1;
      end
      rst_n = 1'b0;
      drop_requests();
      model.core_reset();
      #1ps;
      check(handshake_outputs_low(), "a handshake output did not fall with rst_n");
      wait_cycles(3);
      core_reset_release();
      waited = 0;
      while (rp_busy && waited < 1000) begin
        wait_cycles(1);
        waited++;
      end
      check(background_done, "register-port read cut by a core reset never completed");
      if (background_done) begin
        completed++;
        check(background_data == before_value || background_data == 32'h0,
              $sformatf("read across a core reset returned %08h, expected %08h or 0",
                        background_data, before_value));
        if (background_data == before_value && delay_ps >= 0) begin
          survived++;
        end
      end
      wait_ready();
    end
    $display("reads across a core reset: %0d completed, %0d kept the data read before it",
             completed, survived);
    check(survived > 0, "no acknowledged read kept its data across a core reset");
  endtask

  // --------------------------------------------------------------------------
  // reset_rp
  // --------------------------------------------------------------------------
  task automatic rp_reset_assert();
    rp_rst_n = 1'b0;
    rp_abort = 1'b1;
    rp_req   = 1'b0;
    #1ps;
    check(!rp_ack, "rp_ack did not fall with rp_rst_n");
  endtask

  task automatic rp_reset_release();
    wait (rp_busy == 1'b0);
    rp_abort = 1'b0;
    rp_rst_n = 1'b1;
  endtask

  task automatic run_reset_rp();
    int parts_before;
    int grant_id;
    bit [31:0] value;

    setup_traffic_threads();
    gen_mix   = MIX_WORKLOAD;
    wb_mode   = WB_RANDOM;
    gen_wb    = 1'b1;
    gen_ops   = 1'b1;
    opnd_mode = OPND_RANDOM;
    opnd_ready_pct = 80;

    // Register-port reset in mid-access while the core runs
    for (int trial = 0; trial < 8; trial++) begin
      background_read(ADDR_THREAD + 8'(trial % 3));
      #((1000 + below(40000)) * 1ps);
      parts_before = parts_delivered;
      rp_reset_assert();
      for (int rp_cycle = 0; rp_cycle < 2 + below(3); rp_cycle++) begin
        @(posedge rp_clk);
        #(1ns);
        check(!rp_ack, "rp_ack high during the register-port reset");
      end
      #((below(9000)) * 1ps);
      rp_reset_release();
      check(parts_delivered > parts_before, "the core stopped during a register-port reset");

      // Access in the first rp_clk cycle after the reset
      if (trial % 2 == 0) begin
        rp_expect(ADDR_THREAD + 8'(trial % 3));
      end else begin
        rp_write_word(ADDR_OWNER_SEL, 32'(trial * 37 % 1024));
        rp_expect(ADDR_OWNER_SEL);
      end
      rp_expect(ADDR_ID);
    end

    // An OWNER_DATA read waiting behind the owner-map writes of a 512-granule
    // grant, cut by a register-port reset, then a write to ERROR
    for (int trial = 0; trial < 4; trial++) begin
      void'(push_release(12));
      rp_write_word(ADDR_OWNER_SEL, 32'(3 << 8 | 20 + trial));
      grant_id = push_dispatch(10, 2'd2, 128);
      while (!disp_edge.exists(grant_id)) begin
        wait_cycles(1);
      end
      background_read(ADDR_OWNER_DATA);
      #((12000 + trial * 4000) * 1ps);
      rp_reset_assert();
      @(posedge rp_clk);
      @(posedge rp_clk);
      #(3ns);
      rp_reset_release();
      rp_write_word(ADDR_ERROR, 32'h0000_01FF);
      rp_read(ADDR_ERROR, value);
      check(value == 0, $sformatf("write to ERROR after a register-port reset lost, ERROR %08h",
                                  value));
      rp_expect(ADDR_OWNER_DATA);
      release_now(10);
      drain(3000);
      gen_wb  = 1'b1;
      gen_ops = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // errors
  // --------------------------------------------------------------------------
  // An operation on a free slot waits in the front end while the slot is
  // granted, and must still come out as one error part. The front end is
  // first measured with the lanes stopped, so that the free-slot operation
  // can be the last one it takes.
  task automatic free_operation_across_grant(input int slot, input bit [1:0] width);
    int capacity;
    int queued;
    int steady;
    int op_id;
    int dispatch_id;

    // Depth of the front end
    opnd_mode = OPND_LOW;
    for (int index = 0; index < 24; index++) begin
      void'(push_op(1, 3'b111, index % 16, (index + 5) % 16, (index + 11) % 16));
    end
    steady = 0;
    queued = op_queue.size();
    while (steady < 20) begin
      wait_cycles(1);
      steady = op_queue.size() == queued ? steady + 1 : 0;
      queued = op_queue.size();
    end
    capacity = 24 - queued;
    drain();

    // Full again, with the free-slot operation last
    opnd_mode = OPND_LOW;
    for (int index = 0; index < capacity - 1; index++) begin
      void'(push_op(1, 3'b011, index % 16, (index + 7) % 16, 0));
    end
    op_id = push_op(slot, 3'b111, 0, 1, 2);
    wait_accepted(op_id, 300);
    wait_cycles(4);
    check(!now_sample.op_ready, $sformatf("op_ready high after %0d operations with the lanes stopped",
                                          capacity));
    dispatch_id = push_dispatch(slot, width, 3);
    wait_decided(dispatch_id, 300);
    wait_cycles(4);
    check(op_edge.exists(op_id) && disp_edge.exists(dispatch_id) && !op_done_edge.exists(op_id) &&
          op_edge[op_id] < disp_edge[dispatch_id],
          "operation on a free slot was not held across the slot's grant");
    opnd_mode = OPND_HIGH;
    drain();
    rp_expect(ADDR_ERROR);
    rp_write_word(ADDR_ERROR, 32'h0000_01FF);
    release_now(slot);
    drain();
  endtask

  // Write-backs to a free slot wait behind a full write buffer while the
  // slot is granted again over the run that its last thread wrote. They must
  // be dropped, and a read of their register by the new thread must neither
  // wait for them nor see them.
  task automatic free_write_backs_across_grant(input int slot, input int bank, input bit read_at_once);
    int         number;
    int         granule;
    int         base;
    int         first;
    int         dispatch_id;
    int         in_bank [$];
    bit [255:0] kept;

    // Last owner writes every register
    dispatch_now(slot, 2'd0, 8);
    fill_thread(slot);
    drain();
    base = model.threads[slot].base;
    release_now(slot);
    drain();
    number  = below(8);
    granule = base + number;
    check(model.first_fit(8) == base && model.known[granule] == 8'hFF,
          "free-slot write-back case: the next grant would not reuse the run");
    kept = model.data[granule];

    // Single-lane write-backs of slot 1 to one register, which are written
    // one after the other, keep the buffer full around the two write-backs
    // to the free slot
    registers_in_bank(1, 0, bank, in_bank);
    for (int index = 0; index < 24; index++) begin
      if (index == 12) begin
        push_wb(slot, number, 0, 8'hFF, random_data());
        push_wb(slot, number, 0, mixed_mask(), random_data());
      end
      push_wb(1, in_bank[0], 0, 8'h01 << below(8), random_data());
    end
    first = wb_accepted + 12;
    wait_write_backs(first + 2, 500);
    dispatch_id = push_dispatch(slot, 2'd0, 8);
    wait_decided(dispatch_id, 300);
    model.restore_lanes(granule, kept, 8'hFF);

    if (read_at_once) begin
      wait_accepted(push_op(slot, 3'b001, number, 0, 0), 300);
      release_now(slot);
    end else begin
      drain();
      void'(push_op(slot, 3'b010, 0, number, 0));
      drain();
      release_now(slot);
    end
    drain();
    rp_expect(ADDR_ERROR);
    rp_write_word(ADDR_ERROR, 32'h0000_01FF);
  endtask

  task automatic run_errors();
    int op_id;
    int release_id;
    int dispatch_id;
    int attempts;
    bit hit;

    // Refused dispatches change nothing but ERROR
    dispatch_now(0, 2'd3, 4);
    rp_expect(ADDR_ERROR);
    rp_write_word(ADDR_ERROR, 32'h0000_01FF);
    dispatch_now(1, 2'd0, 0);
    dispatch_now(2, 2'd1, 129);
    dispatch_now(3, 2'd2, 255);
    rp_expect(ADDR_ERROR);
    rp_write_word(ADDR_ERROR, 32'h0000_01FF);
    dispatch_now(4, 2'd3, 0);
    dispatch_now(4, 2'd3, 200);
    for (int slot = 0; slot < 5; slot++) begin
      check(disp_refused[next_id - 1 - slot], "invalid dispatch granted");
    end
    rp_expect(ADDR_ERROR);
    check_threads();
    check_free(0, 1);
    rp_expect(ADDR_STATUS);
    rp_write_word(ADDR_ERROR, 32'h0000_01FF);

    // Write-backs past a SIMD16 thread's width land in the next run unless dropped
    dispatch_now(0, 2'd1, 8);
    dispatch_now(1, 2'd0, 16);
    check_threads();
    fill_thread(0);
    fill_thread(1);
    drain();
    push_wb(0, 7, 2, 8'hFF, random_data());
    push_wb(0, 7, 3, 8'hFF, random_data());
    push_wb(0, 3, 2, 8'hFF, random_data());
    drain();
    rp_expect(ADDR_ERROR);
    push_wb(0, 8, 0, 8'hFF, random_data());
    push_wb(0, 100, 1, 8'hFF, random_data());
    drain();
    rp_expect(ADDR_ERROR);
    push_wb(9, 0, 0, 8'hFF, random_data());
    drain();
    rp_expect(ADDR_ERROR);
    read_thread(1);
    read_thread(0);
    drain();
    rp_write_word(ADDR_ERROR, 32'h0000_01FF);

    // Operation on a free slot that was SIMD32
    dispatch_now(2, 2'd2, 4);
    fill_thread(2);
    drain();
    release_now(2);
    void'(push_op(2, 3'b111, 0, 1, 2));
    void'(push_op(10, 3'b101, 0, 1, 2));
    void'(push_op(1, 3'b111, 0, 1, 2));
    drain();
    rp_expect(ADDR_ERROR);
    rp_write_word(ADDR_ERROR, 32'h0000_01FF);

    // Operation accepted at the edge of its SIMD32 slot's release
    hit = 1'b0;
    for (attempts = 0; attempts < 6 && !hit; attempts++) begin
      dispatch_now(3, 2'd2, 4);
      fill_thread(3);
      drain();
      op_id      = -1;
      release_id = push_release(3);
      forever begin
        @(sampled);
        if (now_sample.rel_valid && now_sample.rel_ready) begin
          break;
        end
      end
      if (now_sample.op_ready && op_queue.size() == 0) begin
        op_id = push_op(3, 3'b111, 0, 1, 3);
        op_presented = 1'b1;
        present_operation();
        resample();
      end
      wait_cycles(2);
      hit = rel_edge.exists(release_id) && op_edge.exists(op_id) && rel_edge[release_id] == op_edge[op_id];
      drain();
    end
    check(hit, "no operation met its slot's release at one edge");
    rp_expect(ADDR_ERROR);
    rp_write_word(ADDR_ERROR, 32'h0000_01FF);

    // Operation accepted at the edge of its slot's grant is on the new thread
    hit = 1'b0;
    for (attempts = 0; attempts < 6 && !hit; attempts++) begin
      op_id       = -1;
      dispatch_id = push_dispatch(4, 2'd1, 6);
      forever begin
        @(sampled);
        if (now_sample.disp_valid && now_sample.disp_ready) begin
          break;
        end
      end
      if (now_sample.op_ready && op_queue.size() == 0) begin
        op_id = push_op(4, 3'b011, 0, 5, 0);
        op_presented = 1'b1;
        present_operation();
        resample();
      end
      wait_cycles(2);
      hit = disp_edge.exists(dispatch_id) && op_edge.exists(op_id) &&
            disp_edge[dispatch_id] == op_edge[op_id];
      drain();
      release_now(4);
      drain();
    end
    check(hit, "no operation met its slot's grant at one edge");
    rp_expect(ADDR_ERROR);

    // Sources out of range
    void'(push_op(0, 3'b111, 3, 9, 127));
    void'(push_op(0, 3'b001, 7, 100, 100));
    void'(push_op(1, 3'b110, 0, 15, 16));
    void'(push_op(0, 3'b000, 90, 91, 92));
    drain();
    rp_expect(ADDR_ERROR);
    rp_write_word(ADDR_ERROR, 32'h0000_0020);
    rp_expect(ADDR_ERROR);

    // Release of a free slot
    release_now(11);
    rp_expect(ADDR_ERROR);
    check_threads();
    rp_expect(ADDR_STATUS);
    rp_write_word(ADDR_ERROR, 32'h0000_01FF);

    // Operation on a free slot held across its grant, the slot last SIMD32
    dispatch_now(5, 2'd2, 4);
    fill_thread(5);
    drain();
    release_now(5);
    drain();
    free_operation_across_grant(5, 2'd1);
    free_operation_across_grant(5, 2'd0);

    // Write-backs to a free slot held across its grant
    for (int trial = 0; trial < 4; trial++) begin
      free_write_backs_across_grant(6, trial, trial % 2);
    end
    check_threads();
    check_free(0, 3);
  endtask

  // --------------------------------------------------------------------------
  // backpressure
  // --------------------------------------------------------------------------
  task automatic run_backpressure();
    int in_bank [$];
    int release_id;
    int waited;
    int start;
    int number;
    int slot;
    int first;
    int delivered;
    int expected_parts;
    int source [3];
    int stream_regs [$];
    int other_banks [$];
    int register_b;
    int register_d;
    int row_b;
    int row_d;

    // Lanes stall while every result goes to one bank with one lane enabled
    dispatch_now(0, 2'd0, 64);
    dispatch_now(1, 2'd1, 32);
    dispatch_now(2, 2'd2, 16);
    for (int slot = 0; slot < 3; slot++) begin
      fill_thread(slot);
    end
    drain();
    gen_slots = '{0, 1, 2};
    gen_mix   = MIX_RANDOM;
    wb_mode   = WB_BANK0_LANE;
    wb_delay  = 1;
    gen_wb    = 1'b1;
    gen_ops   = 1'b1;
    opnd_mode = OPND_STRETCH;
    wait_cycles(3000);
    opnd_mode = OPND_RANDOM;
    opnd_ready_pct = 50;
    wait_cycles(1000);
    drain(5000);
    $display("wb_ready fell %0d times and rose %0d times", wb_ready_falls, wb_ready_rises);
    check(wb_ready_falls > 0, "wb_ready never fell");
    check(now_sample.wb_ready, "wb_ready did not recover");
    read_all_live();
    drain();

    // A write-back to bank 0 and its thread's release while other threads
    // keep reads of bank 0 pending
    for (int trial = 0; trial < 4; trial++) begin
      dispatch_now(3, 2'd0, 16);
      fill_thread(3);
      drain();
      gen_slots = '{0, 1};
      gen_mix   = MIX_BANK0;
      gen_wb    = 1'b0;
      gen_ops   = 1'b1;
      wait_cycles(40);
      registers_in_bank(3, 0, 0, in_bank);
      number = in_bank[below(in_bank.size())];
      push_wb(3, number, 0, partial_mask(), random_data());
      if (trial % 2 == 0) begin
        void'(push_op(3, 3'b001, number, 0, 0));
      end
      retiring[3] = 1'b1;
      while (wb_queue.size() > 0 || slot_queued(3)) begin
        wait_cycles(1);
      end
      start      = cycle;
      release_id = push_release(3);
      waited     = 0;
      while (!rel_edge.exists(release_id) && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      check(rel_edge.exists(release_id) && rel_edge[release_id] - start <= 200,
            $sformatf("release behind a bank-0 write-back took %0d cycles", waited));
      retiring[3] = 1'b0;
      drain();
    end

    // Operations of different widths back to back while the lanes hold the
    // port, so that op_ready falls with the last free entry
    for (int trial = 0; trial < 6; trial++) begin
      delivered      = parts_delivered;
      expected_parts = 0;
      opnd_mode      = OPND_LOW;
      for (int index = 0; index < 24; index++) begin
        slot = trial < 3 ? index % 2 : (index + trial) % 3;
        conflict_free_sources(slot, source);
        void'(push_op(slot, 3'b111, source[0], source[1], source[2]));
        expected_parts += parts_of(model.threads[slot].width);
      end
      wait_cycles(30 + 10 * trial);
      if (trial % 2 == 1) begin
        opnd_mode      = OPND_RANDOM;
        opnd_ready_pct = 30;
        wait_cycles(60);
      end
      drain(2000);
      check(parts_delivered - delivered == expected_parts,
            $sformatf("%0d parts delivered for operations owing %0d", parts_delivered - delivered,
                      expected_parts));
    end

    // A full write-back to each bank under a stream of single-lane
    // write-backs to other granules of that bank. Being the oldest it must
    // be written first, so its thread's release goes through long before
    // the stream ends.
    for (int bank = 0; bank < 4; bank++) begin
      dispatch_now(3, 2'd0, 16);
      fill_thread(3);
      drain();
      registers_in_bank(3, 0, bank, in_bank);
      registers_in_bank(0, 0, bank, stream_regs);
      push_wb(3, in_bank[below(in_bank.size())], 0, 8'hFF, random_data());
      for (int index = 0; index < 120; index++) begin
        push_wb(0, stream_regs[below(stream_regs.size())], 0, 8'h01 << below(8), random_data());
      end
      first = wb_accepted;
      wait_write_backs(first + 1, 200);
      start      = wb_edges[first];
      release_id = push_release(3);
      waited     = 0;
      while (!rel_edge.exists(release_id) && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      check(rel_edge.exists(release_id) && rel_edge[release_id] - start <= 40,
            $sformatf("release behind a bank-%0d write-back under a write-back stream took %0d cycles",
                      bank, rel_edge.exists(release_id) ? rel_edge[release_id] - start : -1));
      check(wb_queue.size() > 0, "the write-back stream ended before the release");
      $display("release %0d cycles behind a bank-%0d write-back under a write-back stream",
               rel_edge[release_id] - start, bank);
      drain();
    end

    // Bursts of 6 to 11 write-backs to bank 0 and the thread's release
    // under a steady stream of bank-0 reads. The full buffer drains the
    // oldest, and the burst length moves the last ones, which rely on the
    // count of lost cycles alone, through every buffer entry.
    for (int trial = 0; trial < 6; trial++) begin
      dispatch_now(3, 2'd0, 24);
      fill_thread(3);
      drain();
      gen_slots = '{0};
      gen_mix   = MIX_BANK0;
      gen_wb    = 1'b0;
      gen_ops   = 1'b1;
      wait_cycles(40);
      registers_in_bank(3, 0, 0, in_bank);
      for (int index = 0; index < 6 + trial; index++) begin
        push_wb(3, in_bank[index % in_bank.size()], 0, trial % 2 ? mixed_mask() : 8'hFF,
                random_data());
      end
      retiring[3] = 1'b1;
      while (wb_queue.size() > 0) begin
        wait_cycles(1);
      end
      start      = cycle;
      release_id = push_release(3);
      waited     = 0;
      while (!rel_edge.exists(release_id) && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      check(rel_edge.exists(release_id) && rel_edge[release_id] - start <= 200,
            $sformatf("release behind %0d bank-0 write-backs took %0d cycles", 6 + trial, waited));
      retiring[3] = 1'b0;
      drain();
    end

    // With no operation in the block, a write-back to a bank is written at
    // once, also when the last operation read that bank with every source
    for (int bank = 0; bank < 4; bank++) begin
      dispatch_now(3, 2'd0, 16);
      fill_thread(3);
      drain();
      registers_in_bank(0, 0, bank, in_bank);
      in_bank.shuffle();
      void'(push_op(0, 3'b111, in_bank[0], in_bank[1], in_bank[2]));
      drain();
      registers_in_bank(3, 0, bank, in_bank);
      first = wb_accepted;
      push_wb(3, in_bank[below(in_bank.size())], 0, 8'hFF, random_data());
      wait_write_backs(first + 1, 100);
      release_id = push_release(3);
      waited     = 0;
      while (!rel_edge.exists(release_id) && waited < 500) begin
        wait_cycles(1);
        waited++;
      end
      check(rel_edge.exists(release_id) && rel_edge[release_id] - wb_edges[first] <= 10,
            $sformatf("release %0d cycles behind a write-back to idle bank %0d",
                      rel_edge.exists(release_id) ? rel_edge[release_id] - wb_edges[first] : -1, bank));
      drain();
    end

    // Parts Z, A, B, C and D are accepted with the lanes stopped while a
    // full write buffer of partial write-backs holds one bank. B and D read
    // two rows of that bank, the others read other banks. Held parts must
    // finish their reads during the hold, so the first three leave on
    // consecutive edges once opnd_ready rises. Six rotations of the
    // collector ring put the parts in different collectors.
    dispatch_now(3, 2'd0, 64);
    fill_thread(3);
    drain();
    for (int bank = 0; bank < 4; bank++) begin
      // Rows of which neither holds the other's bits
      registers_in_bank(0, 0, bank, in_bank);
      in_bank.shuffle();
      register_b = -1;
      register_d = -1;
      for (int first_index = 0; first_index < in_bank.size(); first_index++) begin
        for (int second_index = 0; second_index < in_bank.size(); second_index++) begin
          row_b = row_of(model.granule_of(0, in_bank[first_index], 0));
          row_d = row_of(model.granule_of(0, in_bank[second_index], 0));
          if (register_b < 0 && (row_b & ~row_d) != 0 && (row_d & ~row_b) != 0) begin
            register_b = in_bank[first_index];
            register_d = in_bank[second_index];
          end
        end
      end
      check(register_b >= 0, $sformatf("no pair of rows in bank %0d for the hold pattern", bank));

      other_banks.delete();
      for (int other = 0; other < 4; other++) begin
        if (other != bank) begin
          registers_in_bank(0, 0, other, stream_regs);
          other_banks.push_back(stream_regs[0]);
        end
      end

      registers_in_bank(3, 0, bank, stream_regs);
      for (int rotation = 0; rotation < 6 && register_b >= 0; rotation++) begin
        for (int index = 0; index < rotation; index++) begin
          void'(push_op(0, 3'b001, other_banks[index % 3], 0, 0));
        end
        drain(500);
        opnd_mode = OPND_LOW;
        stream_regs.shuffle();
        for (int index = 0; index < 12; index++) begin
          push_wb(3, stream_regs[index], 0, 8'h01 << below(8), random_data());
        end
        waited = 0;
        while (now_sample.wb_ready && waited < 50) begin
          wait_cycles(1);
          waited++;
        end
        first = push_op(0, 3'b111, other_banks[0], other_banks[1], other_banks[2]);
        void'(push_op(0, 3'b101, other_banks[0], 0, other_banks[2]));
        void'(push_op(0, 3'b001, register_b, 0, 0));
        void'(push_op(0, 3'b111, other_banks[0], other_banks[1], other_banks[2]));
        void'(push_op(0, 3'b010, 0, register_d, 0));
        wait_cycles(80);
        opnd_mode = OPND_HIGH;
        drain(500);
        check(op_done_edge.exists(first) && op_done_edge.exists(first + 1) &&
              op_done_edge.exists(first + 2) && op_done_edge[first + 1] == op_done_edge[first] + 1 &&
              op_done_edge[first + 2] == op_done_edge[first] + 2,
              $sformatf("held parts of bank %0d did not leave on consecutive edges (rotation %0d)",
                        bank, rotation));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // random
  // --------------------------------------------------------------------------
  task automatic run_random();
    int slot;
    int pending [$];
    int width;
    int regs;
    int idle;

    gen_slots.delete();
    for (slot = 0; slot < SLOTS; slot++) begin
      gen_slots.push_back(slot);
    end
    gen_mix   = MIX_RANDOM;
    wb_mode   = WB_RANDOM;
    wb_delay  = 1 + below(12);
    gen_wb    = 1'b1;
    gen_ops   = 1'b1;
    opnd_mode = OPND_RANDOM;
    opnd_ready_pct = 85;
    op_idle_pct = 10;
    wb_idle_pct = 10;

    for (int step = 0; step < 160; step++) begin
      // Dispatch into a free slot
      if (disp_queue.size() == 0 && model.live_count() < 12 && chance(60)) begin
        slot = below(SLOTS);
        if (!model.threads[slot].valid && !retiring[slot]) begin
          width = below(3);
          regs  = 1 + below(width == 2 ? 40 : 96);
          void'(push_dispatch(slot, 2'(width), regs));
        end
      end

      // Retire a live thread once the bench holds nothing of it
      if (model.live_count() > 3 && chance(35)) begin
        slot = below(SLOTS);
        if (model.threads[slot].valid && !retiring[slot]) begin
          retiring[slot] = 1'b1;
          pending.push_back(slot);
        end
      end
      foreach (pending[index]) begin
        bit held;
        held = 1'b0;
        foreach (op_queue[op_index]) begin
          held |= op_queue[op_index].slot == pending[index];
        end
        foreach (wb_queue[wb_index]) begin
          held |= wb_queue[wb_index].slot == pending[index];
        end
        if (!held && pending[index] >= 0) begin
          void'(push_release(pending[index]));
          pending[index] = -1;
        end
      end
      while (pending.size() > 0 && pending[0] < 0) begin
        void'(pending.pop_front());
      end
      for (slot = 0; slot < SLOTS; slot++) begin
        if (retiring[slot] && !model.threads[slot].valid && pending.size() == 0) begin
          retiring[slot] = 1'b0;
        end
      end

      // Occasional direct writes and stalls
      if (chance(20)) begin
        slot = below(SLOTS);
        if (model.threads[slot].valid && !retiring[slot]) begin
          push_wb(slot, below(model.threads[slot].regs), below(parts_of(model.threads[slot].width)),
                  partial_mask(), random_data());
        end
      end
      if (chance(10)) begin
        opnd_mode = OPND_STRETCH;
      end else if (chance(30)) begin
        opnd_mode = OPND_RANDOM;
      end
      idle = 20 + below(60);
      wait_cycles(idle);
    end

    gen_ops = 1'b0;
    drain(5000);
    foreach (pending[index]) begin
      if (pending[index] >= 0) begin
        void'(push_release(pending[index]));
      end
    end
    drain(5000);
    read_all_live();
    drain(5000);
    check_threads();
    check_free(0, 31);
    rp_expect(ADDR_STATUS);
    rp_expect(ADDR_ERROR);
  endtask

endmodule
