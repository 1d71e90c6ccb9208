// ----------------------------------------------------------------------------
// grf_out.sv  In-order delivery to the operand output registers
// ----------------------------------------------------------------------------

module grf_out #(
  parameter int NUM_COLLECTORS = 4
) (
  input  logic                           clk,
  input  logic                           core_reset_n,

  // Operand port, control fields
  output logic                           opnd_valid,
  input  logic                           opnd_ready,
  output logic [5:0]                     opnd_tag,
  output logic [1:0]                     opnd_part,
  output logic                           opnd_error,

  // Collectors
  input  logic [NUM_COLLECTORS-1:0]      collector_busy,
  input  logic [NUM_COLLECTORS-1:0]      collector_complete,
  input  logic [NUM_COLLECTORS-1:0][3:0] collector_slot,
  input  logic [NUM_COLLECTORS-1:0][5:0] collector_tag,
  input  logic [NUM_COLLECTORS-1:0][1:0] collector_part,
  input  logic [NUM_COLLECTORS-1:0]      collector_error,
  input  logic [NUM_COLLECTORS-1:0][2:0] collector_zero,
  output logic [NUM_COLLECTORS-1:0]      head,
  output logic [NUM_COLLECTORS-1:0]      unload,

  // Output registers in the slices
  output logic [NUM_COLLECTORS-1:0][2:0] source_select,
  output logic                           output_enable,

  // Slots with an operation in the block
  input  logic [15:0]                    front_busy,
  output logic [15:0]                    op_busy
);

  logic       valid_q;
  logic [3:0] out_slot;
  logic       out_load;
  logic [3:0] head_slot;
  logic [5:0] head_tag;
  logic [1:0] head_part;
  logic       head_error;

  // opnd_ready arrives late, so it only enables the load
  assign out_load = |(head & collector_complete) & (~valid_q | opnd_ready);
  assign unload   = head & {NUM_COLLECTORS{out_load}};

  always_comb begin
    head_slot  = 4'd0;
    head_tag   = 6'd0;
    head_part  = 2'd0;
    head_error = 1'b0;
    for (int collector = 0; collector < NUM_COLLECTORS; collector++) begin
      head_slot  = head_slot  | (head[collector] ? collector_slot[collector] : 4'd0);
      head_tag   = head_tag   | (head[collector] ? collector_tag[collector]  : 6'd0);
      head_part  = head_part  | (head[collector] ? collector_part[collector] : 2'd0);
      head_error = head_error | (head[collector] & collector_error[collector]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      valid_q    <= 1'b0;
      head       <= NUM_COLLECTORS'(1);
      opnd_tag   <= 6'd0;
      opnd_part  <= 2'd0;
      opnd_error <= 1'b0;
    end else if (out_load) begin
      valid_q    <= 1'b1;
      head       <= {head[NUM_COLLECTORS-2:0], head[NUM_COLLECTORS-1]};
      opnd_tag   <= head_tag;
      opnd_part  <= head_part;
      opnd_error <= head_error;
    end else if (opnd_ready) begin
      valid_q    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_slot <= head_slot;
    end
  end

  assign opnd_valid = valid_q & core_reset_n;

  for (genvar collector = 0; collector < NUM_COLLECTORS; collector++) begin : g_select
    assign source_select[collector] = {3{head[collector]}} & ~collector_zero[collector];
  end

  assign output_enable = out_load | ~core_reset_n;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      op_busy[slot] = front_busy[slot] | (valid_q & out_slot == 4'(slot));
      for (int collector = 0; collector < NUM_COLLECTORS; collector++) begin
        op_busy[slot] = op_busy[slot] | (collector_busy[collector] & collector_slot[collector] == 4'(slot));
      end
    end
  end

endmodule
