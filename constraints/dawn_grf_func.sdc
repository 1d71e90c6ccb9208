# ----------------------------------------------------------------------------
# dawn_grf_func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ============================================================================
# Clocks
# ============================================================================
set clk_period     1111
set rp_clk_period  10000

create_clock -name clk    -period $clk_period    [get_ports clk]
create_clock -name rp_clk -period $rp_clk_period [get_ports rp_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan shift is off in this mode, so the clock gates pass their enables and
# every flop captures its functional data.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [all_inputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so they get twice the cell derate
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set clk_outside    [at_mean_arrival clk]
set rp_clk_outside [at_mean_arrival rp_clk]

# Dispatch and release
set dispatch_inputs  [get_ports {disp_valid disp_slot[*] disp_width[*] disp_regs[*] rel_valid rel_slot[*]}]
set dispatch_outputs [get_ports {disp_ready disp_error rel_ready}]
set_input_delay  {*}$clk_outside -max 610 $dispatch_inputs
set_input_delay  {*}$clk_outside -min 0   $dispatch_inputs
set_output_delay {*}$clk_outside -max 610 $dispatch_outputs
set_output_delay {*}$clk_outside -min 0   $dispatch_outputs

# Decoded operation
set operation_inputs  [get_ports {op_valid op_slot[*] op_tag[*] op_src_en[*] op_src0[*] op_src1[*] op_src2[*]}]
set operation_outputs [get_ports {op_ready}]
set_input_delay  {*}$clk_outside -max 500 $operation_inputs
set_input_delay  {*}$clk_outside -min 0   $operation_inputs
set_output_delay {*}$clk_outside -max 500 $operation_outputs
set_output_delay {*}$clk_outside -min 0   $operation_outputs

# Operands and write-back
set lane_inputs  [get_ports {opnd_ready wb_valid wb_slot[*] wb_reg[*] wb_part[*] wb_mask[*] wb_data[*]}]
set lane_outputs [get_ports {opnd_valid opnd_tag[*] opnd_part[*] opnd_error opnd_src0[*] opnd_src1[*] opnd_src2[*] wb_ready}]
set_input_delay  {*}$clk_outside -max 390 $lane_inputs
set_input_delay  {*}$clk_outside -min 0   $lane_inputs
set_output_delay {*}$clk_outside -max 390 $lane_outputs
set_output_delay {*}$clk_outside -min 0   $lane_outputs

# Register port
set register_inputs  [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set register_outputs [get_ports {rp_ack rp_rdata[*]}]
set_input_delay  {*}$rp_clk_outside -max 4000 $register_inputs
set_input_delay  {*}$rp_clk_outside -min 0    $register_inputs
set_output_delay {*}$rp_clk_outside -max 4000 $register_outputs
set_output_delay {*}$rp_clk_outside -min 0    $register_outputs

# Test, at the budget of ports without an interface of their own. It stays
# in ps, 55% of the 900 MHz period, so that both speed grades share it.
set port_delay   611.1
set test_inputs  [get_ports {scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside -max $port_delay $test_inputs
set_input_delay  {*}$clk_outside -min 0           $test_inputs
set_output_delay {*}$clk_outside -max $port_delay $test_outputs
set_output_delay {*}$clk_outside -min 0           $test_outputs

# Chain 7 ends on the register-port flops, so its output counts from rp_clk
set rp_test_output [get_ports {scan_out[7]}]
set_output_delay {*}$rp_clk_outside -max [expr {0.55 * $rp_clk_period}] $rp_test_output
set_output_delay {*}$rp_clk_outside -min 0                              $rp_test_output

# ============================================================================
# Register port crossing
# ============================================================================
# The request level and the acknowledge level cross through two-stage
# synchronizers, and the address, write data and read data they qualify are
# held until the far side has seen the synchronized level. That takes at least
# one full clk period after the first stage, so one clk period bounds every
# crossing path and keeps the held bits settled before they are captured.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks rp_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks rp_clk]

# The two clocks have no phase relation, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]

# ============================================================================
# Resets
# ============================================================================
set reset_input    [get_ports rst_n]
set rp_reset_input [get_ports rp_rst_n]
set_input_delay -clock clk    -max $port_delay $reset_input
set_input_delay -clock clk    -min 0           $reset_input
set_input_delay -clock rp_clk -max 4000        $rp_reset_input
set_input_delay -clock rp_clk -min 0           $rp_reset_input

# Each reset asserts asynchronously and is released through its own two-stage
# synchronizer, so only the wire to that synchronizer is bounded. One period of
# its clock lets both stages see the edge in the same cycle. The bound ignores
# the synchronizer's clock latency, so the input delays count from the ideal
# edge as well. From the mean clock arrival they would charge the bound with
# a latency of about 430 ps at SS that its other end leaves out.
set_max_delay -ignore_clock_latency $clk_period    -from $reset_input
set_max_delay -ignore_clock_latency $rp_clk_period -from $rp_reset_input

# The synchronizer resolves a release that lands close to an edge, so removal
# is not checked at its asynchronous pins
set_false_path -hold -from $reset_input
set_false_path -hold -from $rp_reset_input
