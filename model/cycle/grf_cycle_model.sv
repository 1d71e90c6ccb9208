// ----------------------------------------------------------------------------
// grf_cycle_model.sv  Cycle model of operand and write-back pipeline
// ----------------------------------------------------------------------------

module grf_cycle_model (
  input  logic       clk,
  input  int         num_collectors,
  input  logic       early_rules,

  input  logic       disp_valid,
  output logic       disp_ready,
  input  logic [3:0] disp_slot,
  input  logic [1:0] disp_width,
  input  logic [7:0] disp_regs,

  input  logic       op_valid,
  output logic       op_ready,
  input  logic [3:0] op_slot,
  input  logic [5:0] op_tag,
  input  logic [2:0] op_src_en,
  input  logic [6:0] op_src0,
  input  logic [6:0] op_src1,
  input  logic [6:0] op_src2,

  output logic       opnd_valid,
  input  logic       opnd_ready,
  output logic [5:0] opnd_tag,
  output logic [1:0] opnd_part,

  input  logic       wb_valid,
  output logic       wb_ready,
  input  logic [3:0] wb_slot,
  input  logic [6:0] wb_reg,
  input  logic [1:0] wb_part,
  input  logic [7:0] wb_mask
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int GRANULES       = 1024;
  localparam int SLOTS          = 16;
  localparam int BANKS          = 4;
  localparam int SOURCES        = 3;
  localparam int MAX_COLLECTORS = 6;
  localparam int OP_ENTRIES     = 3;
  localparam int WB_ENTRIES     = 6;
  localparam int FIRST_LEVEL    = 4;
  localparam int STARVE_LIMIT   = 16;

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct packed {
    logic [3:0]      slot;
    logic [5:0]      tag;
    logic [2:0]      src_en;
    logic [2:0][6:0] src;
  } op_t;

  typedef struct packed {
    logic            valid;
    logic [5:0]      tag;
    logic [1:0]      part;
    logic [2:0]      need;
    logic [2:0][9:0] granule;
    logic [2:0]      collector;
  } reloc_t;

  typedef struct packed {
    logic            busy;
    logic            reserved;
    logic [5:0]      tag;
    logic [1:0]      part;
    logic [2:0]      pending;
    logic [2:0]      arriving;
    logic [2:0][9:0] granule;
  } collector_t;

  typedef struct packed {
    logic        valid;
    logic        fresh;
    logic [31:0] id;
    logic [3:0]  slot;
    logic [6:0]  register_number;
    logic [1:0]  part;
    logic [7:0]  mask;
    logic [9:0]  granule;
    logic        rmw;
    logic [4:0]  lost;
  } wb_entry_t;

  typedef struct packed {
    logic        valid;
    logic        first;
    logic        write;
    logic [2:0]  entry;
  } wb_request_t;

  logic [SLOTS-1:0]      thread_valid;
  logic [1:0]            thread_width [SLOTS];
  logic [9:0]            thread_base  [SLOTS];
  logic [7:0]            thread_count [SLOTS];
  logic [GRANULES-1:0]   free_map;

  op_t                   op_queue [OP_ENTRIES];
  int                    op_count;
  int                    head_part;
  logic                  looked;
  logic [WB_ENTRIES-1:0] wait_mask;

  reloc_t                reloc;
  collector_t            collector [MAX_COLLECTORS];
  int                    tail;
  logic                  tail_free;
  int                    out_head;
  logic                  out_valid;

  wb_entry_t             pool [WB_ENTRIES];
  logic                  pool_full;
  wb_request_t           request [BANKS];

  longint                cycle;
  logic [31:0]           next_wb_id;

  // statistics read by the top
  longint                parts_accepted;
  longint                wb_accepted;
  longint                wb_written;
  longint                bank_reads;
  longint                bank_writes;
  longint                urgent_writes;
  longint                hazard_waits;
  longint                lookup_stalls;

  initial begin
    thread_valid   = '0;
    free_map       = '1;
    op_count       = 0;
    head_part      = 0;
    looked         = 1'b0;
    wait_mask      = '0;
    reloc          = '0;
    for (int c = 0; c < MAX_COLLECTORS; c++) collector[c] = '0;
    tail           = 0;
    tail_free      = 1'b1;
    out_head       = 0;
    out_valid      = 1'b0;
    for (int e = 0; e < WB_ENTRIES; e++) pool[e] = '0;
    pool_full      = 1'b0;
    for (int b = 0; b < BANKS; b++) request[b] = '0;
    cycle          = 0;
    next_wb_id     = 1;
    parts_accepted = 0;
    wb_accepted    = 0;
    wb_written     = 0;
    bank_reads     = 0;
    bank_writes    = 0;
    urgent_writes  = 0;
    hazard_waits   = 0;
    lookup_stalls  = 0;
    disp_ready     = 1'b0;
    op_ready       = 1'b1;
    opnd_valid     = 1'b0;
    opnd_tag       = '0;
    opnd_part      = '0;
    wb_ready       = 1'b1;
  end

  // ==========================================================================
  // Address map
  // ==========================================================================

  function automatic int bank_of(int granule);
    return (granule + granule / 4) % BANKS;
  endfunction

  function automatic int granule_of(int slot, int register_number, int part);
    return int'(thread_base[slot]) + register_number * (1 << thread_width[slot]) + part;
  endfunction

  function automatic logic needs_read(logic [7:0] mask);
    for (int j = 0; j < 4; j++)
      if (mask[2*j] != mask[2*j+1]) return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Age of pool entries and collectors
  // ==========================================================================

  function automatic logic entry_older(int first, int second);
    return pool[first].id < pool[second].id;
  endfunction

  function automatic int oldest_of(logic [WB_ENTRIES-1:0] set);
    int pick = -1;
    for (int e = 0; e < WB_ENTRIES; e++)
      if (set[e] && (pick < 0 || entry_older(e, pick))) pick = e;
    return pick;
  endfunction

  function automatic logic [WB_ENTRIES-1:0] pool_valid();
    logic [WB_ENTRIES-1:0] valid;
    for (int e = 0; e < WB_ENTRIES; e++) valid[e] = pool[e].valid;
    return valid;
  endfunction

  function automatic int collector_age(int c);
    return (c - out_head + num_collectors) % num_collectors;
  endfunction

  // ==========================================================================
  // One clock edge
  // ==========================================================================

  // The decisions of an edge all read the state before it, and the updates
  // follow them.
  always @(posedge clk) begin
    logic                  op_fire;
    logic                  wb_fire;
    logic                  disp_ready_next;

    logic [WB_ENTRIES-1:0] held;
    logic [WB_ENTRIES-1:0] blocked;
    logic [WB_ENTRIES-1:0] write_ready;
    logic [WB_ENTRIES-1:0] read_ready;
    logic [WB_ENTRIES-1:0] urgent;
    logic [WB_ENTRIES-1:0] granted;
    logic [WB_ENTRIES-1:0] read_offered;
    logic                  read_granted;
    logic [WB_ENTRIES-1:0] read_pool;
    logic [WB_ENTRIES-1:0] write_candidate;
    int                    oldest;
    int                    read_pick;
    int                    write_winner;
    logic                  read_here;
    logic                  read_first;
    logic [BANKS-1:0]      wb_grant;

    logic                  head_valid;
    op_t                   head;
    logic                  head_last;
    logic [2:0]            need;
    logic [2:0][9:0]       head_granule;
    logic [WB_ENTRIES-1:0] fresh_match;
    logic [WB_ENTRIES-1:0] wait_now;
    logic                  reloc_take;
    int                    bind_target;
    logic                  emit;
    logic                  pop;

    logic [MAX_COLLECTORS-1:0][2:0] served;
    logic [2:0]            reloc_served;
    int                    reader;
    int                    read_granule;
    logic                  read_any;
    logic                  out_load;

    int                    owed;
    int                    remaining;
    int                    free_count;
    int                    target;

    op_fire = op_valid && op_ready;
    wb_fire = wb_valid && wb_ready;

    // ------------------------------------------------------------------------
    // Write-back candidates
    // ------------------------------------------------------------------------

    for (int e = 0; e < WB_ENTRIES; e++) held[e] = pool[e].valid && !pool[e].fresh;
    oldest = oldest_of(held);

    for (int e = 0; e < WB_ENTRIES; e++) begin
      blocked[e] = 1'b0;
      for (int other = 0; other < WB_ENTRIES; other++)
        if (held[other] && other != e && entry_older(other, e) && pool[other].granule == pool[e].granule)
          blocked[e] = 1'b1;
      // A merging entry can be chosen in the cycle of its merge, since its
      // request is presented only after the merge data are loaded.
      write_ready[e] = held[e] && !pool[e].rmw && !blocked[e];
      read_ready[e]  = held[e] && pool[e].rmw && !blocked[e];
      urgent[e]      = early_rules || (pool_full && e == oldest) || wait_mask[e]
                       || pool[e].lost >= STARVE_LIMIT;
    end

    // ------------------------------------------------------------------------
    // Lookup and hazard compare
    // ------------------------------------------------------------------------

    head_valid   = op_count > 0;
    head         = op_queue[0];
    head_last    = 1'b0;
    need         = '0;
    head_granule = '0;
    fresh_match  = '0;
    if (head_valid) begin
      if (!thread_valid[head.slot]) $fatal(1, "operation on free slot %0d", head.slot);
      head_last = head_part + 1 == (1 << thread_width[head.slot]);
      for (int k = 0; k < SOURCES; k++)
        if (head.src_en[k]) begin
          if (head.src[k] >= thread_count[head.slot]) $fatal(1, "register out of range");
          need[k]         = 1'b1;
          head_granule[k] = 10'(granule_of(head.slot, head.src[k], head_part));
        end
      for (int e = 0; e < WB_ENTRIES; e++)
        for (int k = 0; k < SOURCES; k++)
          if (need[k] && pool[e].valid && pool[e].slot == head.slot && pool[e].part == head_part
              && pool[e].register_number == head.src[k])
            fresh_match[e] = 1'b1;
    end

    // A part compares by name in its first lookup cycle only, and then waits
    // for exactly the entries that matched.
    wait_now = looked ? wait_mask & pool_valid() : fresh_match;
    if (head_valid && !looked && fresh_match != '0) hazard_waits++;
    if (wait_now != '0) lookup_stalls++;

    // ------------------------------------------------------------------------
    // Collector binding
    // ------------------------------------------------------------------------

    // The free flag of the next collector is a register, so a collector
    // unloaded at an edge is bound again one edge later at the earliest. The
    // early rules bind it as the part leaves lookup, one stage sooner.
    if (early_rules) begin
      reloc_take  = reloc.valid;
      bind_target = int'(reloc.collector);
      emit        = head_valid && wait_now == '0 && tail_free;
    end else begin
      reloc_take  = reloc.valid && tail_free;
      bind_target = tail;
      emit        = head_valid && wait_now == '0 && (!reloc.valid || reloc_take);
    end
    pop = emit && head_last;

    // ------------------------------------------------------------------------
    // Bank arbitration
    // ------------------------------------------------------------------------

    served       = '0;
    reloc_served = '0;
    wb_grant     = '0;
    for (int b = 0; b < BANKS; b++) begin

      // oldest collector with a pending source, its first source in the bank
      reader       = -1;
      read_granule = -1;
      for (int c = 0; c < num_collectors; c++)
        if (collector[c].busy && !collector[c].reserved)
          for (int k = SOURCES - 1; k >= 0; k--)
            if (collector[c].pending[k] && bank_of(collector[c].granule[k]) == b
                && (reader < 0 || c == reader || collector_age(c) < collector_age(reader))) begin
              reader       = c;
              read_granule = collector[c].granule[k];
            end

      // then the part being bound
      if (reader < 0 && reloc_take)
        for (int k = SOURCES - 1; k >= 0; k--)
          if (reloc.need[k] && bank_of(reloc.granule[k]) == b) read_granule = reloc.granule[k];
      read_any = read_granule >= 0;

      // one read serves every pending source of its granule
      if (read_any && !request[b].first) begin
        bank_reads++;
        for (int c = 0; c < num_collectors; c++)
          if (collector[c].busy && !collector[c].reserved)
            for (int k = 0; k < SOURCES; k++)
              if (collector[c].pending[k] && collector[c].granule[k] == read_granule) served[c][k] = 1'b1;
        if (reloc_take)
          for (int k = 0; k < SOURCES; k++)
            if (reloc.need[k] && reloc.granule[k] == read_granule) reloc_served[k] = 1'b1;
      end

      if (request[b].valid && (request[b].first || !read_any)) begin
        wb_grant[b] = 1'b1;
        if (request[b].first) urgent_writes++;
        if (request[b].write) bank_writes++;
        else bank_reads++;
      end
    end

    granted      = '0;
    read_offered = '0;
    read_granted = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (wb_grant[b]) granted[request[b].entry] = 1'b1;
      if (request[b].valid && !request[b].write) read_offered[request[b].entry] = 1'b1;
      if (wb_grant[b] && !request[b].write) read_granted = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Write-back requests for the next cycle
    // ------------------------------------------------------------------------

    // Each bank's request is a register chosen from the state before the
    // edge, so the entries granted at this edge are left out explicitly. The
    // first priority in it is also a cycle old, and after the oldest entry of
    // a full pool is written the next one gets it only a cycle later.

    // one partial-write read a cycle in the block
    read_pool = read_granted ? read_ready & ~read_offered : read_ready;
    read_pool = (read_pool & urgent) != '0 ? read_pool & urgent : read_pool;
    read_pick = oldest_of(read_pool);

    // oldest write, or the read when older
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < WB_ENTRIES; e++)
        write_candidate[e] = write_ready[e] && bank_of(pool[e].granule) == b
                             && !(wb_grant[b] && e == request[b].entry);
      write_winner = oldest_of(write_candidate);
      read_here    = read_pick >= 0 && bank_of(pool[read_pick].granule) == b;
      read_first   = read_here && (write_winner < 0 || entry_older(read_pick, write_winner));

      request[b].valid = read_here || write_winner >= 0;
      request[b].first = (write_candidate & urgent) != '0 || (read_here && urgent[read_pick]);
      request[b].write = !read_first;
      request[b].entry = 3'(read_first ? read_pick : (write_winner >= 0 ? write_winner : 0));
    end

    // ------------------------------------------------------------------------
    // Collectors and output register
    // ------------------------------------------------------------------------

    out_load = collector[out_head].busy && !collector[out_head].reserved
               && collector[out_head].pending == '0 && collector[out_head].arriving == '0
               && (!out_valid || opnd_ready);

    for (int c = 0; c < num_collectors; c++) begin
      if (reloc_take && c == bind_target) begin
        if (collector[c].busy && !collector[c].reserved) $fatal(1, "collector %0d bound while busy", c);
        collector[c].busy     = 1'b1;
        collector[c].reserved = 1'b0;
        collector[c].tag      = reloc.tag;
        collector[c].part     = reloc.part;
        collector[c].granule  = reloc.granule;
        collector[c].pending  = reloc.need & ~reloc_served;
        collector[c].arriving = reloc_served;
      end else begin
        if (out_load && c == out_head) collector[c].busy = 1'b0;
        collector[c].pending  = collector[c].pending & ~served[c];
        collector[c].arriving = served[c];
      end
    end

    if (out_load) begin
      out_valid  = 1'b1;
      opnd_tag  <= collector[out_head].tag;
      opnd_part <= collector[out_head].part;
      out_head   = (out_head + 1) % num_collectors;
    end else if (opnd_ready) begin
      out_valid  = 1'b0;
    end
    opnd_valid <= out_valid;

    // ------------------------------------------------------------------------
    // Relocation
    // ------------------------------------------------------------------------

    if (emit) begin
      reloc.valid     = 1'b1;
      reloc.tag       = head.tag;
      reloc.part      = 2'(head_part);
      reloc.need      = need;
      reloc.granule   = head_granule;
      reloc.collector = 3'(tail);
      parts_accepted++;
      if (early_rules) begin
        collector[tail].busy     = 1'b1;
        collector[tail].reserved = 1'b1;
      end
    end else if (reloc_take) begin
      reloc.valid = 1'b0;
    end

    if (early_rules ? emit : reloc_take) tail = (tail + 1) % num_collectors;
    tail_free = !collector[tail].busy;

    // ------------------------------------------------------------------------
    // Operation input
    // ------------------------------------------------------------------------

    // parts owed after the edge, one part of the head counted as gone
    owed = 0;
    for (int e = 0; e < op_count; e++) owed += 1 << thread_width[op_queue[e].slot];
    remaining = owed - head_part - (head_valid ? 1 : 0);

    looked    = head_valid && !emit;
    wait_mask = wait_now;
    if (pop) begin
      head_part = 0;
      for (int e = 1; e < OP_ENTRIES; e++) op_queue[e-1] = op_queue[e];
      op_count--;
    end else if (emit) begin
      head_part++;
    end

    if (op_fire) begin
      if (op_count == OP_ENTRIES) $fatal(1, "operation accepted with no entry free");
      op_queue[op_count] = '{slot: op_slot, tag: op_tag, src_en: op_src_en,
                             src: {op_src2, op_src1, op_src0}};
      op_count++;
      op_ready <= remaining == 0 && thread_width[op_slot] == 2'd0;
    end else begin
      op_ready <= remaining <= 1;
    end

    // ------------------------------------------------------------------------
    // Write-back pool
    // ------------------------------------------------------------------------

    free_count = 0;
    target     = -1;
    for (int e = WB_ENTRIES - 1; e >= 0; e--)
      if (!pool[e].valid) begin
        free_count++;
        target = e;
      end

    for (int e = 0; e < WB_ENTRIES; e++) begin
      if (pool[e].fresh) begin
        // check and relocation in the cycle after acceptance
        pool[e].fresh   = 1'b0;
        pool[e].granule = 10'(granule_of(pool[e].slot, pool[e].register_number, pool[e].part));
        pool[e].rmw     = needs_read(pool[e].mask);
        if (pool[e].mask == 8'h00) begin
          pool[e].valid = 1'b0;
          wb_written++;
        end
      end else if (granted[e]) begin
        // the lost count starts again at the read of a partial write
        pool[e].lost = '0;
        if (pool[e].rmw) begin
          pool[e].rmw = 1'b0;
        end else begin
          pool[e].valid = 1'b0;
          wb_written++;
        end
      end else if ((write_ready[e] || read_ready[e]) && pool[e].lost < STARVE_LIMIT) begin
        pool[e].lost++;
      end
    end

    if (wb_fire) begin
      if (target < 0) $fatal(1, "write-back accepted with no entry free");
      if (!thread_valid[wb_slot] || wb_reg >= thread_count[wb_slot] || (wb_part >> thread_width[wb_slot]) != 0)
        $fatal(1, "write-back out of range");
      wb_accepted++;
      pool[target]                 = '0;
      pool[target].valid           = 1'b1;
      pool[target].fresh           = 1'b1;
      pool[target].id              = next_wb_id;
      pool[target].slot            = wb_slot;
      pool[target].register_number = wb_reg;
      pool[target].part            = wb_part;
      pool[target].mask            = wb_mask;
      next_wb_id++;
    end

    // Both come from the level before the edge, so first priority starts a
    // cycle late and an entry freed at the edge still counts as held.
    pool_full = WB_ENTRIES - free_count >= FIRST_LEVEL;
    wb_ready <= free_count >= 2 || (free_count == 1 && !wb_fire);

    // ------------------------------------------------------------------------
    // Dispatch, first fit in one cycle
    // ------------------------------------------------------------------------

    disp_ready_next = 1'b0;
    if (disp_valid && !disp_ready) begin
      int size;
      int run;
      int base;
      size = int'(disp_regs) * (1 << disp_width);
      run  = 0;
      base = -1;
      for (int g = 0; g < GRANULES; g++) begin
        run = free_map[g] ? run + 1 : 0;
        if (run == size && base < 0) base = g - size + 1;
      end
      if (base < 0) $fatal(1, "dispatch of %0d granules does not fit", size);
      for (int g = base; g < base + size; g++) free_map[g] = 1'b0;
      thread_valid[disp_slot] = 1'b1;
      thread_width[disp_slot] = disp_width;
      thread_base[disp_slot]  = 10'(base);
      thread_count[disp_slot] = disp_regs;
      disp_ready_next = 1'b1;
    end

    cycle++;
    disp_ready <= disp_ready_next;
  end

  function automatic logic idle();
    logic busy = reloc.valid || out_valid || op_count != 0;
    for (int e = 0; e < WB_ENTRIES; e++) busy |= pool[e].valid;
    for (int c = 0; c < MAX_COLLECTORS; c++) busy |= collector[c].busy;
    return !busy;
  endfunction

endmodule
