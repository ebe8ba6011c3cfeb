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

# Lane ports face the top's lane ports (377 ps outside the top) across a
# 5 um margin with one top buffer (about 20 ps): 400 ps.
set_input_delay  {*}$outside -max 400 [get_ports lane_wr_*]
set_input_delay  {*}$outside -min 0   [get_ports lane_wr_*]
set_output_delay {*}$outside -max 400 [get_ports lane_rd*]
set_output_delay {*}$outside -min 0   [get_ports lane_rd*]

# Exchange ports face station registers in the spine 60 to 133 um away in
# the four placements. The top needs about 55 ps clock to output, 100 ps of
# buffered wire and 25 ps setup; the partition needs about 90 ps between its
# edge register and the pin. 450 ps each way leaves both sides over twice
# their need.
set_input_delay  {*}$outside -max 450 [get_ports xin_*]
set_input_delay  {*}$outside -min 0   [get_ports xin_*]
set_output_delay {*}$outside -max 450 [get_ports xout_*]
set_output_delay {*}$outside -min 0   [get_ports xout_*]

# Commands come from the top's decoder register, up to 255 um away for the
# south partitions, with a fanout to four partitions: about 320 ps at the
# top. The partition registers them next to the pins, and the reset from
# the top's reset register likewise.
set_input_delay  {*}$outside -max 600 [get_ports {cmd_* rst_n}]
set_input_delay  {*}$outside -min 0   [get_ports {cmd_* rst_n}]

# Keys come from the top's copy of the applied configuration registers for
# this partition, placed beside its cfg_key pins (cfg_row is tied). Inside,
# they feed the address generators ahead of the read address registers
# (about 280 ps), so they get 450 ps.
set_input_delay  {*}$outside -max 450 [get_ports cfg_*]
set_input_delay  {*}$outside -min 0   [get_ports cfg_*]

# Scan ports sit with the command pins and chain to the top's scan path.
set_input_delay  {*}$outside -max 600 [get_ports {scan_en scan_in}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 450 [get_ports scan_out]
set_output_delay {*}$outside -min 0   [get_ports scan_out]
