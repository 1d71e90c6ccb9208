# Dawn-GRF 1 GHz speed grade sign-off limits
#
# The same block and layout as dawn_grf, binned at a 1.000 ns core clock.
# The neighbours' delays at the block's pins are the specification's and do
# not shrink with the clock, so every port budget stays in ns. Register port
# and scan shift stay at 100 MHz. Uncertainty stays in ps. SRAM power for IR
# scales with the clock from the specification's 900 MHz figures.
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 48,000 placed instances
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis with every SRAM active at once, at 1 GHz
[power]
macro_mw = { fakeram_256x64 = 3.34, fakeram7_64x28 = 0.56 }

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["rp_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets by interface
[[timing.port]]
name = ["opnd_*", "wb_*"]
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["disp_*", "rel_*"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["rp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Any other port, scan included, at the 900 MHz grade's 55% of 1.111 ns
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6111]
output_ns = [0.0, 0.6111]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of the neighbouring blocks
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_ops_per_cycle"
min = 0.8

[[goal]]
figure = "bench_peak_ops_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_operand_latency_cycles"
max = 5

# The outline of dawn_grf, fixed at its RTL freeze
[[goal]]
figure = "die_area_um2"
max = 39372
