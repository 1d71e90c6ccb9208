// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift through every scan chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 96;

  // Both clocks in phase at the 100 MHz shift rate, as the tester drives them
  logic clk      = 1'b0;
  logic rst_n    = 1'b1;
  logic rp_rst_n = 1'b1;
  logic scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  always #5.0 clk = ~clk;

  // Only the test ports are driven. Functional inputs may float, since every
  // scan flop takes SI while scan_en is high and every clock gate is open.
  dawn_grf dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .rp_clk   (clk),
    .rp_rst_n (rp_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int errors = 0;
  int compared [CHAINS];
  bit pattern [CHAINS][0:LONGEST+PATTERN_BITS-1];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < LONGEST + PATTERN_BITS; index++) pattern[chain][index] = $urandom;
      compared[chain] = 0;
    end

    // Flush with zeros, which leaves each output at its chain's inversion
    repeat (LONGEST + 4) @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== chain_inverts(chain)) begin
        errors++;
        $display("chain %0d: scan_out is %b after the flush, expected %b", chain, scan_out[chain], chain_inverts(chain));
      end
    end

    // Shift the pattern. After t rising edges, scan_out shows the bit that
    // entered CHAIN_LENGTH edges before, inverted where the chain inverts.
    for (int edges = 0; edges < LONGEST + PATTERN_BITS; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= chain_length(chain) && edges - chain_length(chain) < PATTERN_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][edges - chain_length(chain)] ^ chain_inverts(chain))) begin
            errors++;
            if (errors <= 20) $display("chain %0d: bit %0d out as %b", chain, edges - chain_length(chain), scan_out[chain]);
          end
        end
        scan_in[chain] = pattern[chain][edges];
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared", chain, chain_length(chain), compared[chain]);
    end
    if (errors == 0) begin
      $display("PASS scan_shift: %0d chains shift their pattern through", CHAINS);
    end else begin
      $display("FAIL scan_shift: %0d bits wrong", errors);
    end
    $finish;
  end

endmodule
