// ----------------------------------------------------------------------------
// grf_cycle_top.sv  Workload driver for the cycle model
// ----------------------------------------------------------------------------

module grf_cycle_top;

  localparam int SLOTS         = 16;
  localparam int WB_DELAY      = 8;
  localparam int LANE_BACKLOG  = 4;
  localparam int DRAIN_LIMIT   = 2000;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  int          num_collectors = 4;
  logic        early_rules    = 1'b0;
  string       rules          = "plan";
  string       workload       = "mixed";
  longint      seed           = 1;
  int          warmup         = 1000;
  int          cycles         = 20000;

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

  wb_request_t wb_queue [$];

  logic [3:0]  tag_slot     [64];
  logic [1:0]  tag_width    [64];
  longint      tag_accepted [64];
  logic        tag_seen     [64];

  longint      cycle = 0;
  longint      delivered = 0;
  longint      measured = 0;
  longint      stall_cycles = 0;
  int          latency_max = 0;
  int          wb_backlog_max = 0;
  logic [1:0]  expected_part = '0;
  logic [5:0]  expected_tag = '0;

  task automatic next_operation();
    int slot;
    int sources;
    int group;
    slot = live_slots[random_below(live_slots.size())];
    if (workload == "peak") begin
      // registers r, r+1, r+2 of one part sit in three different banks
      group     = random_below(thread_count[slot] / 4) * 4;
      op_src_en <= 3'b111;
      op_src0   <= 7'(group);
      op_src1   <= 7'(group + 1);
      op_src2   <= 7'(group + 2);
    end else begin
      sources   = random_below(6);
      op_src_en <= sources < 3 ? 3'b111 : (sources < 5 ? 3'b011 : 3'b001);
      op_src0   <= 7'(random_below(thread_count[slot]));
      op_src1   <= 7'(random_below(thread_count[slot]));
      op_src2   <= 7'(random_below(thread_count[slot]));
    end
    op_slot  <= 4'(slot);
    op_valid <= 1'b1;
  endtask

  function automatic logic [7:0] partial_mask();
    logic [7:0] mask;
    do begin
      mask = 8'(random_below(254) + 1);
    end while (!((mask[0] ^ mask[1]) || (mask[2] ^ mask[3]) || (mask[4] ^ mask[5]) || (mask[6] ^ mask[7])));
    return mask;
  endfunction

  // ==========================================================================
  // Set-up
  // ==========================================================================

  int          order [SLOTS];
  int          total;

  initial begin
    int granules;
    int pick;
    int keep;

    void'($value$plusargs("NUM_COLLECTORS=%d", num_collectors));
    void'($value$plusargs("rules=%s", rules));
    void'($value$plusargs("workload=%s", workload));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("cycles=%d", cycles));
    if (num_collectors < 2 || num_collectors > 6) $fatal(1, "NUM_COLLECTORS must be 2 to 6");
    if (rules != "plan" && rules != "early") $fatal(1, "rules must be plan or early");
    if (workload != "mixed" && workload != "peak") $fatal(1, "workload must be mixed or peak");
    early_rules  = rules == "early";
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);

    if (workload == "peak") begin
      for (int s = 0; s < 3; s++) begin
        thread_width[s] = 2'(s);
        thread_count[s] = 32;
        order[s]        = s;
      end
      total = 3;
    end else begin
      do begin
        granules = 0;
        for (int s = 0; s < SLOTS; s++) begin
          thread_width[s] = s < 8 ? 2'd0 : (s < 12 ? 2'd1 : 2'd2);
          case (thread_width[s])
            2'd0:    thread_count[s] = 16 + random_below(49);
            2'd1:    thread_count[s] = 16 + random_below(33);
            default: thread_count[s] = 8 + random_below(17);
          endcase
          granules += thread_count[s] << thread_width[s];
        end
      end while (granules < 768 || granules > 1024);
      for (int s = 0; s < SLOTS; s++) order[s] = s;
      for (int s = SLOTS - 1; s > 0; s--) begin
        pick        = random_below(s + 1);
        keep        = order[s];
        order[s]    = order[pick];
        order[pick] = keep;
      end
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
  longint      drain_start;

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
          op_tag <= op_tag + 1;
          if (phase == DRAIN) op_valid <= 1'b0;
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
          delivered++;
          if (phase == RUN && cycle > end_cycle - cycles) measured++;
          if (workload != "peak")
            wb_queue.push_back('{due: cycle + WB_DELAY, slot: tag_slot[opnd_tag],
                                 register_number: 7'(random_below(thread_count[tag_slot[opnd_tag]])),
                                 part: opnd_part,
                                 mask: random_below(4) == 0 ? partial_mask() : 8'hff});
        end

        // write-back taken, next one presented
        if (wb_valid && wb_ready) void'(wb_queue.pop_front());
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

        // Lanes stop taking operands while too many of their write-backs wait.
        opnd_ready <= overdue <= LANE_BACKLOG;
        if (!opnd_ready && phase == RUN && cycle > end_cycle - cycles) stall_cycles++;

        if (phase == RUN && cycle == end_cycle) begin
          phase       <= DRAIN;
          drain_start <= cycle;
        end
        if (phase == DRAIN && cycle - drain_start > DRAIN_LIMIT)
          $fatal(1, "no progress in %0d cycles after the run", DRAIN_LIMIT);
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
    $display("workload %-5s  collectors %0d  rules %-5s  seed %0d  cycles %0d  ops_per_cycle %5.3f  latency_max %0d  opnd_stall %0d  wb_backlog_max %0d  hazard_waits %0d  urgent_writes %0d  bank_use %5.3f",
             workload, num_collectors, rules, seed, cycles, real'(measured) / real'(cycles), latency_max,
             stall_cycles, wb_backlog_max, model.hazard_waits, model.urgent_writes,
             real'(model.bank_reads + model.bank_writes) / real'(4 * model.cycle));
    $finish;
  endtask

endmodule
