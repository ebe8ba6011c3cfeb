# ============================================================================
# global_place.tcl: bankrow port buffers and global placement
# ============================================================================

source $::env(FLOW_DIR)/common/session.tcl

open_checkpoint $::env(INPUT)
read_constraints
set_parasitics
set_cell_limits
check_constraints
check_macros

# ============================================================================
# Ties and port buffers
# ============================================================================

# Synthesis leaves one tie cell of each kind; each load gets its own.
foreach {cell port} [list $tie_low_cell L $tie_high_cell H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# ABC's fanout buffers go; repair sizes and buffers on placed wires instead.
remove_buffers

# Every switching port gets its own buffer next to the pin, the small one:
# an input's longer nets are buffered by the repair that follows, and each
# output drives a station register or a lane port buffer beside the pin.
# On release 1.3 the outputs used at most 245.3 ps of their 450 ps budget.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# ============================================================================
# Global placement
# ============================================================================

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -pad_left 1 \
  -pad_right 1

connect_supplies
estimate_parasitics -placement
report_stage global_place

save_checkpoint $::env(OUTPUT)
