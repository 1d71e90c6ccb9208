// ----------------------------------------------------------------------------
// grf_op_front.sv  Operation input queue, lookup and part split
// ----------------------------------------------------------------------------

module grf_op_front #(
  parameter int WB_ENTRIES = 6
) (
  input  logic                       clk,
  input  logic                       core_reset_n,
  input  logic                       scan_en,
  input  logic                       maps_ready,

  // Decoded operation port
  input  logic                       op_valid,
  output logic                       op_ready,
  input  logic [3:0]                 op_slot,
  input  logic [5:0]                 op_tag,
  input  logic [2:0]                 op_src_en,
  input  logic [6:0]                 op_src0,
  input  logic [6:0]                 op_src1,
  input  logic [6:0]                 op_src2,

  // Thread table
  input  logic [15:0]                table_valid,
  input  logic [15:0][1:0]           table_width,
  input  logic [15:0][9:0]           table_base,
  input  logic [15:0][7:0]           table_regs,
  input  logic                       table_write,
  input  logic [3:0]                 table_write_slot,
  input  logic [1:0]                 table_write_width,

  // Unwritten write-backs
  input  logic [WB_ENTRIES-1:0]      wb_entry_valid,
  input  logic [WB_ENTRIES-1:0][3:0] wb_entry_slot,
  input  logic [WB_ENTRIES-1:0][6:0] wb_entry_reg,
  input  logic [WB_ENTRIES-1:0][1:0] wb_entry_part,
  output logic [WB_ENTRIES-1:0]      wb_entry_wanted,

  // Relocate stage register
  input  logic                       reloc_take,
  output logic                       reloc_valid,
  output logic [3:0]                 reloc_slot,
  output logic [5:0]                 reloc_tag,
  output logic [1:0]                 reloc_part,
  output logic                       reloc_error,
  output logic [2:0]                 reloc_need,
  output logic [2:0][3:0]            reloc_bank,
  output logic [2:0][7:0]            reloc_row,

  output logic [15:0]                front_busy,
  output logic                       op_enter,
  output logic                       op_error_free,
  output logic                       op_error_range
);

  localparam int DEPTH = 3;

  // ==========================================================================
  // Input register and skid entries
  // ==========================================================================

  logic [DEPTH-1:0]           queue_valid;
  logic [DEPTH-1:0]           queue_checked;
  logic [DEPTH-1:0]           queue_live;
  logic [DEPTH-1:0][3:0]      queue_slot;
  logic [DEPTH-1:0][5:0]      queue_tag;
  logic [DEPTH-1:0][2:0]      queue_enable;
  logic [DEPTH-1:0][2:0][6:0] queue_source;

  logic [DEPTH-1:0]           live_now;
  logic [DEPTH-1:0][2:0]      parts_now;

  logic                       enter;
  logic                       emit;
  logic                       pop;

  logic [DEPTH-1:0]           shift_valid;
  logic [DEPTH-1:0]           shift_live;
  logic [DEPTH-1:0]           insert;

  assign enter = op_valid & op_ready;

  // An entry reads its slot's valid bit in the cycle after acceptance and keeps
  // it, because a grant to a free slot must not turn an older operation live.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_live
    assign live_now[entry]  = queue_checked[entry] ? queue_live[entry] : table_valid[queue_slot[entry]];
    assign parts_now[entry] = live_now[entry] ? 3'(4'd1 << table_width[queue_slot[entry]]) : 3'd1;
  end

  assign shift_valid = pop ? {1'b0, queue_valid[DEPTH-1:1]} : queue_valid;
  assign shift_live  = pop ? {1'b0, live_now[DEPTH-1:1]} : live_now;

  assign insert[0] = enter & ~shift_valid[0];

  for (genvar entry = 1; entry < DEPTH; entry++) begin : g_insert
    assign insert[entry] = enter & ~shift_valid[entry] & shift_valid[entry-1];
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shift_valid | insert;
    end
  end

  always_ff @(posedge clk) begin
    queue_checked <= shift_valid;
    queue_live    <= shift_live;
  end

  // A clocked entry takes the next entry while that one is valid, else the
  // operation at the port, so the pop term reaches only the clock gates.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic            entry_clk;
    logic [3:0]      slot_q;
    logic [5:0]      tag_q;
    logic [2:0]      enable_q;
    logic [2:0][6:0] source_q;
    logic [3:0]      next_slot;
    logic [5:0]      next_tag;
    logic [2:0]      next_enable;
    logic [2:0][6:0] next_source;

    if (entry < DEPTH - 1) begin : g_next
      assign next_slot   = queue_valid[entry+1] ? queue_slot[entry+1]   : op_slot;
      assign next_tag    = queue_valid[entry+1] ? queue_tag[entry+1]    : op_tag;
      assign next_enable = queue_valid[entry+1] ? queue_enable[entry+1] : op_src_en;
      assign next_source = queue_valid[entry+1] ? queue_source[entry+1] : {op_src2, op_src1, op_src0};
    end else begin : g_last
      assign next_slot   = op_slot;
      assign next_tag    = op_tag;
      assign next_enable = op_src_en;
      assign next_source = {op_src2, op_src1, op_src0};
    end

    grf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (insert[entry] | pop | ~core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot_q   <= next_slot;
      tag_q    <= next_tag;
      enable_q <= next_enable;
      source_q <= next_source;
    end

    assign queue_slot[entry]   = slot_q;
    assign queue_tag[entry]    = tag_q;
    assign queue_enable[entry] = enable_q;
    assign queue_source[entry] = source_q;
  end

  // ==========================================================================
  // op_ready
  // ==========================================================================

  // Parts still owed after this cycle, counting one part of the head as
  // emitted. op_ready stays high while at most one part is owed, so it falls
  // for the further parts of a multi-part operation, and a stall leaves at
  // most one more operation for the skid entries.
  logic [3:0] owed;
  logic [3:0] remaining;
  logic       single_part;
  logic       grant_here;
  logic       op_ready_q;

  logic [1:0] head_part;

  always_comb begin
    owed = 4'd0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      owed = owed + (queue_valid[entry] ? {1'b0, parts_now[entry]} : 4'd0);
    end
  end

  assign remaining   = owed - {2'b00, head_part} - {3'b000, queue_valid[0]};
  // An operation that enters at the edge of its slot's grant is on the new
  // thread, so the width being written counts, not the table's old entry.
  assign grant_here  = table_write & (table_write_slot == op_slot);
  assign single_part = grant_here ? table_write_width == 2'd0 : ~table_valid[op_slot] | table_width[op_slot] == 2'd0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      op_ready_q <= 1'b0;
    end else if (enter) begin
      op_ready_q <= maps_ready & remaining == 4'd0 & single_part;
    end else begin
      op_ready_q <= maps_ready & remaining <= 4'd1;
    end
  end

  assign op_ready = op_ready_q & core_reset_n;

  // ==========================================================================
  // Lookup of the head part
  // ==========================================================================

  logic [3:0]      head_slot;
  logic            head_valid;
  logic            head_live;
  logic            head_last;
  logic [1:0]      head_width;
  logic [9:0]      head_base;
  logic [7:0]      head_regs;
  logic [2:0]      head_enable;
  logic [2:0]      source_in_range;
  logic [2:0][3:0] source_bank;
  logic [2:0][7:0] source_row;
  logic [2:0]      need;
  logic            range_error;

  assign head_slot   = queue_slot[0];
  assign head_valid  = queue_valid[0];
  assign head_live   = live_now[0];
  assign head_width  = table_width[head_slot];
  assign head_base   = table_base[head_slot];
  assign head_regs   = table_regs[head_slot];
  assign head_enable = queue_enable[0];
  assign head_last   = {1'b0, head_part} + 3'd1 == parts_now[0];

  for (genvar source = 0; source < 3; source++) begin : g_source
    grf_reloc u_reloc (
      .base     (head_base),
      .width    (head_width),
      .count    (head_regs),
      .register (queue_source[0][source]),
      .part     (head_part),
      .in_range (source_in_range[source]),
      .bank     (source_bank[source]),
      .row      (source_row[source])
    );
  end

  assign need        = {3{head_valid & head_live}} & head_enable & source_in_range;
  assign range_error = head_live & |(head_enable & ~source_in_range);

  // ==========================================================================
  // Write-back hazard
  // ==========================================================================

  // The first cycle of a part compares it by name with every unwritten
  // write-back. The part then waits only for those entries, so write-backs
  // accepted later can never hold it indefinitely.
  logic                  looked;
  logic [WB_ENTRIES-1:0] wait_mask;
  logic [WB_ENTRIES-1:0] fresh_match;
  logic [WB_ENTRIES-1:0] wait_now;

  for (genvar entry = 0; entry < WB_ENTRIES; entry++) begin : g_hazard
    logic [2:0] source_match;

    for (genvar source = 0; source < 3; source++) begin : g_compare
      assign source_match[source] = need[source]
                                  & wb_entry_reg[entry] == queue_source[0][source];
    end

    assign fresh_match[entry] = wb_entry_valid[entry]
                              & wb_entry_slot[entry] == head_slot
                              & wb_entry_part[entry] == head_part
                              & |source_match;
  end

  assign wait_now = looked ? wait_mask & wb_entry_valid : fresh_match;
  assign emit     = head_valid & ~|wait_now & (~reloc_valid | reloc_take);
  assign pop      = emit & head_last;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      looked    <= 1'b0;
      wait_mask <= '0;
      head_part <= 2'd0;
    end else begin
      looked    <= head_valid & ~emit;
      wait_mask <= wait_now;

      if (pop) begin
        head_part <= 2'd0;
      end else if (emit) begin
        head_part <= head_part + 2'd1;
      end
    end
  end

  assign wb_entry_wanted = wait_mask;

  // ==========================================================================
  // Relocate stage register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reloc_valid    <= 1'b0;
      op_error_free  <= 1'b0;
      op_error_range <= 1'b0;
    end else begin
      reloc_valid    <= emit | (reloc_valid & ~reloc_take);
      op_error_free  <= emit & ~head_live;
      op_error_range <= emit & range_error;
    end
  end

  logic reloc_clk;

  grf_clock_gate u_reloc_clock_gate (
    .clk         (clk),
    .enable      (emit | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (reloc_clk)
  );

  always_ff @(posedge reloc_clk) begin
    reloc_slot  <= head_slot;
    reloc_tag   <= queue_tag[0];
    reloc_part  <= head_part;
    reloc_error <= ~head_live | range_error;
    reloc_need  <= need;
    reloc_bank  <= source_bank;
    reloc_row   <= source_row;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (core_reset_n) begin
      assert (!(enter & shift_valid[DEPTH-1]));
    end
  end

  // ==========================================================================
  // Busy slots
  // ==========================================================================

  // The operation entering in this cycle is left to the allocator, which
  // compares its slot last, because op_slot arrives late in the cycle.
  assign op_enter = enter;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      front_busy[slot] = reloc_valid & reloc_slot == 4'(slot);
      for (int entry = 0; entry < DEPTH; entry++) begin
        front_busy[slot] = front_busy[slot] | (queue_valid[entry] & queue_slot[entry] == 4'(slot));
      end
    end
  end

endmodule
