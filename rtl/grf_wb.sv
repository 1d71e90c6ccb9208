// ----------------------------------------------------------------------------
// grf_wb.sv  Write-back check, write buffer and write sequencing
// ----------------------------------------------------------------------------

module grf_wb #(
  parameter int ENTRIES = 6
) (
  input  logic                          clk,
  input  logic                          core_reset_n,
  input  logic                          scan_en,
  input  logic                          maps_ready,

  // Write-back port, control fields
  input  logic                          wb_valid,
  output logic                          wb_ready,
  input  logic [3:0]                    wb_slot,
  input  logic [6:0]                    wb_reg,
  input  logic [1:0]                    wb_part,
  input  logic [7:0]                    wb_mask,

  // Thread table
  input  logic [15:0]                   table_valid,
  input  logic [15:0][1:0]              table_width,
  input  logic [15:0][9:0]              table_base,
  input  logic [15:0][7:0]              table_regs,

  // Names for the operation hazard check
  output logic [ENTRIES-1:0]            entry_valid,
  output logic [ENTRIES-1:0][3:0]       entry_slot,
  output logic [ENTRIES-1:0][6:0]       entry_reg,
  output logic [ENTRIES-1:0][1:0]       entry_part,
  input  logic [ENTRIES-1:0]            entry_wanted,

  // Requests to the bank arbiter
  output logic [3:0]                    bank_request,
  output logic [3:0]                    bank_first,
  output logic [3:0]                    bank_write,
  output logic [3:0][7:0]               bank_row,
  output logic [3:0][3:0]               bank_slices,
  input  logic [3:0]                    bank_grant,

  // Entry data control in the slices
  output logic [3:0][3:0][ENTRIES-1:0]  write_entry,
  output logic [ENTRIES-1:0][7:0]       lane_enable,
  output logic [ENTRIES-1:0]            lane_merge,
  output logic [3:0]                    merge_bank,

  output logic [15:0]                   wb_busy,
  output logic                          wb_error_free,
  output logic                          wb_error_range,
  output logic                          wb_error_part
);

  // Write-backs take first priority from this many held entries on
  localparam int FIRST_LEVEL = 4;

  logic [ENTRIES-1:0]              fresh;
  logic [ENTRIES-1:0]              rmw;
  logic [ENTRIES-1:0]              reading;
  logic [ENTRIES-1:0][3:0]         entry_bank;
  logic [ENTRIES-1:0][7:0]         entry_row;
  logic [ENTRIES-1:0][7:0]         entry_mask;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0][ENTRIES-1:0] same;
  logic [ENTRIES-1:0][4:0]         lost;

  logic [ENTRIES-1:0][3:0]         write_slices;
  logic [ENTRIES-1:0][3:0]         read_slices;

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] target;
  logic [ENTRIES-1:0] alloc;
  logic               accept;
  logic [3:0]         free_count;
  logic               full;
  logic               wb_ready_q;

  assign free   = ~entry_valid;
  assign accept = wb_valid & wb_ready;

  always_comb begin
    target     = '0;
    free_count = 4'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      target[entry] = free[entry] & ~|target;
      free_count    = free_count + {3'b000, free[entry]};
    end
  end

  assign alloc = target & {ENTRIES{accept}};

  // The buffer level is registered to keep the count out of the arbitration
  // path. Being one cycle late only delays the first priority by a cycle.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      wb_ready_q <= 1'b0;
      full       <= 1'b0;
    end else begin
      wb_ready_q <= maps_ready & (free_count >= 4'd2 | (free_count == 4'd1 & ~accept));
      full       <= free_count <= 4'(ENTRIES - FIRST_LEVEL);
    end
  end

  assign wb_ready = wb_ready_q & core_reset_n;

  // ==========================================================================
  // Check and relocation, in the cycle after acceptance
  // ==========================================================================

  logic       check_valid;
  logic [3:0] check_slot;
  logic [6:0] check_reg;
  logic [1:0] check_part;
  logic [7:0] check_mask;
  logic       check_live;
  logic [1:0] check_width;
  logic       check_in_range;
  logic       check_part_ok;
  logic [3:0] check_bank;
  logic [7:0] check_row;
  logic       check_drop;
  logic       check_rmw;

  logic [ENTRIES-1:0] same_granule;

  // The check stage keeps its own copy of the fields, so the relocation does
  // not wait for a select among the entries.
  always_ff @(posedge clk) begin
    if (accept) begin
      check_slot <= wb_slot;
      check_reg  <= wb_reg;
      check_part <= wb_part;
      check_mask <= wb_mask;
    end
  end

  assign check_valid = |fresh;
  assign check_live  = table_valid[check_slot];
  assign check_width = table_width[check_slot];

  grf_reloc u_reloc (
    .base     (table_base[check_slot]),
    .width    (check_width),
    .count    (table_regs[check_slot]),
    .register (check_reg),
    .part     (check_part),
    .in_range (check_in_range),
    .bank     (check_bank),
    .row      (check_row)
  );

  assign check_part_ok = {1'b0, check_part} < 3'(4'd1 << check_width);
  assign check_drop    = ~check_live | ~check_in_range | ~check_part_ok | ~|check_mask;
  assign check_rmw     = |((check_mask ^ {1'b0, check_mask[7:1]}) & 8'b0101_0101);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      wb_error_free  <= 1'b0;
      wb_error_range <= 1'b0;
      wb_error_part  <= 1'b0;
    end else begin
      wb_error_free  <= check_valid & ~check_live;
      wb_error_range <= check_valid & check_live & ~check_in_range;
      wb_error_part  <= check_valid & check_live & ~check_part_ok;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_same
    assign same_granule[entry] = entry_valid[entry] & ~fresh[entry]
                               & entry_bank[entry] == check_bank
                               & entry_row[entry] == check_row;
  end

  // ==========================================================================
  // Request for the next bank cycle
  // ==========================================================================

  // Each bank's request is a register chosen a cycle ahead, so the cycle into
  // the macros holds only the choice against the collectors' read. An entry
  // granted at the coming edge must not be chosen again, but the grant comes
  // late. Every choice is therefore made both with the present requests still
  // waiting and with them gone, and the grants select one at the registers.
  logic [3:0][ENTRIES-1:0] bank_entry;
  logic [ENTRIES-1:0]      granted;
  logic [ENTRIES-1:0]      read_offered;
  logic                    read_granted;
  logic [ENTRIES-1:0]      blocked;
  logic [ENTRIES-1:0]      write_ready;
  logic [ENTRIES-1:0]      read_ready;
  logic [ENTRIES-1:0]      urgent;
  logic [ENTRIES-1:0]      oldest;
  logic [ENTRIES-1:0]      held;
  logic [ENTRIES-1:0]      read_stays;
  logic [ENTRIES-1:0]      read_goes;

  always_comb begin
    granted      = '0;
    read_offered = '0;
    read_granted = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      granted      = granted | (bank_entry[bank] & {ENTRIES{bank_grant[bank]}});
      read_offered = read_offered | (bank_entry[bank] & {ENTRIES{~bank_write[bank]}});
      read_granted = read_granted | (bank_grant[bank] & ~bank_write[bank]);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_ready
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      assign write_slices[entry][slice] = |entry_mask[entry][2*slice+1:2*slice];
      assign read_slices[entry][slice]  = ^entry_mask[entry][2*slice+1:2*slice];
    end

    // An entry whose merge completes at the coming edge can write in the
    // next cycle, so reading does not hold back its write
    assign blocked[entry]     = |(same[entry] & older[entry] & entry_valid);
    assign write_ready[entry] = held[entry] & ~rmw[entry] & ~blocked[entry];
    assign read_ready[entry]  = held[entry] & rmw[entry] & ~blocked[entry];
    assign urgent[entry]      = (full & oldest[entry]) | entry_wanted[entry] | lost[entry][4];
    assign oldest[entry]      = held[entry] & ~|(held & older[entry]);
    assign held[entry]        = entry_valid[entry] & ~fresh[entry];
  end

  // One partial-write read a cycle, an urgent one first, then the oldest
  function automatic logic [ENTRIES-1:0] pick_read(input logic [ENTRIES-1:0]              ready,
                                                   input logic [ENTRIES-1:0]              first,
                                                   input logic [ENTRIES-1:0][ENTRIES-1:0] order);
    logic [ENTRIES-1:0] pool;
    pool = |(ready & first) ? ready & first : ready;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pick_read[entry] = pool[entry] & ~|(pool & order[entry]);
    end
  endfunction

  assign read_stays = pick_read(read_ready, urgent, older);
  assign read_goes  = pick_read(read_ready & ~read_offered, urgent, older);

  // The oldest write, or the read when it is older than every write
  function automatic logic [ENTRIES-1:0] choose(input logic [ENTRIES-1:0]              write_candidate,
                                                input logic [ENTRIES-1:0]              read_candidate,
                                                input logic [ENTRIES-1:0][ENTRIES-1:0] order);
    logic [ENTRIES-1:0] write_winner;
    logic               read_first;
    read_first = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_winner[entry] = write_candidate[entry] & ~|(write_candidate & order[entry]);
      read_first          = read_first | (read_candidate[entry] & ~|(write_candidate & order[entry]));
    end
    choose = read_first ? read_candidate : write_winner;
  endfunction

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [ENTRIES-1:0] in_bank;
    logic [ENTRIES-1:0] write_stays;
    logic [ENTRIES-1:0] write_goes;
    logic [3:0]         first;
    logic [ENTRIES-1:0] winner;
    logic [7:0]         row;
    logic [3:0]         slices;

    logic [3:0][ENTRIES-1:0] choice;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      assign in_bank[entry] = entry_bank[entry][bank];
    end

    assign write_stays = write_ready & in_bank;
    assign write_goes  = write_stays & ~bank_entry[bank];

    // Choices by bit 1 the bank's grant and bit 0 the read's grant
    assign choice[0] = choose(write_stays, read_stays & in_bank, older);
    assign choice[1] = choose(write_stays, read_goes & in_bank, older);
    assign choice[2] = choose(write_goes, read_stays & in_bank, older);
    assign choice[3] = choose(write_goes, read_goes & in_bank, older);

    assign first[0] = |((write_stays | read_stays & in_bank) & urgent);
    assign first[1] = |((write_stays | read_goes & in_bank) & urgent);
    assign first[2] = |((write_goes | read_stays & in_bank) & urgent);
    assign first[3] = |((write_goes | read_goes & in_bank) & urgent);

    assign winner = choice[{bank_grant[bank], read_granted}];

    always_comb begin
      row    = 8'd0;
      slices = 4'd0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        row    = row    | (winner[entry] ? entry_row[entry] : 8'd0);
        slices = slices | (winner[entry] ? (rmw[entry] ? read_slices[entry] : write_slices[entry]) : 4'd0);
      end
    end

    // Request registers
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        bank_request[bank] <= 1'b0;
        bank_first[bank]   <= 1'b0;
        bank_write[bank]   <= 1'b0;
        bank_entry[bank]   <= '0;
      end else begin
        bank_request[bank] <= |winner;
        bank_first[bank]   <= first[{bank_grant[bank], read_granted}];
        bank_write[bank]   <= ~|(winner & rmw);
        bank_entry[bank]   <= winner;
      end
    end

    always_ff @(posedge clk) begin
      bank_row[bank]    <= row;
      bank_slices[bank] <= slices;
    end

    // Each slice keeps its own copy of the entry select, so that no select
    // flop drives write data in more than one stripe. keep stops synthesis
    // from merging the copies back into one.
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      (* keep *)
      always_ff @(posedge clk) begin
        if (!core_reset_n) begin
          write_entry[slice][bank] <= '0;
        end else begin
          write_entry[slice][bank] <= winner;
        end
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        entry_valid[entry] <= 1'b0;
        fresh[entry]       <= 1'b0;
        reading[entry]     <= 1'b0;
      end else begin
        if (alloc[entry]) begin
          entry_valid[entry] <= 1'b1;
        end else if (fresh[entry]) begin
          entry_valid[entry] <= ~check_drop;
        end else if (granted[entry] & ~rmw[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
        fresh[entry]   <= alloc[entry];
        reading[entry] <= granted[entry] & rmw[entry];
      end
    end

    logic       name_clk;
    logic [3:0] slot_q;
    logic [6:0] reg_q;
    logic [1:0] part_q;
    logic [7:0] mask_q;

    grf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (alloc[entry] | ~core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (name_clk)
    );

    always_ff @(posedge name_clk) begin
      slot_q <= wb_slot;
      reg_q  <= wb_reg;
      part_q <= wb_part;
      mask_q <= wb_mask;
    end

    assign entry_slot[entry] = slot_q;
    assign entry_reg[entry]  = reg_q;
    assign entry_part[entry] = part_q;
    assign entry_mask[entry] = mask_q;

    always_ff @(posedge clk) begin
      if (fresh[entry]) begin
        entry_bank[entry] <= check_bank;
        entry_row[entry]  <= check_row;
        rmw[entry]        <= check_rmw;
      end else if (granted[entry]) begin
        rmw[entry]        <= 1'b0;
      end

      if (alloc[entry] | granted[entry]) begin
        lost[entry] <= 5'd0;
      end else if ((write_ready[entry] | read_ready[entry]) & ~lost[entry][4]) begin
        lost[entry] <= lost[entry] + 5'd1;
      end
    end

    // Lane registers of the entry in the slices
    assign lane_enable[entry] = {8{alloc[entry]}} | ({8{reading[entry]}} & ~entry_mask[entry]) | {8{~core_reset_n}};
    assign lane_merge[entry]  = reading[entry];
  end

  // ==========================================================================
  // Order of each pair of entries
  // ==========================================================================

  // One bit says which entry of the pair was accepted first and one whether
  // both hold the same granule, recomputed when either entry is checked.
  for (genvar first = 0; first < ENTRIES; first++) begin : g_first
    for (genvar second = 0; second < ENTRIES; second++) begin : g_second
      if (first < second) begin : g_pair
        logic first_older;
        logic same_pair;

        always_ff @(posedge clk) begin
          if (alloc[second]) begin
            first_older <= 1'b1;
          end else if (alloc[first]) begin
            first_older <= 1'b0;
          end

          if (fresh[first]) begin
            same_pair <= same_granule[second];
          end else if (fresh[second]) begin
            same_pair <= same_granule[first];
          end
        end

        assign older[second][first] = first_older;
        assign older[first][second] = ~first_older;
        assign same[second][first]  = same_pair;
        assign same[first][second]  = same_pair;
      end else if (first == second) begin : g_self
        assign older[first][second] = 1'b0;
        assign same[first][second]  = 1'b0;
      end
    end
  end

  always_comb begin
    merge_bank = 4'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      merge_bank = merge_bank | (reading[entry] ? entry_bank[entry] : 4'd0);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (core_reset_n) begin
      assert (!(accept & ~|free));
      assert ((reading & (reading - 1'b1)) == '0);
      assert ((read_offered & (read_offered - 1'b1)) == '0);
      for (int bank = 0; bank < 4; bank++) begin
        assert ((bank_entry[bank] & ~held) == '0);
        assert (bank_request[bank] == |bank_entry[bank]);
      end
    end
  end

  // ==========================================================================
  // Busy slots
  // ==========================================================================

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      wb_busy[slot] = accept & wb_slot == 4'(slot);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        wb_busy[slot] = wb_busy[slot] | (entry_valid[entry] & entry_slot[entry] == 4'(slot));
      end
    end
  end

endmodule
