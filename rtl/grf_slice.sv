// ----------------------------------------------------------------------------
// grf_slice.sv  Data path of one 64-bit slice
// ----------------------------------------------------------------------------

module grf_slice #(
  parameter int NUM_COLLECTORS = 4,
  parameter int WB_ENTRIES     = 6
) (
  input  logic                                clk,
  input  logic                                scan_en,

  // Macro of this slice in each bank
  input  logic [3:0][63:0]                    bank_read_data,
  output logic [3:0][63:0]                    bank_write_data,

  // Collector storage
  input  logic [NUM_COLLECTORS-1:0][2:0]      capture_enable,
  input  logic [NUM_COLLECTORS-1:0][2:0][3:0] capture_bank,

  // Output registers
  input  logic [NUM_COLLECTORS-1:0][2:0]      source_select,
  input  logic                                output_enable,
  output logic [2:0][63:0]                    operand,

  // Write buffer entries, two lanes each
  input  logic [63:0]                         wb_data,
  input  logic [WB_ENTRIES-1:0][1:0]          lane_enable,
  input  logic [WB_ENTRIES-1:0]               lane_merge,
  input  logic [3:0]                          merge_bank,
  input  logic [3:0][WB_ENTRIES-1:0]          write_entry
);

  function automatic logic [63:0] select_bank(input logic [3:0] select, input logic [3:0][63:0] data);
    select_bank = 64'd0;
    for (int bank = 0; bank < 4; bank++) begin
      select_bank = select_bank | ({64{select[bank]}} & data[bank]);
    end
  endfunction

  function automatic logic [63:0] select_collector(input logic [NUM_COLLECTORS-1:0]       select,
                                                   input logic [NUM_COLLECTORS-1:0][63:0] data);
    select_collector = 64'd0;
    for (int collector = 0; collector < NUM_COLLECTORS; collector++) begin
      select_collector = select_collector | ({64{select[collector]}} & data[collector]);
    end
  endfunction

  function automatic logic [63:0] select_entry(input logic [WB_ENTRIES-1:0]       select,
                                               input logic [WB_ENTRIES-1:0][63:0] data);
    select_entry = 64'd0;
    for (int entry = 0; entry < WB_ENTRIES; entry++) begin
      select_entry = select_entry | ({64{select[entry]}} & data[entry]);
    end
  endfunction

  // ==========================================================================
  // Collector storage
  // ==========================================================================

  logic [2:0][NUM_COLLECTORS-1:0][63:0] stored;
  logic [2:0][NUM_COLLECTORS-1:0]       select;

  for (genvar collector = 0; collector < NUM_COLLECTORS; collector++) begin : g_collector
    for (genvar source = 0; source < 3; source++) begin : g_source
      logic        capture_clk;
      logic [63:0] capture_data;
      logic [63:0] capture_q;

      grf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (capture_enable[collector][source]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      assign capture_data = select_bank(capture_bank[collector][source], bank_read_data);

      always_ff @(posedge capture_clk) begin
        capture_q <= capture_data;
      end

      assign stored[source][collector] = capture_q;
      assign select[source][collector] = source_select[collector][source];
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  for (genvar source = 0; source < 3; source++) begin : g_output
    logic        output_clk;
    logic [63:0] output_data;
    logic [63:0] output_q;

    grf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (output_enable),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    // A source that is not read has no select, so it leaves as zero
    assign output_data = select_collector(select[source], stored[source]);

    always_ff @(posedge output_clk) begin
      output_q <= output_data;
    end

    assign operand[source] = output_q;
  end

  // ==========================================================================
  // Write buffer entries and partial-write merge
  // ==========================================================================

  logic [63:0]                  merge_data;
  logic [WB_ENTRIES-1:0][63:0]  entry_data;

  assign merge_data = select_bank(merge_bank, bank_read_data);

  for (genvar entry = 0; entry < WB_ENTRIES; entry++) begin : g_entry
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic        lane_clk;
      logic [31:0] lane_q;

      grf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (lane_enable[entry][lane]),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_q <= lane_merge[entry] ? merge_data[32*lane +: 32] : wb_data[32*lane +: 32];
      end

      assign entry_data[entry][32*lane +: 32] = lane_q;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    assign bank_write_data[bank] = select_entry(write_entry[bank], entry_data);
  end

endmodule
