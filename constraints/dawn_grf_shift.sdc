# ----------------------------------------------------------------------------
# dawn_grf_shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ============================================================================
# Clocks
# ============================================================================
# The tester drives both clocks in phase from one source, and chain 7 passes
# from clk flops through a lockup latch into the register-port flops. The two
# clocks are therefore timed together here, with no exception between them.
set shift_period 10000

create_clock -name clk    -period $shift_period [get_ports clk]
create_clock -name rp_clk -period $shift_period [get_ports rp_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
set port_delay     [expr {0.40 * $shift_period}]

# Test, with scan_en timed as an input
set test_inputs  [get_ports {scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside -max $port_delay $test_inputs
set_input_delay  {*}$clk_outside -min 0           $test_inputs
set_output_delay {*}$clk_outside -max $port_delay $test_outputs
set_output_delay {*}$clk_outside -min 0           $test_outputs

# Chain 7 ends on the register-port flops, so its output counts from rp_clk
set rp_test_output [get_ports {scan_out[7]}]
set_output_delay {*}$rp_clk_outside -max $port_delay $rp_test_output
set_output_delay {*}$rp_clk_outside -min 0           $rp_test_output

# Dispatch, release, decoded operation, operands and write-back
set core_inputs  [get_ports {disp_valid disp_slot[*] disp_width[*] disp_regs[*] rel_valid rel_slot[*]
                             op_valid op_slot[*] op_tag[*] op_src_en[*] op_src0[*] op_src1[*] op_src2[*]
                             opnd_ready wb_valid wb_slot[*] wb_reg[*] wb_part[*] wb_mask[*] wb_data[*]}]
set core_outputs [get_ports {disp_ready disp_error rel_ready op_ready
                             opnd_valid opnd_tag[*] opnd_part[*] opnd_error opnd_src0[*] opnd_src1[*] opnd_src2[*] wb_ready}]
set_input_delay  {*}$clk_outside -max $port_delay $core_inputs
set_input_delay  {*}$clk_outside -min 0           $core_inputs
set_output_delay {*}$clk_outside -max $port_delay $core_outputs
set_output_delay {*}$clk_outside -min 0           $core_outputs

# Register port
set register_inputs  [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set register_outputs [get_ports {rp_ack rp_rdata[*]}]
set_input_delay  {*}$rp_clk_outside -max 4000 $register_inputs
set_input_delay  {*}$rp_clk_outside -min 0    $register_inputs
set_output_delay {*}$rp_clk_outside -max 4000 $register_outputs
set_output_delay {*}$rp_clk_outside -min 0    $register_outputs

# ============================================================================
# Resets
# ============================================================================
set reset_inputs [get_ports {rst_n rp_rst_n}]
set_input_delay -clock clk -max $port_delay $reset_inputs
set_input_delay -clock clk -min 0           $reset_inputs

# Each reset asserts asynchronously and is released through its own two-stage
# synchronizer, so only the wire to that synchronizer is bounded. One shift
# period lets both stages see the edge in the same cycle. The bound ignores
# the synchronizer's clock latency, so the input delays count from the ideal
# edge as well.
set_max_delay -ignore_clock_latency $shift_period -from $reset_inputs

# The synchronizer resolves a release that lands close to an edge, so removal
# is not checked at its asynchronous pins
set_false_path -hold -from $reset_inputs
