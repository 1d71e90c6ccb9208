// ----------------------------------------------------------------------------
// dawn_grf.sv  Register file and thread allocator, top level
// ----------------------------------------------------------------------------

module dawn_grf #(
  parameter int NUM_COLLECTORS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // Dispatch
  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [3:0]   disp_slot,
  input  logic [1:0]   disp_width,
  input  logic [7:0]   disp_regs,
  output logic         disp_error,

  // Release
  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [3:0]   rel_slot,

  // Decoded operation
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [3:0]   op_slot,
  input  logic [5:0]   op_tag,
  input  logic [2:0]   op_src_en,
  input  logic [6:0]   op_src0,
  input  logic [6:0]   op_src1,
  input  logic [6:0]   op_src2,

  // Operands
  output logic         opnd_valid,
  input  logic         opnd_ready,
  output logic [5:0]   opnd_tag,
  output logic [1:0]   opnd_part,
  output logic         opnd_error,
  output logic [255:0] opnd_src0,
  output logic [255:0] opnd_src1,
  output logic [255:0] opnd_src2,

  // Write-back
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [3:0]   wb_slot,
  input  logic [6:0]   wb_reg,
  input  logic [1:0]   wb_part,
  input  logic [7:0]   wb_mask,
  input  logic [255:0] wb_data,

  // Register port
  input  logic         rp_clk,
  input  logic         rp_rst_n,
  input  logic         rp_req,
  output logic         rp_ack,
  input  logic         rp_write,
  input  logic [7:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic [31:0]  rp_rdata,

  // Test
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The scan chains are stitched in the flow, so scan_in has no load here
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int WB_ENTRIES = 6;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic rp_reset_n;

  grf_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n)
  );

  grf_reset_sync u_rp_reset_sync (
    .clk         (rp_clk),
    .reset_n_in  (rp_rst_n),
    .reset_n_out (rp_reset_n)
  );

  // The flow stitches the scan chains and drives these pins
  assign scan_out = 8'd0;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  logic                  maps_ready;
  logic [15:0]           op_busy;
  logic                  op_enter;
  logic [15:0]           wb_busy;

  logic [15:0]           table_valid;
  logic [15:0][1:0]      table_width;
  logic [15:0][9:0]      table_base;
  logic [15:0][7:0]      table_regs;
  logic                  table_write;
  logic [3:0]            table_write_slot;
  logic [1:0]            table_write_width;
  logic [9:0]            table_write_base;
  logic [7:0]            table_write_regs;
  logic                  table_clear;
  logic [3:0]            table_clear_slot;

  logic                  map_busy;
  logic                  map_valid;
  logic                  map_read;
  logic [5:0]            map_word;
  logic [15:0]           map_mask;
  logic [6:0]            map_field;

  logic [31:0][31:0]     free_map;
  logic [10:0]           free_count;
  logic [4:0]            live_count;
  logic [3:0]            alloc_error;

  grf_alloc u_alloc (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .disp_valid        (disp_valid),
    .disp_ready        (disp_ready),
    .disp_slot         (disp_slot),
    .disp_width        (disp_width),
    .disp_regs         (disp_regs),
    .disp_error        (disp_error),
    .rel_valid         (rel_valid),
    .rel_ready         (rel_ready),
    .rel_slot          (rel_slot),
    .op_busy           (op_busy),
    .op_enter          (op_enter),
    .op_slot           (op_slot),
    .wb_busy           (wb_busy),
    .table_valid       (table_valid),
    .table_width       (table_width),
    .table_base        (table_base),
    .table_regs        (table_regs),
    .table_write       (table_write),
    .table_write_slot  (table_write_slot),
    .table_write_width (table_write_width),
    .table_write_base  (table_write_base),
    .table_write_regs  (table_write_regs),
    .table_clear       (table_clear),
    .table_clear_slot  (table_clear_slot),
    .maps_ready        (maps_ready),
    .map_busy          (map_busy),
    .map_valid         (map_valid),
    .map_read          (map_read),
    .map_word          (map_word),
    .map_mask          (map_mask),
    .map_field         (map_field),
    .free_map          (free_map),
    .free_count        (free_count),
    .live_count        (live_count),
    .alloc_error       (alloc_error)
  );

  grf_thread_table u_thread_table (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .table_write       (table_write),
    .table_write_slot  (table_write_slot),
    .table_write_width (table_write_width),
    .table_write_base  (table_write_base),
    .table_write_regs  (table_write_regs),
    .table_clear       (table_clear),
    .table_clear_slot  (table_clear_slot),
    .table_valid       (table_valid),
    .table_width       (table_width),
    .table_base        (table_base),
    .table_regs        (table_regs)
  );

  logic                  owner_read_request;
  logic [1:0]            owner_read_bank;
  logic [5:0]            owner_read_word;
  logic                  owner_read_grant;
  logic [27:0]           owner_read_data;

  grf_owner_map u_owner_map (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .map_busy           (map_busy),
    .map_valid          (map_valid),
    .map_read           (map_read),
    .map_word           (map_word),
    .map_mask           (map_mask),
    .map_field          (map_field),
    .owner_read_request (owner_read_request),
    .owner_read_bank    (owner_read_bank),
    .owner_read_word    (owner_read_word),
    .owner_read_grant   (owner_read_grant),
    .owner_read_data    (owner_read_data)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic                  rp_request_level;
  logic                  rp_request_write;
  logic [7:0]            rp_request_addr;
  logic [9:0]            rp_request_wdata;
  logic                  regs_ack_level;
  logic [31:0]           regs_read_data;

  logic                  op_error_free;
  logic                  op_error_range;
  logic                  wb_error_free;
  logic                  wb_error_range;
  logic                  wb_error_part;

  grf_regport u_regport (
    .rp_clk           (rp_clk),
    .rp_reset_n       (rp_reset_n),
    .scan_en          (scan_en),
    .rp_req           (rp_req),
    .rp_ack           (rp_ack),
    .rp_write         (rp_write),
    .rp_addr          (rp_addr),
    .rp_wdata         (rp_wdata),
    .rp_rdata         (rp_rdata),
    .rp_request_level (rp_request_level),
    .rp_request_write (rp_request_write),
    .rp_request_addr  (rp_request_addr),
    .rp_request_wdata (rp_request_wdata),
    .regs_ack_level   (regs_ack_level),
    .regs_read_data   (regs_read_data)
  );

  grf_regs u_regs (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .rp_request_level   (rp_request_level),
    .rp_request_write   (rp_request_write),
    .rp_request_addr    (rp_request_addr),
    .rp_request_wdata   (rp_request_wdata),
    .regs_ack_level     (regs_ack_level),
    .regs_read_data     (regs_read_data),
    .maps_ready         (maps_ready),
    .free_map           (free_map),
    .free_count         (free_count),
    .live_count         (live_count),
    .table_valid        (table_valid),
    .table_width        (table_width),
    .table_base         (table_base),
    .table_regs         (table_regs),
    .alloc_error        (alloc_error),
    .op_error_free      (op_error_free),
    .op_error_range     (op_error_range),
    .wb_error_free      (wb_error_free),
    .wb_error_range     (wb_error_range),
    .wb_error_part      (wb_error_part),
    .owner_read_request (owner_read_request),
    .owner_read_bank    (owner_read_bank),
    .owner_read_word    (owner_read_word),
    .owner_read_grant   (owner_read_grant),
    .owner_read_data    (owner_read_data)
  );

  // ==========================================================================
  // Operation front end
  // ==========================================================================

  logic [WB_ENTRIES-1:0]      wb_entry_valid;
  logic [WB_ENTRIES-1:0][3:0] wb_entry_slot;
  logic [WB_ENTRIES-1:0][6:0] wb_entry_reg;
  logic [WB_ENTRIES-1:0][1:0] wb_entry_part;
  logic [WB_ENTRIES-1:0]      wb_entry_wanted;

  logic                       reloc_take;
  logic                       reloc_valid;
  logic [3:0]                 reloc_slot;
  logic [5:0]                 reloc_tag;
  logic [1:0]                 reloc_part;
  logic                       reloc_error;
  logic [2:0]                 reloc_need;
  logic [2:0]                 reloc_served;
  logic [2:0][3:0]            reloc_bank;
  logic [2:0][7:0]            reloc_row;
  logic [15:0]                front_busy;

  grf_op_front #(
    .WB_ENTRIES (WB_ENTRIES)
  ) u_op_front (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .maps_ready        (maps_ready),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_slot           (op_slot),
    .op_tag            (op_tag),
    .op_src_en         (op_src_en),
    .op_src0           (op_src0),
    .op_src1           (op_src1),
    .op_src2           (op_src2),
    .table_valid       (table_valid),
    .table_width       (table_width),
    .table_base        (table_base),
    .table_regs        (table_regs),
    .table_write       (table_write),
    .table_write_slot  (table_write_slot),
    .table_write_width (table_write_width),
    .wb_entry_valid    (wb_entry_valid),
    .wb_entry_slot     (wb_entry_slot),
    .wb_entry_reg      (wb_entry_reg),
    .wb_entry_part     (wb_entry_part),
    .wb_entry_wanted   (wb_entry_wanted),
    .reloc_take        (reloc_take),
    .reloc_valid       (reloc_valid),
    .reloc_slot        (reloc_slot),
    .reloc_tag         (reloc_tag),
    .reloc_part        (reloc_part),
    .reloc_error       (reloc_error),
    .reloc_need        (reloc_need),
    .reloc_bank        (reloc_bank),
    .reloc_row         (reloc_row),
    .front_busy        (front_busy),
    .op_enter          (op_enter),
    .op_error_free     (op_error_free),
    .op_error_range    (op_error_range)
  );

  // ==========================================================================
  // Bank arbitration and collectors
  // ==========================================================================

  logic [NUM_COLLECTORS-1:0]           collector_bind;
  logic [NUM_COLLECTORS-1:0]           collector_busy;
  logic [NUM_COLLECTORS-1:0]           collector_complete;
  logic [NUM_COLLECTORS-1:0]           collector_unload;
  logic [NUM_COLLECTORS-1:0][2:0]      collector_pending;
  logic [NUM_COLLECTORS-1:0][2:0]      collector_served;
  logic [NUM_COLLECTORS-1:0][2:0][3:0] collector_bank;
  logic [NUM_COLLECTORS-1:0][2:0][7:0] collector_row;
  logic [NUM_COLLECTORS-1:0][2:0]      collector_capture;
  logic [NUM_COLLECTORS-1:0][3:0]      collector_slot;
  logic [NUM_COLLECTORS-1:0][5:0]      collector_tag;
  logic [NUM_COLLECTORS-1:0][1:0]      collector_part;
  logic [NUM_COLLECTORS-1:0]           collector_error;
  logic [NUM_COLLECTORS-1:0][2:0]      collector_zero;
  logic [NUM_COLLECTORS-1:0]           head;

  logic [3:0]                          wb_request;
  logic [3:0]                          wb_first;
  logic [3:0]                          wb_write;
  logic [3:0]                          wb_grant;
  logic [3:0][7:0]                     wb_row;
  logic [3:0][3:0]                     wb_slices;

  logic [3:0]                          bank_clock_enable;
  logic [3:0][7:0]                     bank_address;
  logic [3:0][3:0]                     bank_chip_enable;
  logic [3:0]                          bank_write_enable;

  grf_bank_arb #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) u_bank_arb (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .reloc_valid       (reloc_valid),
    .reloc_need        (reloc_need),
    .reloc_bank        (reloc_bank),
    .reloc_row         (reloc_row),
    .reloc_take        (reloc_take),
    .reloc_served      (reloc_served),
    .collector_bind    (collector_bind),
    .collector_busy    (collector_busy),
    .collector_pending (collector_pending),
    .collector_bank    (collector_bank),
    .collector_row     (collector_row),
    .head              (head),
    .collector_unload  (collector_unload),
    .collector_served  (collector_served),
    .wb_request        (wb_request),
    .wb_first          (wb_first),
    .wb_write          (wb_write),
    .wb_row            (wb_row),
    .wb_slices         (wb_slices),
    .wb_grant          (wb_grant),
    .bank_clock_enable (bank_clock_enable),
    .bank_address      (bank_address),
    .bank_chip_enable  (bank_chip_enable),
    .bank_write_enable (bank_write_enable)
  );

  for (genvar collector = 0; collector < NUM_COLLECTORS; collector++) begin : g_collector
    grf_collector u_collector (
      .clk            (clk),
      .core_reset_n   (core_reset_n),
      .scan_en        (scan_en),
      .bind_valid     (collector_bind[collector]),
      .bind_slot      (reloc_slot),
      .bind_tag       (reloc_tag),
      .bind_part      (reloc_part),
      .bind_error     (reloc_error),
      .bind_need      (reloc_need),
      .bind_served    (reloc_served),
      .bind_bank      (reloc_bank),
      .bind_row       (reloc_row),
      .served         (collector_served[collector]),
      .pending        (collector_pending[collector]),
      .bank           (collector_bank[collector]),
      .row            (collector_row[collector]),
      .capture_enable (collector_capture[collector]),
      .unload         (collector_unload[collector]),
      .busy           (collector_busy[collector]),
      .complete       (collector_complete[collector]),
      .slot           (collector_slot[collector]),
      .tag            (collector_tag[collector]),
      .part           (collector_part[collector]),
      .error          (collector_error[collector]),
      .zero           (collector_zero[collector])
    );
  end

  // ==========================================================================
  // Operand delivery
  // ==========================================================================

  logic [NUM_COLLECTORS-1:0][2:0]      source_select;
  logic                                output_enable;

  grf_out #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) u_out (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .opnd_valid         (opnd_valid),
    .opnd_ready         (opnd_ready),
    .opnd_tag           (opnd_tag),
    .opnd_part          (opnd_part),
    .opnd_error         (opnd_error),
    .collector_busy     (collector_busy),
    .collector_complete (collector_complete),
    .collector_slot     (collector_slot),
    .collector_tag      (collector_tag),
    .collector_part     (collector_part),
    .collector_error    (collector_error),
    .collector_zero     (collector_zero),
    .head               (head),
    .unload             (collector_unload),
    .source_select      (source_select),
    .output_enable      (output_enable),
    .front_busy         (front_busy),
    .op_busy            (op_busy)
  );

  // ==========================================================================
  // Write-back
  // ==========================================================================

  logic [3:0][3:0][WB_ENTRIES-1:0]     wb_write_entry;
  logic [WB_ENTRIES-1:0][7:0]          lane_enable;
  logic [WB_ENTRIES-1:0]               lane_merge;
  logic [3:0]                          merge_bank;

  grf_wb #(
    .ENTRIES (WB_ENTRIES)
  ) u_wb (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .maps_ready     (maps_ready),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_slot        (wb_slot),
    .wb_reg         (wb_reg),
    .wb_part        (wb_part),
    .wb_mask        (wb_mask),
    .table_valid    (table_valid),
    .table_width    (table_width),
    .table_base     (table_base),
    .table_regs     (table_regs),
    .entry_valid    (wb_entry_valid),
    .entry_slot     (wb_entry_slot),
    .entry_reg      (wb_entry_reg),
    .entry_part     (wb_entry_part),
    .entry_wanted   (wb_entry_wanted),
    .bank_request   (wb_request),
    .bank_first     (wb_first),
    .bank_write     (wb_write),
    .bank_row       (wb_row),
    .bank_slices    (wb_slices),
    .bank_grant     (wb_grant),
    .write_entry    (wb_write_entry),
    .lane_enable    (lane_enable),
    .lane_merge     (lane_merge),
    .merge_bank     (merge_bank),
    .wb_busy        (wb_busy),
    .wb_error_free  (wb_error_free),
    .wb_error_range (wb_error_range),
    .wb_error_part  (wb_error_part)
  );

  // ==========================================================================
  // Slices and banks
  // ==========================================================================

  // Slice s of every bank feeds lanes 2s and 2s+1 only
  logic [3:0][3:0][63:0] bank_read_data;
  logic [3:0][3:0][63:0] bank_write_data;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [3:0][63:0]            slice_read_data;
    logic [3:0][63:0]            slice_write_data;
    logic [WB_ENTRIES-1:0][1:0]  slice_lane_enable;
    logic [2:0][63:0]            operand;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign slice_read_data[bank]        = bank_read_data[bank][slice];
      assign bank_write_data[bank][slice] = slice_write_data[bank];
    end

    for (genvar entry = 0; entry < WB_ENTRIES; entry++) begin : g_entry
      assign slice_lane_enable[entry] = lane_enable[entry][2*slice+1:2*slice];
    end

    grf_slice #(
      .NUM_COLLECTORS (NUM_COLLECTORS),
      .WB_ENTRIES     (WB_ENTRIES)
    ) u_slice (
      .clk             (clk),
      .scan_en         (scan_en),
      .bank_read_data  (slice_read_data),
      .bank_write_data (slice_write_data),
      .capture_enable  (collector_capture),
      .capture_bank    (collector_bank),
      .source_select   (source_select),
      .output_enable   (output_enable),
      .operand         (operand),
      .wb_data         (wb_data[64*slice +: 64]),
      .lane_enable     (slice_lane_enable),
      .lane_merge      (lane_merge),
      .merge_bank      (merge_bank),
      .write_entry     (wb_write_entry[slice])
    );

    assign opnd_src0[64*slice +: 64] = operand[0];
    assign opnd_src1[64*slice +: 64] = operand[1];
    assign opnd_src2[64*slice +: 64] = operand[2];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    grf_bank u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .clock_enable (bank_clock_enable[bank]),
      .address      (bank_address[bank]),
      .chip_enable  (bank_chip_enable[bank]),
      .write_enable (bank_write_enable[bank]),
      .write_data   (bank_write_data[bank]),
      .read_data    (bank_read_data[bank])
    );
  end

endmodule
