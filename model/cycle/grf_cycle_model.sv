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
  localparam int WB_SKID        = 2;
  localparam int WB_BUFFER      = 4;
  localparam int STARVE_LIMIT   = 16;

  localparam logic [1:0] SOURCE_DONE   = 2'd0;
  localparam logic [1:0] SOURCE_WAIT   = 2'd1;
  localparam logic [1:0] SOURCE_FLIGHT = 2'd2;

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
    logic                valid;
    logic                relocating;
    logic [31:0]         seq;
    logic [3:0]          slot;
    logic [5:0]          tag;
    logic [1:0]          part;
    logic [2:0]          collector;
    logic [2:0][1:0]     state;
    logic [2:0][9:0]     granule;
    logic [2:0][31:0]    wait_id;
  } part_t;

  typedef struct packed {
    logic [31:0] id;
    logic [3:0]  slot;
    logic [6:0]  register_number;
    logic [1:0]  part;
    logic [9:0]  granule;
    logic        partial;
    logic        merging;
    logic [31:0] write_cycle;
    logic [7:0]  lost;
  } wb_t;

  logic [SLOTS-1:0]     thread_valid;
  logic [1:0]           thread_width [SLOTS];
  logic [9:0]           thread_base  [SLOTS];
  logic [7:0]           thread_count [SLOTS];
  logic [GRANULES-1:0]  free_map;

  op_t                  op_queue [OP_ENTRIES];
  int                   op_count;
  int                   head_part;
  int                   op_hold;

  part_t                reloc;
  part_t                collector [MAX_COLLECTORS];
  part_t                out_reg;

  wb_t                  wb_skid   [WB_SKID];
  int                   skid_count;
  wb_t                  wb_buffer [WB_BUFFER];
  int                   buffer_count;

  longint               cycle;
  logic [31:0]          next_part_seq;
  logic [31:0]          next_drive_seq;
  logic [31:0]          next_wb_id;

  // statistics read by the top
  longint               parts_accepted;
  longint               wb_accepted;
  longint               wb_written;
  longint               bank_reads;
  longint               bank_writes;
  longint               urgent_writes;
  longint               hazard_waits;

  initial begin
    thread_valid   = '0;
    free_map       = '1;
    op_count       = 0;
    head_part      = 0;
    op_hold        = 0;
    reloc          = '0;
    out_reg        = '0;
    for (int c = 0; c < MAX_COLLECTORS; c++) collector[c] = '0;
    skid_count     = 0;
    buffer_count   = 0;
    cycle          = 0;
    next_part_seq  = 1;
    next_drive_seq = 1;
    next_wb_id     = 1;
    parts_accepted = 0;
    wb_accepted    = 0;
    wb_written     = 0;
    bank_reads     = 0;
    bank_writes    = 0;
    urgent_writes  = 0;
    hazard_waits   = 0;
    disp_ready     = 1'b0;
    op_ready       = 1'b0;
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
  // Write-back lookups
  // ==========================================================================

  function automatic logic wb_pending(logic [31:0] id);
    if (id == 0) return 1'b0;
    for (int e = 0; e < skid_count; e++)
      if (wb_skid[e].id == id) return 1'b1;
    for (int e = 0; e < buffer_count; e++)
      if (wb_buffer[e].id == id) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] youngest_match(int slot, int number, int part);
    logic [31:0] id = 0;
    for (int e = 0; e < buffer_count; e++)
      if (wb_buffer[e].slot == slot && wb_buffer[e].register_number == number && wb_buffer[e].part == part)
        id = wb_buffer[e].id;
    for (int e = 0; e < skid_count; e++)
      if (wb_skid[e].slot == slot && wb_skid[e].register_number == number && wb_skid[e].part == part)
        id = wb_skid[e].id;
    return id;
  endfunction

  function automatic logic source_ready(part_t entry, int k);
    return entry.state[k] == SOURCE_WAIT && !wb_pending(entry.wait_id[k]);
  endfunction

  function automatic logic read_waits_for(logic [31:0] id);
    for (int c = 0; c < num_collectors; c++)
      if (collector[c].valid)
        for (int k = 0; k < SOURCES; k++)
          if (collector[c].state[k] == SOURCE_WAIT && collector[c].wait_id[k] == id) return 1'b1;
    if (reloc.valid)
      for (int k = 0; k < SOURCES; k++)
        if (reloc.state[k] == SOURCE_WAIT && reloc.wait_id[k] == id) return 1'b1;
    return 1'b0;
  endfunction

  // An entry may not start while an older entry to its granule is unwritten.
  function automatic logic wb_eligible(int e);
    if (wb_buffer[e].merging) return 1'b0;
    for (int older = 0; older < e; older++)
      if (wb_buffer[older].granule == wb_buffer[e].granule) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // One clock edge
  // ==========================================================================

  always @(posedge clk) begin
    logic          op_fire;
    logic          wb_fire;
    logic          out_fire;
    int            drain;
    logic [MAX_COLLECTORS-1:0] taken;
    int            reloc_target;
    logic          reloc_leaves;
    logic          reloc_reads;
    logic          lookup_moves;
    int            lookup_target;
    logic [2:0]    reloc_grant;
    logic [MAX_COLLECTORS-1:0][2:0] grant;
    logic [WB_BUFFER-1:0] wb_won;
    logic [WB_BUFFER-1:0] wb_wanted;
    logic [WB_BUFFER-1:0] wb_urgent;
    logic          buffer_full;
    logic          disp_ready_next;
    part_t         entry;
    op_t           head;
    int            granule;
    int            read_granule;
    int            winner;
    logic [31:0]   oldest_seq;
    int            kept;
    wb_t           moved;

    op_fire  = op_valid && op_ready;
    wb_fire  = wb_valid && wb_ready;
    out_fire = opnd_valid && opnd_ready;

    // Dispatch, first fit in one cycle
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

    // ------------------------------------------------------------------------
    // Drive
    // ------------------------------------------------------------------------

    drain = -1;
    for (int c = 0; c < num_collectors; c++)
      if (collector[c].valid && !collector[c].relocating && collector[c].seq == next_drive_seq
          && collector[c].state == '0 && (!opnd_valid || out_fire))
        drain = c;

    taken = '0;
    for (int c = 0; c < num_collectors; c++)
      if (collector[c].valid && c != drain) taken[c] = 1'b1;

    // ------------------------------------------------------------------------
    // Collector binding
    // ------------------------------------------------------------------------

    reloc_target = -1;
    reloc_leaves = 1'b0;
    if (reloc.valid) begin
      if (early_rules) begin
        reloc_target = int'(reloc.collector);
        reloc_leaves = 1'b1;
      end else begin
        for (int c = num_collectors - 1; c >= 0; c--)
          if (!taken[c]) reloc_target = c;
        if (reloc_target >= 0) begin
          reloc_leaves = 1'b1;
          taken[reloc_target] = 1'b1;
        end
      end
    end
    // A part reads from relocation only if it will own a collector at the edge.
    reloc_reads = reloc_leaves;

    // ------------------------------------------------------------------------
    // Bank arbitration
    // ------------------------------------------------------------------------

    grant       = '0;
    reloc_grant = '0;
    wb_won      = '0;
    wb_wanted   = '0;
    wb_urgent   = '0;
    buffer_full = buffer_count == WB_BUFFER;

    // Only entry 0, the oldest, takes first priority from a full buffer.
    // While it merges it cannot use it, and no younger entry takes it instead.
    for (int e = 0; e < buffer_count; e++) begin
      wb_wanted[e] = wb_eligible(e);
      wb_urgent[e] = wb_wanted[e] && (early_rules || (buffer_full && e == 0) || read_waits_for(wb_buffer[e].id)
                                      || wb_buffer[e].lost >= STARVE_LIMIT);
    end

    for (int b = 0; b < BANKS; b++) begin
      winner = -1;

      // merge write, fixed two cycles after its read
      for (int e = 0; e < buffer_count; e++)
        if (wb_buffer[e].merging && wb_buffer[e].write_cycle == cycle && bank_of(wb_buffer[e].granule) == b)
          winner = e;

      // urgent write-back
      if (winner < 0) begin
        for (int e = buffer_count - 1; e >= 0; e--)
          if (wb_urgent[e] && bank_of(wb_buffer[e].granule) == b) winner = e;
        if (winner >= 0) urgent_writes++;
      end

      // oldest read
      read_granule = -1;
      if (winner < 0) begin
        oldest_seq = '1;
        for (int c = 0; c < num_collectors; c++)
          if (collector[c].valid && !collector[c].relocating && collector[c].seq < oldest_seq)
            for (int k = SOURCES - 1; k >= 0; k--)
              if (source_ready(collector[c], k) && bank_of(collector[c].granule[k]) == b) begin
                read_granule = collector[c].granule[k];
                oldest_seq   = collector[c].seq;
              end
        if (read_granule < 0 && reloc_reads)
          for (int k = SOURCES - 1; k >= 0; k--)
            if (source_ready(reloc, k) && bank_of(reloc.granule[k]) == b)
              read_granule = reloc.granule[k];
      end

      // one read serves every pending request for its row
      if (read_granule >= 0) begin
        bank_reads++;
        for (int c = 0; c < num_collectors; c++)
          if (collector[c].valid && !collector[c].relocating)
            for (int k = 0; k < SOURCES; k++)
              if (source_ready(collector[c], k) && collector[c].granule[k] == read_granule)
                grant[c][k] = 1'b1;
        if (reloc_reads)
          for (int k = 0; k < SOURCES; k++)
            if (source_ready(reloc, k) && reloc.granule[k] == read_granule)
              reloc_grant[k] = 1'b1;
      end

      // idle bank cycle for a write-back
      if (winner < 0 && read_granule < 0)
        for (int e = buffer_count - 1; e >= 0; e--)
          if (wb_wanted[e] && bank_of(wb_buffer[e].granule) == b) winner = e;

      if (winner >= 0) begin
        wb_won[winner] = 1'b1;
        if (wb_buffer[winner].partial && !wb_buffer[winner].merging) bank_reads++;
        else bank_writes++;
      end
    end

    // ------------------------------------------------------------------------
    // Collectors and output register
    // ------------------------------------------------------------------------

    for (int c = 0; c < num_collectors; c++)
      if (collector[c].valid)
        for (int k = 0; k < SOURCES; k++) begin
          if (collector[c].state[k] == SOURCE_FLIGHT) collector[c].state[k] = SOURCE_DONE;
          if (grant[c][k]) collector[c].state[k] = SOURCE_FLIGHT;
        end
    for (int k = 0; k < SOURCES; k++)
      if (reloc_grant[k]) reloc.state[k] = SOURCE_FLIGHT;

    if (drain >= 0) begin
      out_reg = collector[drain];
      collector[drain] = '0;
      next_drive_seq++;
    end else if (out_fire) begin
      out_reg.valid = 1'b0;
    end

    if (reloc_leaves) begin
      entry            = reloc;
      entry.relocating = 1'b0;
      collector[reloc_target] = entry;
      reloc.valid = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Lookup and hazard compare
    // ------------------------------------------------------------------------

    lookup_moves  = 1'b0;
    lookup_target = -1;
    if (op_count > 0 && !reloc.valid) begin
      if (early_rules) begin
        for (int c = num_collectors - 1; c >= 0; c--)
          if (!taken[c]) lookup_target = c;
        lookup_moves = lookup_target >= 0;
      end else begin
        lookup_moves = 1'b1;
      end
    end

    if (lookup_moves) begin
      head  = op_queue[0];
      entry = '0;
      entry.valid     = 1'b1;
      entry.seq       = next_part_seq;
      entry.slot      = head.slot;
      entry.tag       = head.tag;
      entry.part      = 2'(head_part);
      entry.collector = 3'(lookup_target);
      if (!thread_valid[head.slot]) $fatal(1, "operation on free slot %0d", head.slot);
      for (int k = 0; k < SOURCES; k++)
        if (head.src_en[k]) begin
          if (head.src[k] >= thread_count[head.slot]) $fatal(1, "register out of range");
          granule = granule_of(head.slot, head.src[k], head_part);
          entry.granule[k] = 10'(granule);
          entry.state[k]   = SOURCE_WAIT;
          entry.wait_id[k] = youngest_match(head.slot, head.src[k], head_part);
          if (entry.wait_id[k] != 0) hazard_waits++;
        end
      reloc = entry;
      if (early_rules) begin
        collector[lookup_target]            = entry;
        collector[lookup_target].relocating = 1'b1;
        collector[lookup_target].state      = '1;
      end
      next_part_seq++;
      parts_accepted++;
      head_part++;
      if (head_part == (1 << thread_width[head.slot])) begin
        head_part = 0;
        for (int e = 1; e < OP_ENTRIES; e++) op_queue[e-1] = op_queue[e];
        op_count--;
      end
    end

    // ------------------------------------------------------------------------
    // Operation input
    // ------------------------------------------------------------------------

    if (op_hold > 0) op_hold--;
    if (op_fire) begin
      if (op_count == OP_ENTRIES) $fatal(1, "operation accepted with no entry free");
      op_queue[op_count] = '{slot: op_slot, tag: op_tag, src_en: op_src_en,
                             src: {op_src2, op_src1, op_src0}};
      op_count++;
      op_hold = (1 << thread_width[op_slot]) - 1;
    end

    // ------------------------------------------------------------------------
    // Write buffer and skid
    // ------------------------------------------------------------------------

    for (int e = 0; e < buffer_count; e++)
      if (wb_wanted[e] && !wb_won[e] && wb_buffer[e].lost != 8'hff) wb_buffer[e].lost++;

    kept = 0;
    for (int e = 0; e < buffer_count; e++) begin
      if (wb_won[e] && wb_buffer[e].partial && !wb_buffer[e].merging) begin
        wb_buffer[e].merging     = 1'b1;
        wb_buffer[e].write_cycle = 32'(cycle + 2);
      end else if (wb_won[e]) begin
        wb_written++;
        continue;
      end
      wb_buffer[kept] = wb_buffer[e];
      kept++;
    end
    buffer_count = kept;

    if (skid_count > 0 && buffer_count < WB_BUFFER) begin
      moved = wb_skid[0];
      wb_buffer[buffer_count] = moved;
      buffer_count++;
      for (int e = 1; e < WB_SKID; e++) wb_skid[e-1] = wb_skid[e];
      skid_count--;
    end

    if (wb_fire) begin
      if (skid_count == WB_SKID) $fatal(1, "write-back accepted with no entry free");
      if (!thread_valid[wb_slot] || wb_reg >= thread_count[wb_slot] || (wb_part >> thread_width[wb_slot]) != 0)
        $fatal(1, "write-back out of range");
      wb_accepted++;
      if (wb_mask == 8'h00) begin
        wb_written++;
      end else begin
        moved = '0;
        moved.id       = next_wb_id;
        moved.slot     = wb_slot;
        moved.register_number = wb_reg;
        moved.part     = wb_part;
        moved.granule  = 10'(granule_of(wb_slot, wb_reg, wb_part));
        moved.partial  = needs_read(wb_mask);
        wb_skid[skid_count] = moved;
        skid_count++;
        next_wb_id++;
      end
    end

    // ------------------------------------------------------------------------
    // Registered outputs
    // ------------------------------------------------------------------------

    cycle++;
    disp_ready <= disp_ready_next;
    op_ready   <= op_hold == 0 && op_count < OP_ENTRIES;
    wb_ready   <= skid_count + buffer_count < WB_SKID + WB_BUFFER;
    opnd_valid <= out_reg.valid;
    opnd_tag   <= out_reg.tag;
    opnd_part  <= out_reg.part;
  end

  function automatic logic idle();
    logic busy = reloc.valid || out_reg.valid || op_count != 0 || skid_count != 0 || buffer_count != 0;
    for (int c = 0; c < MAX_COLLECTORS; c++) busy |= collector[c].valid;
    return !busy;
  endfunction

endmodule
