// ----------------------------------------------------------------------------
// grf_hazard_tb.sv  Directed write-back hazard tests of dawn_grf
// ----------------------------------------------------------------------------

module grf_hazard_tb;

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
  localparam int LANES           = 8;
  localparam int REGS            = 128;
  localparam int SLOT            = 3;
  localparam int POOL_ENTRIES    = 6;
  localparam int READY_TIMEOUT   = 400;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int HISTORY_LINES   = 40;
  localparam int MAX_MISSES      = 20;

  string test_name  = "partial_chain";
  real   period_ns  = 1.111;
  int    period_ps  = 1111;
  int    drive_ps   = 222;
  int    sample_ps  = 944;
  bit    trace      = 1'b0;
  bit    clocks_set = 1'b0;

  // ==========================================================================
  // Requests and expected parts
  // ==========================================================================
  typedef struct {
    int         id;
    int         register_number;
    bit [7:0]   mask;
    bit [255:0] data;
    int         at_edge;
  } wb_item_t;

  // An operation is presented from the cycle that ends at_edge, or, with
  // after_wb set, from the cycle that ends gap edges after that write-back
  typedef struct {
    int         id;
    bit [5:0]   tag;
    bit [2:0]   enable;
    int         source [3];
    int         at_edge;
    int         after_wb;
    int         gap;
  } op_item_t;

  typedef struct {
    int         edge_number;
    int         register_number;
    bit [7:0]   mask;
    bit [255:0] data;
  } wb_record_t;

  typedef struct {
    int         id;
    bit [5:0]   tag;
    int         accept_edge;
    bit [2:0]   enable;
    int         source [3];
    bit [255:0] value [3];
    bit [7:0]   known [3];
  } owed_t;

  wb_item_t   wb_queue [$];
  op_item_t   op_queue [$];
  owed_t      owed     [$];
  wb_record_t wb_log   [$];

  int wb_edge      [int];
  int op_edge      [int];
  int op_delivered [int];

  // Expected contents of the thread's granules, with the lanes written so far
  bit [255:0] grf_value [REGS];
  bit [7:0]   grf_known [REGS];

  int cycle          = 0;
  int misses         = 0;
  int checks         = 0;
  int next_wb_id     = 0;
  int next_op_id     = 0;
  int disp_edge      = -1;
  bit disp_refused   = 1'b0;
  int rel_edge       = -1;
  int wb_refused     = 0;
  int first_refused  = -1;
  string history [$];

  // Sample taken late in each cycle, judged at the next edge
  bit         s_wb_valid, s_wb_ready, s_op_valid, s_op_ready;
  bit         s_opnd_valid, s_opnd_ready, s_opnd_error;
  bit [5:0]   s_opnd_tag;
  bit [1:0]   s_opnd_part;
  bit [255:0] s_opnd_src [3];
  bit         s_disp_valid, s_disp_ready, s_disp_error;
  bit         s_rel_valid, s_rel_ready;

  event driven;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void miss(input string text);
    misses++;
    if (misses == 1) begin
      $display("cycle trace before the first miss:");
      foreach (history[line]) begin
        $display("  %s", history[line]);
      end
    end
    if (misses <= MAX_MISSES) begin
      $display("BENCH FAIL edge %0d: %s", cycle, text);
    end
  endfunction

  function automatic void check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      miss(text);
    end
  endfunction

  function automatic int bank_of(input int register_number);
    return (register_number + register_number / 4) % 4;
  endfunction

  function automatic bit [255:0] pattern(input int id, input int register_number);
    bit [255:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      value[32*lane +: 32] = {16'(id), 8'(register_number), 4'(lane), 4'hA};
    end
    return value;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "partial_chain";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    trace     = $test$plusargs("trace");
    period_ps = int'(period_ns * 1000.0);
    drive_ps  = period_ps / 5;
    sample_ps = period_ps * 85 / 100;
    clocks_set = 1'b1;
    forever begin
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  initial begin
    #3300ps;
    forever begin
      rp_clk = 1'b1;
      #5000ps rp_clk = 1'b0;
      #5000ps;
    end
  end

  // ==========================================================================
  // Cycle loop
  // ==========================================================================
  // Inputs change 20% of a period after the edge and outputs are sampled at
  // 85%, so a transfer is taken from the sample at the edge that follows.
  initial begin
    wait (clocks_set);
    forever begin
      @(posedge clk);
      cycle++;
      commit();
      #(drive_ps * 1ps);
      drive();
      -> driven;
      #((sample_ps - drive_ps) * 1ps);
      take_sample();
    end
  end

  function automatic void take_sample();
    string line;
    s_wb_valid   = wb_valid;
    s_wb_ready   = wb_ready;
    s_op_valid   = op_valid;
    s_op_ready   = op_ready;
    s_opnd_valid = opnd_valid;
    s_opnd_ready = opnd_ready;
    s_opnd_error = opnd_error;
    s_opnd_tag   = opnd_tag;
    s_opnd_part  = opnd_part;
    s_opnd_src[0] = opnd_src0;
    s_opnd_src[1] = opnd_src1;
    s_opnd_src[2] = opnd_src2;
    s_disp_valid = disp_valid;
    s_disp_ready = disp_ready;
    s_disp_error = disp_error;
    s_rel_valid  = rel_valid;
    s_rel_ready  = rel_ready;

    line = $sformatf("edge %0d+: wb %b/%b r%0d m%02h  op %b/%b t%0d s%0d,%0d,%0d en%b  opnd %b t%0d e%b  rel %b/%b",
                     cycle, wb_valid, wb_ready, wb_reg, wb_mask,
                     op_valid, op_ready, op_tag, op_src0, op_src1, op_src2, op_src_en,
                     opnd_valid, opnd_tag, opnd_error, rel_valid, rel_ready);
    history.push_back(line);
    if (history.size() > HISTORY_LINES) begin
      void'(history.pop_front());
    end
    if (trace) begin
      $display("%s", line);
    end
  endfunction

  // ==========================================================================
  // Transfers at each edge
  // ==========================================================================
  // The write-back goes ahead of an operation accepted at the same edge,
  // because such an operation must see it.
  function automatic void commit();
    if (s_wb_valid && s_wb_ready) begin
      accept_wb();
    end else if (s_wb_valid) begin
      wb_refused++;
      if (first_refused < 0) begin
        first_refused = cycle;
      end
    end
    if (s_op_valid && s_op_ready) begin
      accept_op();
    end
    if (s_opnd_valid && s_opnd_ready) begin
      deliver();
    end
    if (s_disp_valid && s_disp_ready) begin
      disp_edge    = cycle;
      disp_refused = s_disp_error;
    end
    if (s_rel_valid && s_rel_ready) begin
      rel_edge = cycle;
    end
  endfunction

  function automatic void accept_wb();
    wb_item_t   item;
    wb_record_t record;
    item = wb_queue.pop_front();
    wb_edge[item.id] = cycle;
    record.edge_number     = cycle;
    record.register_number = item.register_number;
    record.mask            = item.mask;
    record.data            = item.data;
    wb_log.push_back(record);
    for (int lane = 0; lane < LANES; lane++) begin
      if (item.mask[lane]) begin
        grf_value[item.register_number][32*lane +: 32] = item.data[32*lane +: 32];
      end
    end
    grf_known[item.register_number] |= item.mask;
  endfunction

  function automatic void accept_op();
    op_item_t item;
    owed_t    part;
    item = op_queue.pop_front();
    op_edge[item.id] = cycle;
    part.id          = item.id;
    part.tag         = item.tag;
    part.accept_edge = cycle;
    part.enable      = item.enable;
    for (int source = 0; source < 3; source++) begin
      part.source[source] = item.source[source];
      if (item.enable[source]) begin
        part.value[source] = grf_value[item.source[source]];
        part.known[source] = grf_known[item.source[source]];
      end else begin
        part.value[source] = '0;
        part.known[source] = 8'hFF;
      end
    end
    owed.push_back(part);
  endfunction

  // A write-back accepted after the operation may or may not show, but only
  // whole and in order (section 8 of the interface specification), so the
  // snapshot is tried with each prefix of the later write-backs applied.
  function automatic bit source_matches(input owed_t part, input int source, input bit [255:0] got);
    bit [255:0] value;
    bit [7:0]   known;
    value = part.value[source];
    known = part.known[source];
    if (lanes_equal(value, known, got)) begin
      return 1'b1;
    end
    if (!part.enable[source]) begin
      return 1'b0;
    end
    foreach (wb_log[index]) begin
      if (wb_log[index].edge_number > part.accept_edge
          && wb_log[index].register_number == part.source[source]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (wb_log[index].mask[lane]) begin
            value[32*lane +: 32] = wb_log[index].data[32*lane +: 32];
          end
        end
        known |= wb_log[index].mask;
        if (lanes_equal(value, known, got)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit lanes_equal(input bit [255:0] value, input bit [7:0] known, input bit [255:0] got);
    for (int lane = 0; lane < LANES; lane++) begin
      if (known[lane] && value[32*lane +: 32] != got[32*lane +: 32]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string lanes_text(input bit [255:0] value);
    string text;
    text = "";
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      text = {text, $sformatf("%08h", value[32*lane +: 32]), lane > 0 ? "_" : ""};
    end
    return text;
  endfunction

  function automatic void deliver();
    owed_t part;
    if (owed.size() == 0) begin
      miss("operand part delivered with none owed");
      return;
    end
    part = owed.pop_front();
    op_delivered[part.id] = cycle;
    check(s_opnd_tag == part.tag && s_opnd_part == 2'd0 && !s_opnd_error,
          $sformatf("operation %0d: tag %0d part %0d error %b, expected tag %0d part 0 error 0",
                    part.id, s_opnd_tag, s_opnd_part, s_opnd_error, part.tag));
    for (int source = 0; source < 3; source++) begin
      check(source_matches(part, source, s_opnd_src[source]),
            $sformatf("operation %0d source %0d (r%0d): got %s, expected %s (lanes %08b known)",
                      part.id, source, part.source[source], lanes_text(s_opnd_src[source]),
                      lanes_text(part.value[source]), part.known[source]));
    end
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================
  function automatic void drive();
    if (wb_queue.size() > 0 && cycle + 1 >= wb_queue[0].at_edge) begin
      wb_valid = 1'b1;
      wb_slot  = 4'(SLOT);
      wb_reg   = 7'(wb_queue[0].register_number);
      wb_part  = 2'd0;
      wb_mask  = wb_queue[0].mask;
      wb_data  = wb_queue[0].data;
    end else begin
      wb_valid = 1'b0;
    end

    if (op_queue.size() > 0 && op_due(op_queue[0])) begin
      op_valid  = 1'b1;
      op_slot   = 4'(SLOT);
      op_tag    = op_queue[0].tag;
      op_src_en = op_queue[0].enable;
      op_src0   = 7'(op_queue[0].source[0]);
      op_src1   = 7'(op_queue[0].source[1]);
      op_src2   = 7'(op_queue[0].source[2]);
    end else begin
      op_valid = 1'b0;
    end
  endfunction

  function automatic bit op_due(input op_item_t item);
    if (item.after_wb < 0) begin
      return cycle + 1 >= item.at_edge;
    end
    if (wb_edge.exists(item.after_wb)) begin
      return cycle + 1 >= wb_edge[item.after_wb] + item.gap;
    end

    // With no gap the operation goes up beside its write-back, and only in a
    // cycle with wb_ready high, so that it cannot be taken first. wb_ready is
    // a registered output and is already settled at the drive point.
    return item.gap == 0 && wb_queue.size() > 0 && wb_queue[0].id == item.after_wb
           && cycle + 1 >= wb_queue[0].at_edge && wb_ready;
  endfunction

  function automatic int write_back(input int register_number, input bit [7:0] mask, input int at_edge);
    wb_item_t item;
    item.id              = next_wb_id++;
    item.register_number = register_number;
    item.mask            = mask;
    item.data            = pattern(item.id, register_number);
    item.at_edge         = at_edge;
    wb_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int operation(input int source0, input int source1, input int source2,
                                   input bit [2:0] enable, input int at_edge,
                                   input int after_wb = -1, input int gap = 0);
    op_item_t item;
    item.id        = next_op_id++;
    item.tag       = 6'(item.id);
    item.enable    = enable;
    item.source[0] = source0;
    item.source[1] = source1;
    item.source[2] = source2;
    item.at_edge   = at_edge;
    item.after_wb  = after_wb;
    item.gap       = gap;
    op_queue.push_back(item);
    return item.id;
  endfunction

  // Tests wake at the drive point, after the edge's transfers are taken
  task automatic wait_edges(input int count);
    repeat (count) @(driven);
  endtask

  function automatic bit idle();
    return wb_queue.size() == 0 && op_queue.size() == 0 && owed.size() == 0;
  endfunction

  task automatic settle(input int limit);
    int start;
    start = cycle;
    do @(driven); while (!idle() && cycle < start + limit);
    check(wb_queue.size() == 0 && op_queue.size() == 0 && owed.size() == 0,
          $sformatf("requests still queued after %0d edges: %0d write-backs, %0d operations, %0d parts",
                    limit, wb_queue.size(), op_queue.size(), owed.size()));
    wait_edges(12);
  endtask

  // ==========================================================================
  // Reset, dispatch and release
  // ==========================================================================
  task automatic start_run();
    wait (clocks_set);
    rst_n    = 1'b0;
    rp_rst_n = 1'b0;
    wait_edges(4);
    rst_n    = 1'b1;
    rp_rst_n = 1'b1;
    do @(driven); while (!(op_ready && wb_ready) && cycle < READY_TIMEOUT);
    check(op_ready && wb_ready, "op_ready and wb_ready did not rise after reset");
  endtask

  task automatic dispatch(input int regs);
    int start;
    @(driven);
    disp_valid = 1'b1;
    disp_slot  = 4'(SLOT);
    disp_width = 2'd0;
    disp_regs  = 8'(regs);
    start      = cycle;
    disp_edge  = -1;
    do @(driven); while (disp_edge < 0 && cycle < start + READY_TIMEOUT);
    disp_valid = 1'b0;
    check(disp_edge >= 0 && !disp_refused, "dispatch of the test thread not granted");

    // A granule reads undefined data until it is written under the new grant
    foreach (grf_known[register_number]) begin
      grf_known[register_number] = '0;
    end
  endtask

  // Presents the release in the cycle after the given write-back's edge and
  // returns the edge that accepts it
  task automatic release_after(input int wb_id, output int accepted);
    int start;
    start = cycle;
    do @(driven); while (!wb_edge.exists(wb_id) && cycle < start + READY_TIMEOUT);
    rel_valid = 1'b1;
    rel_slot  = 4'(SLOT);
    rel_edge  = -1;
    start     = cycle;
    do @(driven); while (rel_edge < 0 && cycle < start + READY_TIMEOUT);
    rel_valid = 1'b0;
    check(rel_edge >= 0, "release of the test thread not accepted");
    accepted = rel_edge;
  endtask

  // Full write-backs give every lane a known value before a case starts
  task automatic fill_registers(input int first, input int last);
    for (int register_number = first; register_number <= last; register_number++) begin
      void'(write_back(register_number, 8'hFF, cycle + 1));
    end
    settle(400);
  endtask

  // ==========================================================================
  // Test partial_chain
  // ==========================================================================
  // Partial and whole-slice write-backs to one granule, back to back, then
  // reads of it at the next edge, beside the last write-back and after a
  // quiet spell.
  localparam bit [7:0] CHAIN_MASKS [12] = '{8'h01, 8'h06, 8'h30, 8'h81, 8'hFF, 8'h10,
                                             8'h5A, 8'h24, 8'hC3, 8'h01, 8'h80, 8'h18};

  task automatic run_partial_chain();
    int first_id;
    int last_id;
    int chain_op;
    int beside_op;
    int pair_op;
    int up_op;
    int down_op;
    int quiet_op;
    int latency;

    fill_registers(0, 47);

    // One granule, read at the next edge
    foreach (CHAIN_MASKS[step]) begin
      last_id = write_back(5, CHAIN_MASKS[step], cycle + 2);
    end
    chain_op = operation(5, 41, 42, 3'b111, 0, last_id, 1);
    settle(400);
    check(op_edge[chain_op] > wb_edge[last_id],
          "the read of the chain was accepted before its last write-back");

    // The same granule, read beside the last write-back and in every source
    foreach (CHAIN_MASKS[step]) begin
      last_id = write_back(5, ~CHAIN_MASKS[step], cycle + 2);
    end
    beside_op = operation(5, 5, 5, 3'b111, 0, last_id, 0);
    settle(400);
    check(op_edge[beside_op] >= wb_edge[last_id],
          "the read beside the last write-back was accepted before it");
    $display("partial_chain: read beside the last write-back at offset %0d edges",
             op_edge[beside_op] - wb_edge[last_id]);

    // Two granules of bank 2, alternating
    for (int step = 0; step < 12; step++) begin
      last_id = write_back(step % 2 == 0 ? 2 : 5, CHAIN_MASKS[(step * 5) % 12], cycle + 2);
    end
    pair_op = operation(2, 5, 43, 3'b111, 0, last_id, 1);
    settle(400);
    check(op_edge[pair_op] > wb_edge[last_id],
          "the read of the alternating chain was accepted before its last write-back");

    // One lane at a time, so that every lane keeps the value of exactly one
    // write-back of the chain and a lost or reordered merge shows
    for (int lane = 0; lane < LANES; lane++) begin
      first_id = write_back(6, 8'(1 << lane), cycle + 2);
    end
    up_op = operation(6, 41, 42, 3'b111, 0, first_id, 1);
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      last_id = write_back(6, 8'(1 << lane), cycle + 2);
    end
    down_op = operation(41, 6, 42, 3'b111, 0, last_id, 0);
    settle(400);
    check(op_edge[up_op] > wb_edge[first_id] && op_edge[down_op] >= wb_edge[last_id],
          "a read of a single-lane chain was accepted before the chain's last write-back");

    // Quiet read, three banks, no conflict
    quiet_op = operation(5, 41, 42, 3'b111, cycle + 2);
    settle(400);
    latency = op_delivered[quiet_op] - op_edge[quiet_op] - 1;
    $display("partial_chain: conflict-free read presented %0d edges after acceptance", latency);
    check(latency <= 5, $sformatf("conflict-free read took %0d edges, above the limit of 5", latency));
  endtask

  // ==========================================================================
  // Test read_in_flight
  // ==========================================================================
  // A write-back and then, at the same edge or up to five edges later, an
  // operation naming its granule. The operation must return the granule with
  // the write-back applied, whatever its kind.
  localparam bit [7:0] FLIGHT_MASKS [3] = '{8'hFF, 8'h5A, 8'h3C};
  localparam int       OTHER_SOURCE [2] = '{100, 101};

  task automatic run_read_in_flight();
    int case_number;
    int granule;
    int wb_id;
    int second_id;
    int op_id;
    int start;
    int source [3];
    string latencies;

    fill_registers(0, 127);
    case_number = 0;

    foreach (FLIGHT_MASKS[kind]) begin
      latencies = "";
      for (int offset = 0; offset <= 5; offset++) begin
        granule = 8 + 5 * case_number;
        for (int position = 0; position < 3; position++) begin
          source[position] = position == offset % 3 ? granule : OTHER_SOURCE[(position + offset) % 2];
        end

        start = cycle + 3;
        wb_id = write_back(granule, FLIGHT_MASKS[kind], start);
        op_id = operation(source[0], source[1], source[2], 3'b111, start + offset);
        settle(200);
        check(op_edge[op_id] - wb_edge[wb_id] == offset,
              $sformatf("mask %02h offset %0d: operation accepted %0d edges after its write-back",
                        FLIGHT_MASKS[kind], offset, op_edge[op_id] - wb_edge[wb_id]));
        latencies = {latencies, $sformatf(" %0d", op_delivered[op_id] - op_edge[op_id] - 1)};
        case_number++;
      end
      $display("read_in_flight: mask %02h, offsets 0 to 5, operand edges after acceptance:%s",
               FLIGHT_MASKS[kind], latencies);
    end

    // Two partial write-backs in flight, the read beside the second
    for (int offset = 0; offset <= 2; offset++) begin
      granule   = 90 + offset;
      start     = cycle + 3;
      wb_id     = write_back(granule, 8'h96, start);
      second_id = write_back(granule, 8'h3C, start + 1);
      op_id     = operation(granule, granule, OTHER_SOURCE[0], 3'b111, start + 1 + offset);
      settle(200);
      check(op_edge[op_id] - wb_edge[second_id] == offset,
            $sformatf("double write-back, offset %0d: operation accepted %0d edges after the second",
                      offset, op_edge[op_id] - wb_edge[second_id]));
    end
  endtask

  // ==========================================================================
  // Test drain_one_bank
  // ==========================================================================
  // Every bank access reads or writes one row, a full write-back takes one
  // access and a partial one two, so a full pool drains at one full write or
  // half a partial write-back a cycle. Full write-backs are streamed into
  // each bank in turn, because every bank chooses its own next request.
  localparam bit [7:0] MERGE_MASKS [4] = '{8'h55, 8'hAA, 8'h96, 8'h69};

  int bank_registers [$];

  function automatic void select_bank(input int bank);
    bank_registers.delete();
    for (int register_number = 0; register_number < REGS; register_number++) begin
      if (bank_of(register_number) == bank) begin
        bank_registers.push_back(register_number);
      end
    end
  endfunction

  task automatic read_back_bank();
    int count;
    count = bank_registers.size();
    for (int first = 0; first < count; first += 3) begin
      void'(operation(bank_registers[first],
                      first + 1 < count ? bank_registers[first + 1] : 0,
                      first + 2 < count ? bank_registers[first + 2] : 0,
                      {first + 2 < count, first + 1 < count, 1'b1}, cycle + 2));
    end
    settle(800);
  endtask

  task automatic run_drain_one_bank();
    int first_id;
    int last_id;
    int span;
    int fill_edge;
    int after_fill;
    int released;
    int drain;
    int full_drain;

    // Full write-backs, back to back, one bank at a time
    for (int bank = 0; bank < 4; bank++) begin
      select_bank(bank);
      wb_refused = 0;
      foreach (bank_registers[index]) begin
        last_id = write_back(bank_registers[index], 8'hFF, cycle + 2);
        if (index == 0) begin
          first_id = last_id;
        end
      end
      settle(400);
      span = wb_edge[last_id] - wb_edge[first_id] + 1;
      $display("drain_one_bank: %0d full write-backs to bank %0d accepted in %0d edges, %0d refused",
               bank_registers.size(), bank, span, wb_refused);
      check(span == bank_registers.size(),
            $sformatf("full write-backs to bank %0d took %0d edges for %0d, slower than one a cycle",
                      bank, span, bank_registers.size()));
      read_back_bank();
    end

    // Partial write-backs to bank 0, back to back, until the pool is full
    // and after
    select_bank(0);
    wb_refused    = 0;
    first_refused = -1;
    foreach (bank_registers[index]) begin
      last_id = write_back(bank_registers[index], MERGE_MASKS[index % 4], cycle + 2);
      if (index == 0) begin
        first_id = last_id;
      end
    end
    settle(400);
    fill_edge = first_refused;
    check(fill_edge > 0, "wb_ready never fell under a stream of partial write-backs to one bank");
    if (fill_edge > 0) begin
      after_fill = 0;
      foreach (bank_registers[index]) begin
        if (wb_edge[first_id + index] > fill_edge) begin
          after_fill++;
        end
      end
      span = wb_edge[last_id] - fill_edge;
      $display("drain_one_bank: pool full %0d edges after the first partial write-back (%0d accepted), then %0d accepted in %0d edges (%.2f edges each)",
               fill_edge - wb_edge[first_id], bank_registers.size() - after_fill,
               after_fill, span, real'(span) / real'(after_fill));
      check(span <= 2 * after_fill,
            $sformatf("a full pool of partial write-backs drained %0d in %0d edges, slower than one bank access a cycle",
                      after_fill, span));
    end
    read_back_bank();

    // Drain of a full pool, seen at the release that waits for it. The
    // release takes three edges of its own (rel_ready in the second cycle
    // after rel_valid rises), and six partial write-backs need twelve bank
    // accesses.
    for (int index = 0; index < 12; index++) begin
      last_id = write_back(bank_registers[index], MERGE_MASKS[index % 4], cycle + 2);
    end
    release_after(last_id, released);
    drain = released - wb_edge[last_id];
    $display("drain_one_bank: release accepted %0d edges after the last of 12 partial write-backs", drain);
    check(drain <= 2 * POOL_ENTRIES + 3,
          $sformatf("full pool of partial write-backs took %0d edges to drain and release, above %0d",
                    drain, 2 * POOL_ENTRIES + 3));
    settle(100);

    // The same with full write-backs, in each bank
    for (int bank = 0; bank < 4; bank++) begin
      select_bank(bank);
      dispatch(REGS);
      for (int index = 0; index < 12; index++) begin
        last_id = write_back(bank_registers[index], 8'hFF, cycle + 2);
      end
      release_after(last_id, released);
      full_drain = released - wb_edge[last_id];
      $display("drain_one_bank: release accepted %0d edges after the last of 12 full write-backs to bank %0d",
               full_drain, bank);
      check(full_drain <= POOL_ENTRIES + 3,
            $sformatf("full write-backs to bank %0d took %0d edges to drain and release, above %0d",
                      bank, full_drain, POOL_ENTRIES + 3));
      settle(100);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  initial begin
    start_run();
    dispatch(REGS);
    case (test_name)
      "partial_chain":  run_partial_chain();
      "read_in_flight": run_read_in_flight();
      "drain_one_bank": run_drain_one_bank();
      default:          miss($sformatf("unknown test %s", test_name));
    endcase
    $display("run %s: %0d edges, %0d write-backs, %0d operations, %0d checks",
             test_name, cycle, next_wb_id, next_op_id, checks);
    if (misses == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks missed", misses, checks);
    end
    $finish;
  end

  initial begin
    wait (clocks_set);
    wait (cycle >= WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog at edge %0d", cycle);
    $finish;
  end

endmodule
