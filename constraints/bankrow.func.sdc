# ============================================================================
# bankrow.func.sdc: bankrow partition, functional mode
# ============================================================================

# Times in ps, capacitances in fF (the ASAP7 cell libraries' units).

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro has a typical view only, so its delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds the scan enable low: flops take D, and clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

# The hand-off timing model is written without port drivers: the model
# would count the clock port's driver into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The budgets of Portulaca-VRF Specification, section 9.3, from the top's
# worst use in the four placements. Each minimum is the earliest arrival
# that the top delivers at FF, less a margin, so the partition adds no hold
# delay that the top's wire already gives.
set_input_delay  {*}$outside -max 500 [get_ports lane_wr_*]
set_input_delay  {*}$outside -min 0   [get_ports lane_wr_*]
set_output_delay {*}$outside -max 480 [get_ports lane_rd*]
set_output_delay {*}$outside -min 0   [get_ports lane_rd*]

set_input_delay  {*}$outside -max 450 [get_ports xin_*]
set_input_delay  {*}$outside -min 55  [get_ports xin_*]
set_output_delay {*}$outside -max 450 [get_ports xout_*]
set_output_delay {*}$outside -min 0   [get_ports xout_*]

set_input_delay  {*}$outside -max 480 [get_ports cmd_*]
set_input_delay  {*}$outside -min 65  [get_ports cmd_*]
set_input_delay  {*}$outside -max 480 [get_ports rst_n]
set_input_delay  {*}$outside -min 55  [get_ports rst_n]

# cfg_row is tied at the top, and the key copies sit beside the cfg_key pins.
set_input_delay  {*}$outside -max 350 [get_ports cfg_*]
set_input_delay  {*}$outside -min 15  [get_ports cfg_*]

# scan_in carries the top's 470 ps port budget and its wire from the north
# end of the spine, although the chain shifts only in shift mode.
set_input_delay  {*}$outside -max 760 [get_ports scan_in]
set_input_delay  {*}$outside -min 30  [get_ports scan_in]
set_input_delay  {*}$outside -max 600 [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]
set_output_delay {*}$outside -max 450 [get_ports scan_out]
set_output_delay {*}$outside -min 0   [get_ports scan_out]
