# ============================================================================
# floorplan.tcl: bankrow outline, rows and tracks
# ============================================================================

source $::env(FLOW_DIR)/common/session.tcl

open_netlist $::env(INPUT)
read_constraints
check_constraints

# ============================================================================
# Outline
# ============================================================================

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site      $site_name

make_routing_tracks
set_parasitics

report_design_area
save_checkpoint $::env(OUTPUT)
