// ----------------------------------------------------------------------------
// grf_regs.sv  Register map, clk side of the register port
// ----------------------------------------------------------------------------

module grf_regs (
  input  logic                  clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  // Register-port crossing
  input  logic                  rp_request_level,
  input  logic                  rp_request_write,
  input  logic [7:0]            rp_request_addr,
  input  logic [9:0]            rp_request_wdata,
  output logic                  regs_ack_level,
  output logic [31:0]           regs_read_data,

  // Allocation state
  input  logic                  maps_ready,
  input  logic [31:0][31:0]     free_map,
  input  logic [10:0]           free_count,
  input  logic [4:0]            live_count,
  input  logic [15:0]           table_valid,
  input  logic [15:0][1:0]      table_width,
  input  logic [15:0][9:0]      table_base,
  input  logic [15:0][7:0]      table_regs,

  // Error events
  input  logic [3:0]            alloc_error,
  input  logic                  op_error_free,
  input  logic                  op_error_range,
  input  logic                  wb_error_free,
  input  logic                  wb_error_range,
  input  logic                  wb_error_part,

  // Owner-map reads
  output logic                  owner_read_request,
  output logic [1:0]            owner_read_bank,
  output logic [5:0]            owner_read_word,
  input  logic                  owner_read_grant,
  input  logic [27:0]           owner_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4752_4601;

  // ==========================================================================
  // Request crossing
  // ==========================================================================

  logic        request_sync;
  logic        access_start;
  logic        access_clk;
  logic        access_active;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [9:0]  access_wdata;

  grf_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (rp_request_level),
    .data_out (request_sync)
  );

  assign access_start = request_sync & ~access_active & ~regs_ack_level & maps_ready;

  // The held request is stable while the request level is high, so it is
  // copied once, at the start of the access. The gate stays shut in reset,
  // because the fields may change then and nothing reads the copy before
  // the next access starts.
  grf_clock_gate u_access_clock_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= rp_request_write;
    access_addr  <= rp_request_addr;
    access_wdata <= rp_request_wdata;
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  logic owner_access;
  logic owner_reading;
  logic access_pending;
  logic access_complete;

  assign owner_access       = ~access_write & (access_addr == 8'h04);
  // No term of core_reset_n here: it falls asynchronously, and the
  // acknowledge and the hold register's gate must see one completion. The
  // synchronous reset of access_active ends an access at the first edge.
  assign access_pending     = request_sync & access_active & ~regs_ack_level;
  assign access_complete    = access_pending & (~owner_access | owner_reading);
  assign owner_read_request = access_pending & owner_access & ~owner_reading;

  // A falling request abandons the access, so only a request that stayed
  // high from its start is acknowledged.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      access_active <= 1'b0;
      owner_reading <= 1'b0;
    end else if (!request_sync) begin
      access_active <= 1'b0;
      owner_reading <= 1'b0;
    end else begin
      access_active <= access_active | access_start;
      owner_reading <= owner_read_grant;
    end
  end

  // The acknowledge is kept through a core reset and falls only with the
  // request. The rp_clk side then still sees an acknowledge that the core
  // gave just before the reset, and takes the held read data with it.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      regs_ack_level <= 1'b0;
    end else if (access_complete) begin
      regs_ack_level <= 1'b1;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic       write_error;
  logic       write_owner_select;
  logic [8:0] error_bits;
  logic [8:0] error_events;

  assign write_error        = access_complete & access_write & (access_addr == 8'h02);
  assign write_owner_select = access_complete & access_write & (access_addr == 8'h03);
  assign error_events       = {wb_error_part, wb_error_range, wb_error_free, op_error_range, op_error_free, alloc_error};

  // An event in the cycle of a clearing write wins
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      error_bits <= '0;
    end else if (write_error) begin
      error_bits <= (error_bits & ~access_wdata[8:0]) | error_events;
    end else begin
      error_bits <= error_bits | error_events;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      owner_read_bank <= '0;
      owner_read_word <= '0;
    end else if (write_owner_select) begin
      owner_read_bank <= access_wdata[9:8];
      owner_read_word <= access_wdata[5:0];
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [3:0]  thread_slot;
  logic [9:0]  thread_size;
  logic [31:0] read_word;
  logic        hold_clk;

  assign thread_slot = access_addr[3:0];
  assign thread_size = 10'(table_regs[thread_slot]) << table_width[thread_slot];

  always_comb begin
    casez (access_addr)
      8'h00: begin
        read_word = BLOCK_ID;
      end
      8'h01: begin
        read_word = {maps_ready, 10'd0, live_count, 5'd0, free_count};
      end
      8'h02: begin
        read_word = {23'd0, error_bits};
      end
      8'h03: begin
        read_word = {22'd0, owner_read_bank, 2'd0, owner_read_word};
      end
      8'b0001_????: begin
        read_word = {1'b1, 1'b0, table_width[thread_slot], 2'd0, table_base[thread_slot], 6'd0, thread_size}
                  & {32{table_valid[thread_slot]}};
      end
      8'b001?_????: begin
        read_word = free_map[access_addr[4:0]];
      end
      default: begin
        read_word = '0;
      end
    endcase
  end

  // The hold register has no reset and its clock is not forced on in reset,
  // so read data already acknowledged survives a core reset.
  grf_clock_gate u_hold_clock_gate (
    .clk         (clk),
    .enable      (access_complete & ~access_write),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (owner_access) begin
      regs_read_data <= {4'd0, owner_read_data};
    end else begin
      regs_read_data <= read_word;
    end
  end

endmodule
