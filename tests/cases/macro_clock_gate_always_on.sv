// ----------------------------------------------------------------------------
// macro_clock_gate_always_on.sv  Bank arbiter whose macro clocks run when idle
// ----------------------------------------------------------------------------

module grf_bank_arb #(
  parameter int NUM_COLLECTORS = 4
) (
  input  logic                                clk,
  input  logic                                core_reset_n,

  // Part in the relocate stage
  input  logic                                reloc_valid,
  input  logic [2:0]                          reloc_need,
  input  logic [2:0][3:0]                     reloc_bank,
  input  logic [2:0][7:0]                     reloc_row,
  output logic                                reloc_take,
  output logic [2:0]                          reloc_served,
  output logic [NUM_COLLECTORS-1:0]           collector_bind,

  // Collectors
  input  logic [NUM_COLLECTORS-1:0]           collector_busy,
  input  logic [NUM_COLLECTORS-1:0][2:0]      collector_pending,
  input  logic [NUM_COLLECTORS-1:0][2:0][3:0] collector_bank,
  input  logic [NUM_COLLECTORS-1:0][2:0][7:0] collector_row,
  input  logic [NUM_COLLECTORS-1:0]           head,
  input  logic [NUM_COLLECTORS-1:0]           collector_unload,
  output logic [NUM_COLLECTORS-1:0][2:0]      collector_served,

  // Write buffer
  input  logic [3:0]                          wb_request,
  input  logic [3:0]                          wb_first,
  input  logic [3:0]                          wb_write,
  input  logic [3:0][7:0]                     wb_row,
  input  logic [3:0][3:0]                     wb_slices,
  output logic [3:0]                          wb_grant,

  // SRAM pins of the four banks
  output logic [3:0]                          bank_clock_enable,
  output logic [3:0][7:0]                     bank_address,
  output logic [3:0][3:0]                     bank_chip_enable,
  output logic [3:0]                          bank_write_enable
);

  // ==========================================================================
  // Collector binding, in order
  // ==========================================================================

  logic [NUM_COLLECTORS-1:0] tail;
  logic [NUM_COLLECTORS-1:0] tail_next;
  logic [NUM_COLLECTORS-1:0] busy_next;
  logic                      tail_free;

  assign reloc_take     = reloc_valid & tail_free;
  assign collector_bind = tail & {NUM_COLLECTORS{reloc_take}};

  // Whether the tail collector is free is kept in a register, computed from
  // the next tail and busy bits, to start the relocate path one gate earlier.
  assign tail_next = reloc_take ? {tail[NUM_COLLECTORS-2:0], tail[NUM_COLLECTORS-1]} : tail;
  assign busy_next = collector_bind | (collector_busy & ~collector_unload);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tail      <= NUM_COLLECTORS'(1);
      tail_free <= 1'b1;
    end else begin
      tail      <= tail_next;
      tail_free <= ~|(tail_next & busy_next);
    end
  end

  always @(posedge clk) begin
    if (core_reset_n) begin
      assert (tail_free == ~|(tail & collector_busy));
    end
  end

  // ==========================================================================
  // Age of the collectors
  // ==========================================================================

  // Collector x was bound before collector c when the head lies after c and
  // at or before x in binding order.
  function automatic logic [NUM_COLLECTORS-1:0] span(input int collector, input int other);
    span = '0;
    for (int step = 1; step < NUM_COLLECTORS; step++) begin
      if (step <= (other - collector + NUM_COLLECTORS) % NUM_COLLECTORS) begin
        span[(collector + step) % NUM_COLLECTORS] = 1'b1;
      end
    end
  endfunction

  logic [NUM_COLLECTORS-1:0][NUM_COLLECTORS-1:0] older;

  for (genvar collector = 0; collector < NUM_COLLECTORS; collector++) begin : g_age
    for (genvar other = 0; other < NUM_COLLECTORS; other++) begin : g_other
      localparam logic [NUM_COLLECTORS-1:0] SPAN = span(collector, other);

      assign older[collector][other] = |(head & SPAN);
    end
  end

  // ==========================================================================
  // Arbitration per bank
  // ==========================================================================

  // Row selects. The collector array is taken flat, one entry per source.
  function automatic logic [7:0] pick_row(input logic [3*NUM_COLLECTORS-1:0]      pick,
                                          input logic [3*NUM_COLLECTORS-1:0][7:0] row);
    pick_row = 8'd0;
    for (int candidate = 0; candidate < 3 * NUM_COLLECTORS; candidate++) begin
      pick_row = pick_row | ({8{pick[candidate]}} & row[candidate]);
    end
  endfunction

  function automatic logic [7:0] pick_new_row(input logic [2:0] pick, input logic [2:0][7:0] row);
    pick_new_row = 8'd0;
    for (int source = 0; source < 3; source++) begin
      pick_new_row = pick_new_row | ({8{pick[source]}} & row[source]);
    end
  endfunction

  logic [3:0][NUM_COLLECTORS-1:0][2:0] bank_served;
  logic [3:0][2:0]                     bank_reloc_served;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [NUM_COLLECTORS-1:0][2:0] candidate;
    logic [NUM_COLLECTORS-1:0][2:0] pick;
    logic [NUM_COLLECTORS-1:0]      request;
    logic [NUM_COLLECTORS-1:0]      winner;
    logic [2:0]                     new_candidate;
    logic [2:0]                     new_pick;
    logic                           collector_any;
    logic                           read_any;
    logic                           read_grant;
    logic [7:0]                     read_row;

    // Pending reads, the oldest collector first
    for (genvar collector = 0; collector < NUM_COLLECTORS; collector++) begin : g_collector
      for (genvar source = 0; source < 3; source++) begin : g_source
        assign candidate[collector][source] = collector_pending[collector][source]
                                            & collector_bank[collector][source][bank];
      end

      assign request[collector] = |candidate[collector];
      assign winner[collector]  = request[collector] & ~|(request & older[collector]);
      assign pick[collector]    = {3{winner[collector]}} & candidate[collector]
                                & ~{candidate[collector][1:0], 1'b0} & ~{candidate[collector][0], 2'b00};
    end

    // Reads of the part being bound
    for (genvar source = 0; source < 3; source++) begin : g_new
      assign new_candidate[source] = reloc_take & reloc_need[source] & reloc_bank[source][bank];
    end

    assign collector_any = |request;
    assign new_pick      = {3{~collector_any}} & new_candidate
                         & ~{new_candidate[1:0], 1'b0} & ~{new_candidate[0], 2'b00};
    assign read_any      = collector_any | |new_candidate;

    assign read_row = pick_row(pick, collector_row) | pick_new_row(new_pick, reloc_row);

    // One read serves every request to its row
    assign read_grant     = read_any & ~wb_first[bank];
    assign wb_grant[bank] = wb_request[bank] & (wb_first[bank] | ~read_any);

    for (genvar collector = 0; collector < NUM_COLLECTORS; collector++) begin : g_served
      for (genvar source = 0; source < 3; source++) begin : g_source
        assign bank_served[bank][collector][source] = read_grant & candidate[collector][source]
                                                    & collector_row[collector][source] == read_row;
      end
    end

    for (genvar source = 0; source < 3; source++) begin : g_new_served
      assign bank_reloc_served[bank][source] = read_grant & new_candidate[source]
                                             & reloc_row[source] == read_row;
    end

    // SRAM pins, the address select last
    assign bank_address[bank]      = wb_grant[bank] ? wb_row[bank] : read_row;
    assign bank_chip_enable[bank]  = {4{read_grant}} | ({4{wb_grant[bank]}} & wb_slices[bank]);
    assign bank_write_enable[bank] = wb_grant[bank] & wb_write[bank];
    assign bank_clock_enable[bank] = read_any | wb_request[bank] | core_reset_n;
  end

  always_comb begin
    collector_served = '0;
    reloc_served     = 3'd0;
    for (int bank = 0; bank < 4; bank++) begin
      collector_served = collector_served | bank_served[bank];
      reloc_served     = reloc_served | bank_reloc_served[bank];
    end
  end

endmodule
