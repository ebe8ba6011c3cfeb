# ============================================================================
# detail_route.tcl: bankrow detailed route and antenna check
# ============================================================================

source $::env(FLOW_DIR)/common/session.tcl
source $::env(FLOW_DIR)/common/route_repair.tcl

open_checkpoint $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_parasitics

# The routed rounds keep the flow's barred sizes out, as every other repair
# does (without them they took x1p5 sizes and HB4xp67), and may use the
# kit's hold buffers, which their slew repair can also pick.
set_cell_limits
unset_dont_use [get_lib_cells $hold_delay_cells]

# ============================================================================
# Route
# ============================================================================

detailed_route \
  -output_drc      $report_dir/detail_route_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose         1

# ============================================================================
# Hold repair on extracted wires
# ============================================================================

# The tree was balanced on estimated wires; extracted, its branches shift by
# up to 20 ps against each other. Misses are mended on the routed design:
# only the new buffers are placed, only their nets are routed again. Hold
# is taken to its target inside the block, since flat timing reads hold
# inside a partition 4 to 6 ps worse than the partition alone.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  lassign [extracted_slacks detail_route] setup_slack hold_slack
  set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  report_corners detail_route_round$round
  utl::info FLW 83 "round $round: $electrical_misses slew and capacitance misses"
  if {[routed_closed $setup_slack $hold_slack $route_hold_target $electrical_misses]} {
    break
  }

  if {[repair_routed $round $electrical_misses connect_supplies] == 0} {
    break
  }
}

extracted_slacks detail_route
report_clock_tree detail_route
report_corners detail_route

# ============================================================================
# Checks
# ============================================================================

# The kit's technology LEF gives no antenna rules, so this finds nothing
# unless the kit changes; it runs to keep the stage honest.
check_antennas -report_file $report_dir/antenna.rpt

if {![design_is_routed]} {
  utl::error FLW 80 "the design has unrouted nets"
}

set channel [open $report_dir/detail_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
utl::info FLW 81 "$violations routing violations left"

report_design_area
save_checkpoint $::env(OUTPUT)
