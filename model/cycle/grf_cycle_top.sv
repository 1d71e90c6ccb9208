// ----------------------------------------------------------------------------
// grf_cycle_top.sv  Workload driver for the cycle model
// ----------------------------------------------------------------------------

module grf_cycle_top;

  localparam int SLOTS         = 16;
  localparam int WB_DELAY      = 8;
  localparam int LANE_BACKLOG  = 4;
  localparam int STALL_LIMIT   = 2000;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  int          num_collectors = 4;
  logic        early_rules    = 1'b0;
  string       rules          = "plan";
  string       workload       = "mixed";
  string       replay_file    = "";
  string       lanes          = "ready";
  longint      seed           = 1;
  int          warmup         = 1000;
  int          cycles         = 20000;
  logic        trace          = 1'b0;

  logic        disp_valid = 1'b0;
  logic        disp_ready;
  logic [3:0]  disp_slot  = '0;
  logic [1:0]  disp_width = '0;
  logic [7:0]  disp_regs  = '0;

  logic        op_valid   = 1'b0;
  logic        op_ready;
  logic [3:0]  op_slot    = '0;
  logic [5:0]  op_tag     = '0;
  logic [2:0]  op_src_en  = '0;
  logic [6:0]  op_src0    = '0;
  logic [6:0]  op_src1    = '0;
  logic [6:0]  op_src2    = '0;

  logic        opnd_valid;
  logic        opnd_ready = 1'b1;
  logic [5:0]  opnd_tag;
  logic [1:0]  opnd_part;

  logic        wb_valid   = 1'b0;
  logic        wb_ready;
  logic [3:0]  wb_slot    = '0;
  logic [6:0]  wb_reg     = '0;
  logic [1:0]  wb_part    = '0;
  logic [7:0]  wb_mask    = '0;

  grf_cycle_model model (.*);

  // ==========================================================================
  // Random numbers (xorshift64, same sequence on every simulator)
  // ==========================================================================

  longint unsigned random_state;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % longint'(limit));
  endfunction

  // ==========================================================================
  // Threads and workload
  // ==========================================================================

  logic [1:0]  thread_width [SLOTS];
  int          thread_count [SLOTS];
  int          live_slots   [$];

  typedef struct {
    longint      due;
    logic [3:0]  slot;
    logic [6:0]  register_number;
    logic [1:0]  part;
    logic [7:0]  mask;
  } wb_request_t;

  typedef struct {
    logic [3:0]  slot;
    logic [2:0]  enable;
    logic [6:0]  source [3];
  } op_request_t;

  wb_request_t wb_queue [$];
  op_request_t replay_ops [$];
  wb_request_t replay_wbs [$];

  logic [3:0]  tag_slot     [64];
  logic [1:0]  tag_width    [64];
  longint      tag_accepted [64];
  logic        tag_seen     [64];

  longint      cycle = 0;
  longint      first_accept = -1;
  longint      delivered = 0;
  longint      wb_taken = 0;
  longint      measured = 0;
  longint      stall_cycles = 0;
  int          latency_max = 0;
  int          wb_backlog_max = 0;
  logic [1:0]  expected_part = '0;
  logic [5:0]  expected_tag = '0;

  task automatic next_operation();
    int slot;
    int count;
    int group;
    logic [2:0] enable;
    if (replay_file != "") begin
      if (replay_ops.size() == 0) begin
        op_valid <= 1'b0;
        return;
      end
      op_slot   <= replay_ops[0].slot;
      op_src_en <= replay_ops[0].enable;
      op_src0   <= replay_ops[0].source[0];
      op_src1   <= replay_ops[0].source[1];
      op_src2   <= replay_ops[0].source[2];
      op_valid  <= 1'b1;
      void'(replay_ops.pop_front());
      return;
    end
    slot = live_slots[random_below(live_slots.size())];
    if (workload == "peak") begin
      // registers r, r+1, r+2 of one part sit in three different banks
      group     = random_below(thread_count[slot] / 4) * 4;
      op_src_en <= 3'b111;
      op_src0   <= 7'(group);
      op_src1   <= 7'(group + 1);
      op_src2   <= 7'(group + 2);
    end else begin
      count  = random_below(6);
      count  = count < 3 ? 3 : (count < 5 ? 2 : 1);
      enable = '0;
      while ($countones(enable) < count) enable[random_below(3)] = 1'b1;
      op_src_en <= enable;
      op_src0   <= 7'(random_below(thread_count[slot]));
      op_src1   <= 7'(random_below(thread_count[slot]));
      op_src2   <= 7'(random_below(thread_count[slot]));
    end
    op_slot  <= 4'(slot);
    op_valid <= 1'b1;
  endtask

  // One write-back for every delivered part. A quarter carry a random
  // partial mask, most of which leave a slice half written.
  function automatic wb_request_t write_back_for(logic [3:0] slot, logic [1:0] part);
    wb_request_t request;
    if (replay_file != "") begin
      if (replay_wbs.size() == 0) $fatal(1, "replay has no write-back left for slot %0d part %0d", slot, part);
      request = replay_wbs.pop_front();
      if (request.slot != slot || request.part != part)
        $fatal(1, "replay write-back to slot %0d part %0d follows a part of slot %0d part %0d",
               request.slot, request.part, slot, part);
    end else begin
      request.slot            = slot;
      request.register_number = 7'(random_below(thread_count[slot]));
      request.part            = part;
      request.mask            = random_below(100) < 25 ? 8'(random_below(254) + 1) : 8'hff;
    end
    request.due = cycle + WB_DELAY;
    return request;
  endfunction

  // ==========================================================================
  // Set-up
  // ==========================================================================

  int          order [SLOTS];
  int          total;

  task automatic read_replay();
    int          file;
    string       line;
    string       kind;
    int          fields [5];
    op_request_t op;
    wb_request_t wb;
    file = $fopen(replay_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", replay_file);
    total = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", kind) != 1) continue;
      case (kind)
        "thread": begin
          void'($sscanf(line, "%s %d %d %d", kind, fields[0], fields[1], fields[2]));
          thread_width[fields[0]] = 2'(fields[1]);
          thread_count[fields[0]] = fields[2];
          order[total]            = fields[0];
          total++;
        end
        "operation": begin
          void'($sscanf(line, "%s %d %b %d %d %d", kind, fields[0], op.enable, fields[1], fields[2], fields[3]));
          op.slot = 4'(fields[0]);
          for (int k = 0; k < 3; k++) op.source[k] = op.enable[k] ? 7'(fields[k+1]) : 7'd0;
          replay_ops.push_back(op);
        end
        "writeback": begin
          void'($sscanf(line, "%s %d %d %d %h", kind, fields[0], fields[1], fields[2], wb.mask));
          wb.slot            = 4'(fields[0]);
          wb.register_number = 7'(fields[1]);
          wb.part            = 2'(fields[2]);
          replay_wbs.push_back(wb);
        end
        default: $fatal(1, "%s: unknown line %s", replay_file, line);
      endcase
    end
    $fclose(file);
  endtask

  initial begin
    int granules;
    int other;
    logic [1:0] keep;

    void'($value$plusargs("NUM_COLLECTORS=%d", num_collectors));
    void'($value$plusargs("rules=%s", rules));
    void'($value$plusargs("workload=%s", workload));
    void'($value$plusargs("replay=%s", replay_file));
    void'($value$plusargs("lanes=%s", lanes));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("cycles=%d", cycles));
    trace = $test$plusargs("trace");
    if (num_collectors < 2 || num_collectors > 6) $fatal(1, "NUM_COLLECTORS must be 2 to 6");
    if (rules != "plan" && rules != "early") $fatal(1, "rules must be plan or early");
    if (workload != "mixed" && workload != "peak") $fatal(1, "workload must be mixed or peak");
    if (lanes != "ready" && lanes != "hold") $fatal(1, "lanes must be ready or hold");
    early_rules  = rules == "early";
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);

    if (replay_file != "") begin
      workload = "replay";
      read_replay();
    end else if (workload == "peak") begin
      for (int s = 0; s < 3; s++) begin
        thread_width[s] = 2'(s);
        thread_count[s] = 32;
        order[s]        = s;
      end
      total = 3;
    end else begin
      // Eight SIMD8, four SIMD16 and four SIMD32 threads on random slots,
      // dispatched in slot order, over 776 to 1,000 granules
      for (int s = 0; s < SLOTS; s++) thread_width[s] = s < 8 ? 2'd0 : (s < 12 ? 2'd1 : 2'd2);
      for (int s = 0; s < SLOTS; s++) begin
        other               = random_below(SLOTS);
        keep                = thread_width[s];
        thread_width[s]     = thread_width[other];
        thread_width[other] = keep;
      end
      do begin
        granules = 0;
        for (int s = 0; s < SLOTS; s++) begin
          case (thread_width[s])
            2'd0:    thread_count[s] = 32 + random_below(17);
            2'd1:    thread_count[s] = 24 + random_below(9);
            default: thread_count[s] = 12 + random_below(5);
          endcase
          granules += thread_count[s] << thread_width[s];
        end
      end while (granules < 776 || granules > 1000);
      for (int s = 0; s < SLOTS; s++) order[s] = s;
      total = SLOTS;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  typedef enum {DISPATCH, RUN, DRAIN} phase_t;

  phase_t      phase = DISPATCH;
  int          dispatched = 0;
  longint      end_cycle;
  longint      last_progress;

  // Every read of a model output happens in this clocked block, so it sees
  // the value before the edge on every simulator.
  always @(posedge clk) begin
    int overdue;

    cycle++;
    case (phase)

      DISPATCH: begin
        if (disp_valid && disp_ready) begin
          live_slots.push_back(order[dispatched]);
          dispatched++;
        end
        if (dispatched == total) begin
          disp_valid <= 1'b0;
          if (!disp_valid) begin
            phase     <= RUN;
            end_cycle <= cycle + warmup + cycles;
            next_operation();
          end
        end else begin
          disp_valid <= 1'b1;
          disp_slot  <= 4'(order[dispatched]);
          disp_width <= thread_width[order[dispatched]];
          disp_regs  <= 8'(thread_count[order[dispatched]]);
        end
      end

      default: begin

        // operation accepted
        if (op_valid && op_ready) begin
          tag_slot[op_tag]     = op_slot;
          tag_width[op_tag]    = thread_width[op_slot];
          tag_accepted[op_tag] = cycle;
          tag_seen[op_tag]     = 1'b0;
          if (first_accept < 0) first_accept = cycle;
          op_tag <= op_tag + 1;
          // A replay presents its whole stream, also after the measured window.
          if (phase == DRAIN && replay_file == "") op_valid <= 1'b0;
          else next_operation();
        end

        // operand part presented and taken
        if (opnd_valid && !tag_seen[opnd_tag]) begin
          tag_seen[opnd_tag] = 1'b1;
          if (tag_width[opnd_tag] == 2'd0 && int'(cycle - 1 - tag_accepted[opnd_tag]) > latency_max)
            latency_max = int'(cycle - 1 - tag_accepted[opnd_tag]);
        end
        if (opnd_valid && opnd_ready) begin
          if (opnd_tag != expected_tag || opnd_part != expected_part)
            $fatal(1, "part out of order: tag %0d part %0d, expected tag %0d part %0d",
                   opnd_tag, opnd_part, expected_tag, expected_part);
          if (expected_part == 2'((1 << tag_width[opnd_tag]) - 1)) begin
            expected_part = '0;
            expected_tag  = expected_tag + 1;
          end else begin
            expected_part = expected_part + 1;
          end
          if (trace) $display("delivered %0d at %0d", delivered, cycle - first_accept);
          delivered++;
          last_progress = cycle;
          if (phase == RUN && cycle > end_cycle - cycles) measured++;
          if (workload != "peak") wb_queue.push_back(write_back_for(tag_slot[opnd_tag], opnd_part));
        end

        // write-back taken, next one presented
        if (wb_valid && wb_ready) begin
          if (trace) $display("write-back %0d at %0d", wb_taken, cycle - first_accept);
          wb_taken++;
          last_progress = cycle;
          void'(wb_queue.pop_front());
        end
        overdue = 0;
        foreach (wb_queue[i]) if (wb_queue[i].due <= cycle + 1) overdue++;
        if (overdue > wb_backlog_max) wb_backlog_max = overdue;
        if (wb_queue.size() != 0 && wb_queue[0].due <= cycle + 1) begin
          wb_valid <= 1'b1;
          wb_slot  <= wb_queue[0].slot;
          wb_reg   <= wb_queue[0].register_number;
          wb_part  <= wb_queue[0].part;
          wb_mask  <= wb_queue[0].mask;
        end else begin
          wb_valid <= 1'b0;
        end

        // Lanes that hold stop taking operands while too many of their
        // write-backs wait.
        if (lanes == "hold") opnd_ready <= overdue <= LANE_BACKLOG;
        if (!opnd_ready && phase == RUN && cycle > end_cycle - cycles) stall_cycles++;

        if (phase == RUN && cycle == end_cycle) begin
          phase         <= DRAIN;
          last_progress  = cycle;
        end
        // The drain after the run is as long as the backlog of write-backs, so
        // only a stop in deliveries and write-backs counts as a hang.
        if (phase == DRAIN && cycle - last_progress > STALL_LIMIT)
          $fatal(1, "no progress in %0d cycles after the run", STALL_LIMIT);
        if (phase == DRAIN && !op_valid && wb_queue.size() == 0 && !wb_valid && !opnd_valid && model.idle())
          finish_run();
      end

    endcase
  end

  // ==========================================================================
  // Checks and result line
  // ==========================================================================

  task automatic finish_run();
    if (delivered != model.parts_accepted)
      $fatal(1, "%0d parts accepted, %0d delivered", model.parts_accepted, delivered);
    if (model.wb_written != model.wb_accepted)
      $fatal(1, "%0d write-backs accepted, %0d written", model.wb_accepted, model.wb_written);
    $display("workload %-6s  collectors %0d  rules %-5s  lanes %-5s  seed %0d  cycles %0d  ops_per_cycle %5.3f  latency_max %0d  opnd_stall %0d  wb_backlog_max %0d  hazard_waits %0d  lookup_stalls %0d  urgent_writes %0d  bank_use %5.3f",
             workload, num_collectors, rules, lanes, seed, cycles, real'(measured) / real'(cycles), latency_max,
             stall_cycles, wb_backlog_max, model.hazard_waits, model.lookup_stalls, model.urgent_writes,
             real'(model.bank_reads + model.bank_writes) / real'(4 * model.cycle));
    $finish;
  endtask

endmodule
