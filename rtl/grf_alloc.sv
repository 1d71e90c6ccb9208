// ----------------------------------------------------------------------------
// grf_alloc.sv  First-fit granule allocator and owner-map sequencer
// ----------------------------------------------------------------------------

module grf_alloc (
  input  logic                  clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  // Dispatch
  input  logic                  disp_valid,
  output logic                  disp_ready,
  input  logic [3:0]            disp_slot,
  input  logic [1:0]            disp_width,
  input  logic [7:0]            disp_regs,
  output logic                  disp_error,

  // Release
  input  logic                  rel_valid,
  output logic                  rel_ready,
  input  logic [3:0]            rel_slot,

  // Slot activity in the datapath
  input  logic [15:0]           op_busy,
  input  logic                  op_enter,
  input  logic [3:0]            op_slot,
  input  logic [15:0]           wb_busy,

  // Thread table
  input  logic [15:0]           table_valid,
  input  logic [15:0][1:0]      table_width,
  input  logic [15:0][9:0]      table_base,
  input  logic [15:0][7:0]      table_regs,
  output logic                  table_write,
  output logic [3:0]            table_write_slot,
  output logic [1:0]            table_write_width,
  output logic [9:0]            table_write_base,
  output logic [7:0]            table_write_regs,
  output logic                  table_clear,
  output logic [3:0]            table_clear_slot,

  // Owner maps
  output logic                  maps_ready,
  output logic                  map_busy,
  output logic                  map_valid,
  output logic                  map_read,
  output logic [5:0]            map_word,
  output logic [15:0]           map_mask,
  output logic [6:0]            map_field,

  // Register view
  output logic [31:0][31:0]     free_map,
  output logic [10:0]           free_count,
  output logic [4:0]            live_count,
  output logic [3:0]            alloc_error
);

  typedef enum logic [2:0] {
    MAPPING,
    IDLE,
    SETUP,
    SEARCH,
    WAITING,
    FOUND,
    DECIDED,
    RELEASING
  } state_t;

  // Number of trailing ones, 0 to 32, by a prefix AND and a thermometer decode
  function automatic logic [5:0] count_low_ones(input logic [31:0] bits);
    logic [31:0] prefix;
    logic [5:0]  count;
    prefix = bits;
    for (int span = 1; span < 32; span = span * 2) begin
      prefix = prefix & ((prefix << span) | ((32'd1 << span) - 32'd1));
    end
    count = '0;
    count[5] = prefix[31];
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int group = 0; group < (16 >> bit_index); group++) begin
        count[bit_index] = count[bit_index]
                         | (prefix[group * (2 << bit_index) + (1 << bit_index) - 1]
                            & ~prefix[group * (2 << bit_index) + (2 << bit_index) - 1]);
      end
    end
    return count;
  endfunction

  state_t      state;
  state_t      state_next;

  logic        disp_ready_reg;
  logic        disp_error_reg;
  logic        rel_ready_reg;

  logic [3:0]  request_slot;
  logic [1:0]  request_width;
  logic [7:0]  request_regs;
  logic        request_width_bad;
  logic        request_regs_bad;
  logic [3:0]  release_slot;

  logic [9:0]  run_base;
  logic [9:0]  run_last;
  logic [10:0] run_count;
  logic        map_grant;

  // ==========================================================================
  // Decisions
  // ==========================================================================

  logic        deciding;
  logic        take_release;
  logic        width_bad;
  logic        regs_bad;
  logic        slot_live;

  logic        dispatch_pending;
  logic [3:0]  dispatch_slot;
  logic [1:0]  dispatch_width;
  logic [7:0]  dispatch_regs;
  logic        dispatch_width_bad;
  logic        dispatch_regs_bad;
  logic        release_pending;
  logic        release_idle;
  logic [3:0]  release_input_slot;
  logic        release_presented;
  logic        release_requested;
  logic        consider_dispatch;
  logic        refuse_dispatch;
  logic        start_search;
  logic        found;
  logic        exhausted;
  logic        sequence_done;
  logic        release_live;
  logic        grant_commit;
  logic        release_commit;
  logic        found_dropped;
  logic        found_granted;

  assign deciding     = (state == IDLE) | (state == SETUP) | (state == SEARCH) | (state == WAITING) | (state == FOUND);
  // An operation entering in this cycle counts as busy too. Its slot is
  // compared last, since op_slot arrives late.
  assign release_idle = deciding & release_pending & ~op_busy[release_input_slot] & ~wb_busy[release_input_slot];
  assign take_release = release_idle & ~(op_enter & (op_slot == release_input_slot));

  assign width_bad         = dispatch_width_bad;
  assign regs_bad          = dispatch_regs_bad;
  assign slot_live         = table_valid[dispatch_slot];
  // A dispatch waits while a release of its own slot is registered, also
  // while operations or write-backs of the slot hold that release, so that
  // the release is decided first.
  assign release_presented = release_pending & (release_input_slot == dispatch_slot);
  assign release_requested = release_pending & (release_input_slot == request_slot);
  assign consider_dispatch = (state == IDLE) & dispatch_pending & ~take_release & ~release_presented;
  assign refuse_dispatch   = consider_dispatch & (width_bad | regs_bad | slot_live);
  assign start_search      = consider_dispatch & ~width_bad & ~regs_bad & ~slot_live;

  // A release registered by the cycle of the found run is decided ahead of
  // the grant when it can be taken, or when it is of the dispatched slot, so
  // the run is dropped and the search starts again once the release is
  // decided. The drop uses release_idle and registered slots only, which
  // keeps the late op_slot compare off disp_ready.
  assign found_dropped  = (state == FOUND) & (release_idle | release_requested);
  assign found_granted  = (state == FOUND) & ~release_idle & ~release_requested;

  assign release_live   = table_valid[release_slot];
  assign grant_commit   = (state == DECIDED) & ~disp_error_reg;
  assign release_commit = sequence_done & ~map_grant;

  always_comb begin
    state_next = state;
    case (state)
      MAPPING: begin
        if (sequence_done) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (take_release) begin
          state_next = RELEASING;
        end else if (refuse_dispatch) begin
          state_next = DECIDED;
        end else if (start_search) begin
          state_next = SETUP;
        end
      end
      SETUP: begin
        if (take_release) begin
          state_next = RELEASING;
        end else begin
          state_next = SEARCH;
        end
      end
      SEARCH: begin
        if (take_release) begin
          state_next = RELEASING;
        end else if (found) begin
          state_next = FOUND;
        end else if (exhausted) begin
          state_next = WAITING;
        end
      end
      WAITING: begin
        if (take_release) begin
          state_next = RELEASING;
        end
      end
      FOUND: begin
        if (take_release) begin
          state_next = RELEASING;
        end else if (found_dropped) begin
          state_next = IDLE;
        end else begin
          state_next = DECIDED;
        end
      end
      DECIDED: begin
        if (disp_error_reg) begin
          state_next = IDLE;
        end else begin
          state_next = MAPPING;
        end
      end
      RELEASING: begin
        if (release_live) begin
          state_next = MAPPING;
        end else begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // After reset the state is MAPPING with a run of the whole map, so the
  // owner maps are cleared as if one thread held every granule.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state          <= MAPPING;
      maps_ready     <= 1'b0;
      disp_ready_reg <= 1'b0;
      disp_error_reg <= 1'b0;
      rel_ready_reg  <= 1'b0;
    end else begin
      state          <= state_next;
      maps_ready     <= maps_ready | sequence_done;
      disp_ready_reg <= refuse_dispatch | found_granted;
      rel_ready_reg  <= take_release;
      if (refuse_dispatch) begin
        disp_error_reg <= 1'b1;
      end else if (found_granted) begin
        disp_error_reg <= 1'b0;
      end
    end
  end

  assign disp_ready = disp_ready_reg & core_reset_n;
  assign disp_error = disp_error_reg;
  assign rel_ready  = rel_ready_reg & core_reset_n;

  // Input registers
  // Every dispatch and release field is registered before any decision, so
  // the 610 ps input budget ends at these flops. The copy of a request is
  // dropped at the edge that transfers it, because the sender may present a
  // new one right after.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      dispatch_pending <= 1'b0;
      release_pending  <= 1'b0;
    end else begin
      dispatch_pending <= disp_valid & ~disp_ready_reg;
      release_pending  <= rel_valid & ~rel_ready_reg;
    end
  end

  always_ff @(posedge clk) begin
    dispatch_slot      <= disp_slot;
    dispatch_width     <= disp_width;
    dispatch_regs      <= disp_regs;
    dispatch_width_bad <= disp_width == 2'd3;
    dispatch_regs_bad  <= (disp_regs == 8'd0) | (disp_regs > 8'd128);
    release_input_slot <= rel_slot;
  end

  // Request and release capture
  // The fields are copied in every cycle that can decide, so that the input
  // paths end at few registers. They hold from the decision on.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      request_slot      <= dispatch_slot;
      request_width     <= dispatch_width;
      request_regs      <= dispatch_regs;
      request_width_bad <= width_bad;
      request_regs_bad  <= regs_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (deciding) begin
      release_slot <= release_input_slot;
    end
  end

  // ==========================================================================
  // Run search
  // ==========================================================================

  logic              search_clk;
  logic [9:0]        setup_count;
  logic [5:0]        setup_order;
  logic [9:0]        search_count;
  logic              search_small;
  logic [5:0]        search_order;
  logic [3:0]        search_shift;

  logic [4:0]        issue_index;
  logic              issuing;
  logic [31:0]       chunk_bits;
  logic [4:0]        chunk_index;
  logic              chunk_valid;

  logic [31:0]       runs [6];
  logic [31:0]       runs_selected;
  logic [31:0]       chunk_reversed;
  logic [31:0]       window_starts;
  logic [5:0]        window_prefix;
  logic [5:0]        window_suffix;
  logic [4:0]        window_index;
  logic              window_valid;

  logic [9:0]        carry;
  logic [9:0]        carry_next;
  logic [10:0]       prefix_total;
  logic              found_prefix;
  logic [5:0]        start_offset;
  logic [9:0]        found_base;

  grf_clock_gate u_search_clock_gate (
    .clk         (clk),
    .enable      ((state == SETUP) | (state == SEARCH) | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // Search constants
  // A window of N ones is found as two windows of 2^k ones, k = floor(log2 N),
  // that start r = N - 2^k apart. Only N up to 32 can fit inside one chunk.
  assign setup_count = 10'(request_regs) << request_width;

  always_comb begin
    setup_order[5] = setup_count[5];
    for (int level = 4; level >= 0; level--) begin
      setup_order[level] = setup_count[level] & ~|(setup_count[5:0] >> (level + 1));
    end
  end

  always_ff @(posedge search_clk) begin
    if (state == SETUP) begin
      search_count <= setup_count;
      search_small <= (setup_count <= 10'd32);
      search_order <= setup_order;
      search_shift <= setup_count[3:0] & ~setup_order[3:0];
    end
  end

  // Pipeline control
  always_ff @(posedge search_clk) begin
    if (!core_reset_n) begin
      issuing      <= 1'b0;
      chunk_valid  <= 1'b0;
      window_valid <= 1'b0;
    end else if (state == SETUP) begin
      issuing      <= 1'b1;
      chunk_valid  <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      issuing      <= issuing & (issue_index != 5'd31);
      chunk_valid  <= issuing;
      window_valid <= chunk_valid;
    end
  end

  // Stage 1, chunk select
  always_ff @(posedge search_clk) begin
    if (state == SETUP) begin
      issue_index <= '0;
    end else begin
      issue_index <= issue_index + 5'd1;
    end
    chunk_bits  <= free_map[issue_index];
    chunk_index <= issue_index;
  end

  // Stage 2, runs inside the chunk
  assign runs[0] = chunk_bits;

  for (genvar level = 1; level < 6; level++) begin : g_runs
    assign runs[level] = runs[level - 1] & (runs[level - 1] >> (1 << (level - 1)));
  end

  always_comb begin
    runs_selected = '0;
    for (int level = 0; level < 6; level++) begin
      runs_selected = runs_selected | (runs[level] & {32{search_order[level]}});
    end
    for (int position = 0; position < 32; position++) begin
      chunk_reversed[position] = chunk_bits[31 - position];
    end
  end

  always_ff @(posedge search_clk) begin
    window_starts <= runs_selected & (runs_selected >> search_shift) & {32{search_small}};
    window_prefix <= count_low_ones(chunk_bits);
    window_suffix <= count_low_ones(chunk_reversed);
    window_index  <= chunk_index;
  end

  // Stage 3, carry and first fit
  // The carry is the free run that ends at the top of the previous chunk. It
  // stays below N while nothing is found, so ten bits never overflow.
  assign prefix_total = 11'(carry) + 11'(window_prefix);
  assign found_prefix = prefix_total >= 11'(search_count);
  assign start_offset = count_low_ones(~window_starts);
  assign found        = window_valid & (found_prefix | ~start_offset[5]);
  assign exhausted    = window_valid & (window_index == 5'd31);
  assign carry_next   = window_prefix[5] ? carry + 10'd32 : 10'(window_suffix);

  always_comb begin
    if (found_prefix) begin
      found_base = {window_index, 5'd0} - carry;
    end else begin
      found_base = {window_index, start_offset[4:0]};
    end
  end

  always_ff @(posedge search_clk) begin
    if (state == SETUP) begin
      carry <= '0;
    end else if (window_valid) begin
      carry <= carry_next;
    end
  end

  // ==========================================================================
  // Run registers
  // ==========================================================================

  logic [9:0]  release_base;
  logic [10:0] release_count;

  assign release_base  = table_base[release_slot];
  assign release_count = 11'(table_regs[release_slot]) << table_width[release_slot];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      run_base <= '0;
    end else if ((state == SEARCH) && found) begin
      run_base <= found_base;
    end else if ((state == RELEASING) && release_live) begin
      run_base <= release_base;
    end
  end

  // Loaded in every found-run cycle, also when a release drops the run. A
  // dropped run's last granule and count are never read, because only a
  // later found run or a live release leads to the owner-map sequence, and
  // each loads them again. Gating the load by the release decision would
  // put the write-back input's slot compare into these enables.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      run_last  <= 10'd1023;
      run_count <= 11'd1024;
    end else if (state == FOUND) begin
      run_last  <= run_base + search_count - 10'd1;
      run_count <= 11'(search_count);
    end else if ((state == RELEASING) && release_live) begin
      run_last  <= release_base + release_count[9:0] - 10'd1;
      run_count <= release_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      map_grant <= 1'b0;
    end else if (state == DECIDED) begin
      map_grant <= 1'b1;
    end else if (state == RELEASING) begin
      map_grant <= 1'b0;
    end
  end

  // ==========================================================================
  // Free map
  // ==========================================================================

  logic              free_clk;
  logic [31:0]       bit_from_base;
  logic [31:0]       bit_to_last;
  logic [31:0][31:0] run_mask;

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      bit_from_base[position] = 5'(position) >= run_base[4:0];
      bit_to_last[position] = 5'(position) <= run_last[4:0];
    end
    for (int chunk = 0; chunk < 32; chunk++) begin
      run_mask[chunk] = ((5'(chunk) > run_base[9:5]) ? '1 : ((5'(chunk) == run_base[9:5]) ? bit_from_base : '0))
                      & ((5'(chunk) < run_last[9:5]) ? '1 : ((5'(chunk) == run_last[9:5]) ? bit_to_last : '0));
    end
  end

  grf_clock_gate u_free_clock_gate (
    .clk         (clk),
    .enable      (grant_commit | release_commit | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  // No reset: the clearing after reset ends with a release of the whole map
  always_ff @(posedge free_clk) begin
    if (grant_commit) begin
      free_map <= free_map & ~run_mask;
    end else begin
      free_map <= free_map | run_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      free_count <= '0;
    end else if (grant_commit) begin
      free_count <= free_count - run_count;
    end else if (release_commit) begin
      free_count <= free_count + run_count;
    end
  end

  always_comb begin
    live_count = '0;
    for (int slot = 0; slot < 16; slot++) begin
      live_count = live_count + 5'(table_valid[slot]);
    end
  end

  // ==========================================================================
  // Owner-map sequence
  // ==========================================================================

  logic [5:0]  sequence_word;
  logic        sequence_read;
  logic [15:0] word_mask;
  logic        issue_read;
  logic        last_word;

  always_comb begin
    for (int offset = 0; offset < 16; offset++) begin
      word_mask[offset] = ((sequence_word != run_base[9:4]) | (4'(offset) >= run_base[3:0]))
                        & ((sequence_word != run_last[9:4]) | (4'(offset) <= run_last[3:0]));
    end
  end

  // A word that the run shares with another is read before it is written
  assign issue_read    = (state == MAPPING) & ~(&word_mask) & ~sequence_read;
  assign last_word     = sequence_word == run_last[9:4];
  assign sequence_done = (state == MAPPING) & ~issue_read & last_word;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      sequence_word <= '0;
      sequence_read <= 1'b0;
    end else if (state == MAPPING) begin
      sequence_read <= issue_read;
      if (!issue_read && !last_word) begin
        sequence_word <= sequence_word + 6'd1;
      end
    end else if (state == RELEASING) begin
      sequence_word <= release_base[9:4];
    end else begin
      sequence_word <= run_base[9:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      map_valid <= 1'b0;
    end else begin
      map_valid <= state == MAPPING;
    end
  end

  always_ff @(posedge clk) begin
    map_read  <= issue_read;
    map_word  <= sequence_word;
    map_mask  <= word_mask;
    map_field <= map_grant ? {1'b1, request_slot, request_width} : 7'd0;
  end

  assign map_busy = (state == MAPPING) | map_valid;

  // ==========================================================================
  // Outputs to the table and the error register
  // ==========================================================================

  logic refusal;

  assign table_write       = grant_commit;
  assign table_write_slot  = request_slot;
  assign table_write_width = request_width;
  assign table_write_base  = run_base;
  assign table_write_regs  = request_regs;
  assign table_clear       = (state == RELEASING) & release_live;
  assign table_clear_slot  = release_slot;

  assign refusal = (state == DECIDED) & disp_error_reg;

  assign alloc_error = {(state == RELEASING) & ~release_live,
                        refusal & ~request_width_bad & ~request_regs_bad,
                        refusal & request_regs_bad,
                        refusal & request_width_bad};

endmodule
