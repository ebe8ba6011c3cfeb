# ============================================================================
# setup_repair.tcl: bankrow setup repair on extracted wires
# ============================================================================

source $::env(FLOW_DIR)/common/session.tcl
source $::env(FLOW_DIR)/common/route_repair.tcl

open_checkpoint $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_parasitics
set_cell_limits

set block [ord::get_db_block]

# The routed rounds repair hold and slew only. Their hold buffers, once
# routed, can cost a setup path more than the estimate showed (+23.2 ps
# after the first round of bankrow-signoff-5, -13.7 ps after the second),
# so setup is repaired here on extracted wires, with the slew misses that
# the last round left, in the same way: only new and resized cells move,
# only their nets are routed again.

# Drivers of nets over their output's capacitance limit, one size up, and
# every cell of the barred x1p5 sizes. The routed rounds' slew repair of
# bankrow-signoff-5 sized up by the database and took NAND2x1p5, which
# allows only 23 fF where the NAND2x1 allowed 46; five of them drove 23 to
# 30 fF of routed wire (one 0.09 fF over at sign-off).
proc upsize_loaded_drivers {} {
  set instances {}
  foreach miss [violating_instances -max_capacitance] {
    lappend instances [lindex $miss 0]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *x1p5_ASAP7_* [[$inst getMaster] getName]] && $inst ni $instances} {
      lappend instances $inst
    }
  }
  upsize_instances $instances 98
}

proc barred_count {} {
  set barred 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *x1p5_ASAP7_* [[$inst getMaster] getName]]} {
      incr barred
    }
  }
  return $barred
}

# Two rounds at most; the margin covers the next extraction's change.
set setup_repair_rounds 2
set route_setup_margin  5

for {set round 1} {$round <= $setup_repair_rounds} {incr round} {
  lassign [extracted_slacks setup_repair] setup_slack hold_slack
  set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  report_corners setup_repair_round$round
  utl::info FLW 93 "setup round $round: $electrical_misses slew and capacitance misses"
  # Hold is the routed rounds' work: a hold endpoint that they left under
  # the target is one whose estimate the resizer reads above its margin
  # (u_wr.lane_data_s1[64]/SI at +3.4 ps extracted), and a round for it
  # changes no cell but reroutes its net, where the router stopped on a pin
  # without access point (DRT-1231) in the first run.
  if {[routed_closed $setup_slack $hold_slack 0 $electrical_misses] && [barred_count] == 0} {
    break
  }

  set before [cell_snapshot]
  global_route -start_incremental
  tee -file $report_dir/setup_repair_round$round.rpt -quiet {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1
  }
  if {$electrical_misses > 0} {
    repair_design -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin -verbose
    upsize_slew_drivers
  }
  upsize_loaded_drivers
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
  if {[reroute_changed $before connect_supplies "setup round $round" \
         $report_dir/overflow_markers_setup$round.rpt $report_dir/setup_repair_drc.rpt] == 0} {
    break
  }
}

extracted_slacks setup_repair
report_clock_tree setup_repair
report_corners setup_repair

if {![design_is_routed]} {
  utl::error FLW 95 "the design has unrouted nets"
}

save_checkpoint $::env(OUTPUT)
