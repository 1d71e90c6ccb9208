// ----------------------------------------------------------------------------
// grf_ref_model.sv  Reference model and scoreboard of dawn_grf
// ----------------------------------------------------------------------------

package grf_ref_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int GRANULES = 1024;
  localparam int SLOTS    = 16;
  localparam int LANES    = 8;

  localparam int ERR_DISP_WIDTH = 0;
  localparam int ERR_DISP_REGS  = 1;
  localparam int ERR_DISP_LIVE  = 2;
  localparam int ERR_REL_FREE   = 3;
  localparam int ERR_OP_FREE    = 4;
  localparam int ERR_OP_RANGE   = 5;
  localparam int ERR_WB_FREE    = 6;
  localparam int ERR_WB_RANGE   = 7;
  localparam int ERR_WB_PART    = 8;

  localparam bit [7:0] ADDR_ID         = 8'h00;
  localparam bit [7:0] ADDR_STATUS     = 8'h01;
  localparam bit [7:0] ADDR_ERROR      = 8'h02;
  localparam bit [7:0] ADDR_OWNER_SEL  = 8'h03;
  localparam bit [7:0] ADDR_OWNER_DATA = 8'h04;
  localparam bit [7:0] ADDR_THREAD     = 8'h10;
  localparam bit [7:0] ADDR_FREE       = 8'h20;

  localparam bit [31:0] ID_VALUE     = 32'h4752_4601;
  localparam bit [31:0] STATUS_RESET = 32'h8000_0400;

  typedef enum int {DISP_GRANT, DISP_REFUSE, DISP_WAIT} disp_outcome_e;

  typedef struct {
    bit       valid;
    bit [1:0] width;
    int       regs;
    int       base;
    int       size;
  } thread_t;

  typedef struct {
    int         at_edge;
    int         granule;
    bit [7:0]   mask;
    bit [255:0] data;
  } wb_record_t;

  // One SIMD8 part that the operand port owes, with the granule state seen at
  // the operation's acceptance
  typedef struct {
    int         op_id;
    int         accept_edge;
    int         slot;
    bit [5:0]   tag;
    bit [1:0]   part;
    bit         error;
    int         granule [3];
    bit [255:0] value   [3];
    bit [7:0]   known   [3];
    bit         seen;
  } part_expect_t;

  // ==========================================================================
  // Mapping
  // ==========================================================================
  function automatic int parts_of(input bit [1:0] width);
    return 1 << width;
  endfunction

  function automatic int bank_of(input int granule);
    return (granule + granule / 4) % 4;
  endfunction

  function automatic int row_of(input int granule);
    return granule / 4;
  endfunction

  // Inverse of the mapping: the granule held at a bank and row
  function automatic int granule_at(input int bank, input int row);
    return 4 * row + ((bank - row % 4 + 4) % 4);
  endfunction

  function automatic bit [255:0] lane_merge(input bit [255:0] old_data, input bit [255:0] new_data,
                                            input bit [7:0] mask);
    bit [255:0] result;
    result = old_data;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane]) begin
        result[32*lane +: 32] = new_data[32*lane +: 32];
      end
    end
    return result;
  endfunction

  function automatic bit lanes_equal(input bit [255:0] expected, input bit [7:0] known,
                                     input bit [255:0] seen);
    for (int lane = 0; lane < LANES; lane++) begin
      if (known[lane] && expected[32*lane +: 32] != seen[32*lane +: 32]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================
  class grf_ref_model;

    thread_t    threads   [SLOTS];
    bit         granted   [SLOTS];
    bit         free_map  [GRANULES];
    int         owner     [GRANULES];
    bit [255:0] data      [GRANULES];
    bit [7:0]   known     [GRANULES];
    bit [8:0]   error_bits;
    bit [9:0]   owner_sel;
    wb_record_t wb_log    [$];

    function new();
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    // Contents stay in the macros but nothing in flight is known to have been
    // written, so every lane is marked unknown.
    function void core_reset();
      for (int slot = 0; slot < SLOTS; slot++) begin
        threads[slot] = '{valid: 0, width: 0, regs: 0, base: 0, size: 0};
        granted[slot] = 0;
      end
      for (int granule = 0; granule < GRANULES; granule++) begin
        free_map[granule] = 1;
        owner[granule]    = -1;
        known[granule]    = 8'h00;
        data[granule]     = '0;
      end
      error_bits = '0;
      owner_sel  = '0;
      wb_log.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------
    function int first_fit(input int size);
      int run;
      run = 0;
      for (int granule = 0; granule < GRANULES; granule++) begin
        run = free_map[granule] ? run + 1 : 0;
        if (run == size) begin
          return granule - size + 1;
        end
      end
      return -1;
    endfunction

    function int free_count();
      int count;
      count = 0;
      foreach (free_map[granule]) begin
        count += free_map[granule];
      end
      return count;
    endfunction

    function int live_count();
      int count;
      count = 0;
      foreach (threads[slot]) begin
        count += threads[slot].valid;
      end
      return count;
    endfunction

    // Outcome of a dispatch decided now, and the ERROR bits a refusal sets
    function disp_outcome_e decide(input int slot, input bit [1:0] width, input int regs,
                                   input bit release_presented,
                                   output bit [8:0] bits, output int base);
      bits = '0;
      base = -1;
      if (width == 2'd3) begin
        bits[ERR_DISP_WIDTH] = 1;
      end
      if (regs == 0 || regs > 128) begin
        bits[ERR_DISP_REGS] = 1;
      end
      if (bits != 0) begin
        return DISP_REFUSE;
      end
      if (threads[slot].valid) begin
        if (release_presented) begin
          return DISP_WAIT;
        end
        bits[ERR_DISP_LIVE] = 1;
        return DISP_REFUSE;
      end
      base = first_fit(regs * parts_of(width));
      return base < 0 ? DISP_WAIT : DISP_GRANT;
    endfunction

    function void grant(input int slot, input bit [1:0] width, input int regs, input int base);
      int size;
      size = regs * parts_of(width);
      threads[slot] = '{valid: 1, width: width, regs: regs, base: base, size: size};
      granted[slot] = 1;
      for (int granule = base; granule < base + size; granule++) begin
        free_map[granule] = 0;
        owner[granule]    = slot;
        known[granule]    = 8'h00;
      end
    endfunction

    // The register file is never cleared, so a granule that no write-back
    // has reached since the grant still holds what its last owner wrote. A
    // case that relies on this gives the lanes back after the grant.
    function void restore_lanes(input int granule, input bit [255:0] value, input bit [7:0] lanes);
      data[granule]  = value;
      known[granule] = lanes;
    endfunction

    function void refuse(input bit [8:0] bits);
      error_bits |= bits;
    endfunction

    // Returns 0 for a release of a free slot
    function bit release_slot(input int slot);
      if (!threads[slot].valid) begin
        error_bits[ERR_REL_FREE] = 1;
        return 0;
      end
      for (int granule = threads[slot].base;
           granule < threads[slot].base + threads[slot].size; granule++) begin
        free_map[granule] = 1;
        owner[granule]    = -1;
      end
      threads[slot].valid = 0;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Relocation
    // ------------------------------------------------------------------------
    // Granule of a register and part of a live slot, or -1 when out of range
    function int granule_of(input int slot, input int register_number, input int part);
      int parts;
      if (!threads[slot].valid) begin
        return -1;
      end
      parts = parts_of(threads[slot].width);
      if (register_number >= threads[slot].regs || part >= parts) begin
        return -1;
      end
      return threads[slot].base + register_number * parts + part;
    endfunction

    // ------------------------------------------------------------------------
    // Write-back
    // ------------------------------------------------------------------------
    // Applies an accepted write-back and returns the ERROR bits of a drop
    function bit [8:0] write_back(input int at_edge, input int slot, input int register_number,
                                  input int part, input bit [7:0] mask, input bit [255:0] value);
      bit [8:0] bits;
      int       granule;
      bits = '0;
      if (!threads[slot].valid) begin
        bits[ERR_WB_FREE] = 1;
      end else begin
        if (register_number >= threads[slot].regs) begin
          bits[ERR_WB_RANGE] = 1;
        end
        if (part >= parts_of(threads[slot].width)) begin
          bits[ERR_WB_PART] = 1;
        end
      end
      if (bits != 0) begin
        error_bits |= bits;
        return bits;
      end

      granule = granule_of(slot, register_number, part);
      data[granule]  = lane_merge(data[granule], value, mask);
      known[granule] = known[granule] | mask;
      if (mask != 0) begin
        wb_log.push_back('{at_edge: at_edge, granule: granule, mask: mask, data: value});
      end
      return bits;
    endfunction

    // ------------------------------------------------------------------------
    // Operations
    // ------------------------------------------------------------------------
    // Expected parts of an operation accepted at this edge, after every
    // grant, release and write-back of the same edge
    function void operation(input int at_edge, input int op_id, input int slot, input bit [5:0] tag,
                            input bit [2:0] enable, input int source [3],
                            ref part_expect_t expected [$]);
      part_expect_t item;
      int           parts;
      bit           range_error;

      item.op_id       = op_id;
      item.accept_edge = at_edge;
      item.slot        = slot;
      item.tag         = tag;
      item.seen        = 0;
      for (int k = 0; k < 3; k++) begin
        item.granule[k] = -1;
        item.value[k]   = '0;
        item.known[k]   = 8'hFF;
      end

      if (!threads[slot].valid) begin
        error_bits[ERR_OP_FREE] = 1;
        item.part  = 0;
        item.error = 1;
        expected.push_back(item);
        return;
      end

      range_error = 0;
      for (int k = 0; k < 3; k++) begin
        if (enable[k] && source[k] >= threads[slot].regs) begin
          range_error = 1;
        end
      end
      if (range_error) begin
        error_bits[ERR_OP_RANGE] = 1;
      end

      parts = parts_of(threads[slot].width);
      for (int part = 0; part < parts; part++) begin
        item.part  = part[1:0];
        item.error = range_error;
        for (int k = 0; k < 3; k++) begin
          item.granule[k] = -1;
          item.value[k]   = '0;
          item.known[k]   = 8'hFF;
          if (enable[k] && source[k] < threads[slot].regs) begin
            item.granule[k] = granule_of(slot, source[k], part);
            item.value[k]   = data[item.granule[k]];
            item.known[k]   = known[item.granule[k]];
          end
        end
        expected.push_back(item);
      end
    endfunction

    // A source matches when it equals the granule as it stood at acceptance,
    // or with a prefix of the later write-backs applied whole
    function bit source_matches(input part_expect_t item, input int k, input int deliver_edge,
                                input bit [255:0] seen);
      bit [255:0] value;
      bit [7:0]   known_lanes;
      if (item.granule[k] < 0) begin
        return seen == '0;
      end
      value       = item.value[k];
      known_lanes = item.known[k];
      if (lanes_equal(value, known_lanes, seen)) begin
        return 1;
      end
      foreach (wb_log[index]) begin
        if (wb_log[index].granule == item.granule[k] && wb_log[index].at_edge > item.accept_edge &&
            wb_log[index].at_edge < deliver_edge) begin
          value       = lane_merge(value, wb_log[index].data, wb_log[index].mask);
          known_lanes = known_lanes | wb_log[index].mask;
          if (lanes_equal(value, known_lanes, seen)) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Drops log entries that no owed part can still be compared with
    function void trim_log(input int oldest_edge);
      while (wb_log.size() > 0 && wb_log[0].at_edge <= oldest_edge) begin
        void'(wb_log.pop_front());
      end
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    function bit [27:0] owner_word(input int bank, input int word);
      bit [27:0] value;
      int        granule;
      int        slot;
      value = '0;
      for (int k = 0; k < 4; k++) begin
        granule = granule_at(bank, 4 * word + k);
        slot    = owner[granule];
        if (slot >= 0) begin
          value[7*k +: 7] = {1'b1, slot[3:0], threads[slot].width};
        end
      end
      return value;
    endfunction

    function bit [31:0] thread_word(input int slot);
      bit [31:0] value;
      value = '0;
      if (threads[slot].valid) begin
        value[31]    = 1;
        value[29:28] = threads[slot].width;
        value[25:16] = threads[slot].base[9:0];
        value[9:0]   = threads[slot].size[9:0];
      end
      return value;
    endfunction

    function bit [31:0] free_word(input int word);
      bit [31:0] value;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        value[bit_index] = free_map[32 * word + bit_index];
      end
      return value;
    endfunction

    // Expected read data, and a mask of the bits that are defined. A slot
    // released since the reset only defines its valid bit.
    function bit [31:0] read_word(input bit [7:0] address, output bit [31:0] defined);
      int free_granules;
      int slot;
      defined = 32'hFFFF_FFFF;
      if (address == ADDR_ID) begin
        return ID_VALUE;
      end
      if (address == ADDR_STATUS) begin
        free_granules = free_count();
        return {1'b1, 10'd0, 5'(live_count()), 5'd0, 11'(free_granules)};
      end
      if (address == ADDR_ERROR) begin
        return {23'd0, error_bits};
      end
      if (address == ADDR_OWNER_SEL) begin
        return {22'd0, owner_sel};
      end
      if (address == ADDR_OWNER_DATA) begin
        return {4'd0, owner_word(int'(owner_sel[9:8]), int'(owner_sel[5:0]))};
      end
      if (address >= ADDR_THREAD && address < ADDR_THREAD + 8'd16) begin
        slot = int'(address) - int'(ADDR_THREAD);
        if (granted[slot] && !threads[slot].valid) begin
          defined = 32'h8000_0000;
        end
        return thread_word(slot);
      end
      if (address >= ADDR_FREE && address < ADDR_FREE + 8'd32) begin
        return free_word(int'(address) - int'(ADDR_FREE));
      end
      return '0;
    endfunction

    function void write_word(input bit [7:0] address, input bit [31:0] value);
      if (address == ADDR_ERROR) begin
        error_bits &= ~value[8:0];
      end
      if (address == ADDR_OWNER_SEL) begin
        owner_sel = {value[9:8], 2'b00, value[5:0]};
      end
    endfunction

  endclass

endpackage
