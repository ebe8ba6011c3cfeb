# ============================================================================
# final.tcl: bankrow fill, final database and timing on extracted wires
# ============================================================================

source $::env(FLOW_DIR)/common/session.tcl

open_checkpoint $::env(INPUT)
set ::clock_tree_built 1
read_constraints $level_dir/$design.sdc
set_parasitics

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires beside them. The one-site filler closes every gap, so every row
# is filled.
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies

# ============================================================================
# Database and DEF
# ============================================================================

# Both are written before extraction, which drops the router's patches.
save_checkpoint $::env(OUTPUT)
write_def $level_dir/final.def

write_short_wires $level_dir/final_short_wires.txt

# ============================================================================
# Timing on extracted parasitics
# ============================================================================

extract_wires $level_dir/final.spef
report_clock_tree final
report_corners final
report_stage final
report_flavours
