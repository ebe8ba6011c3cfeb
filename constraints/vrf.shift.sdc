# ============================================================================
# vrf.shift.sdc: scan shift mode of the top, times in ps
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# The tester drives both clock ports at 100 MHz. axi_clk keeps its 0 to 60 ps
# window behind clk, so hold along the axi_clk chain and at the clock domain
# boundary is checked against the same skew as in functional mode.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_latency -source -early 0  [get_clocks axi_clk]
set_clock_latency -source -late  60 [get_clocks axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# scan_en has no case analysis here. It switches between shift and capture
# on this 10 ns clock, so its paths to the SE pins of the scan flops and
# clock gates are timed in this mode, beside the SI and D paths of the flops.

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Drivers and loads
# ============================================================================

set_load 4 [all_outputs]
set_load 4 [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_clk]

set core_inputs  [get_ports {lane_wr_data[*] lane_wr_strb[*]
                             cmd_rd0_valid cmd_rd0_kind[*] cmd_rd0_reg[*] cmd_rd0_index[*]
                             cmd_rd1_valid cmd_rd1_kind[*] cmd_rd1_reg[*] cmd_rd1_index[*]
                             cmd_wr_valid  cmd_wr_kind[*]  cmd_wr_reg[*]  cmd_wr_index[*]
                             rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {lane_rd0_data[*] lane_rd0_valid[*] lane_rd1_data[*] lane_rd1_valid[*]
                             cmd_rd0_ready cmd_rd1_ready cmd_wr_ready
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set axi_inputs   [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                             axi_bready axi_arvalid axi_araddr[*] axi_rready axi_rst_n scan_in[4]}]
set axi_outputs  [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
                             axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] scan_out[4]}]

set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs
set_input_delay  {*}$axi_clock  -max 4000 $axi_inputs
set_input_delay  {*}$axi_clock  -min 0    $axi_inputs
set_output_delay {*}$axi_clock  -max 4000 $axi_outputs
set_output_delay {*}$axi_clock  -min 0    $axi_outputs
