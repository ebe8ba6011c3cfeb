# ============================================================================
# bankrow.shift.sdc: bankrow partition, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF (the ASAP7 cell libraries' units).

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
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

# scan_en has no case analysis here. It switches between shift and capture
# on this 10 ns clock, so its paths to the SE pins of the scan flops and
# clock gates are timed in this mode, beside the SI and D paths of the flops.

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan data moves between partitions at 100 MHz; the top may use 4 ns of
# the 10 ns period on either side.
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in scan_en rst_n cfg_* cmd_* xin_* lane_wr_*}]
set_output_delay {*}$outside -max 4000 [all_outputs]

# Hold does not depend on the period, and the top drives every pin over
# the same wires as in func mode, so the minimum delays are the func ones.
# The flow repairs hold in func mode alone and leaves the D pins' hold to
# them.
set_input_delay  {*}$outside -min 0  [get_ports {lane_wr_* scan_en}]
set_input_delay  {*}$outside -min 55 [get_ports {xin_* rst_n}]
set_input_delay  {*}$outside -min 65 [get_ports cmd_*]
set_input_delay  {*}$outside -min 15 [get_ports cfg_*]
set_input_delay  {*}$outside -min 30 [get_ports scan_in]
set_output_delay {*}$outside -min 0  [all_outputs]
