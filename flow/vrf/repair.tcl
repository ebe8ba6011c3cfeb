# ============================================================================
# repair.tcl: setup and hold repair at both corners after the tree
# ============================================================================

source flow/vrf/settings.tcl
source flow/vrf/branch_hold.tcl

open_checkpoint cts
set_parasitics
set ::clock_tree_built 1
read_constraints
apply_dont_use
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_corners repair_start

# ============================================================================
# Repair
# ============================================================================

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use [get_lib_cells $hold_delay_cells]
branch_hold $hold_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use [get_lib_cells $hold_delay_cells]

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_corners repair
report_stage repair
report_flavours repair

save_checkpoint repair
