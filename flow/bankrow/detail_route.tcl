# ============================================================================
# detail_route.tcl: bankrow detailed route and antenna check
# ============================================================================

source $::env(FLOW_DIR)/common/session.tcl

open_checkpoint $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_parasitics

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
# only the new buffers are placed, only their nets are routed again.
# Extraction runs in a session of its own on a saved copy, since it drops
# the router's patches from the database that this session goes on to save.
proc extracted_slacks {} {
  global level_dir corners
  set copy $level_dir/detail_route_work.odb
  set spef $level_dir/detail_route.spef
  save_checkpoint $copy
  exec env INPUT=$copy OUTPUT=$spef \
    openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(FLOW_DIR)/common/extract.tcl > $level_dir/logs/detail_route_extract.log 2>&1
  file delete $copy
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  lassign [extracted_slacks] setup_slack hold_slack
  set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  report_corners detail_route_round$round
  utl::info FLW 83 "round $round: $electrical_misses slew and capacitance misses"
  if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical_misses == 0} {
    break
  }

  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }

  # Extracted wires run longer than the estimates that the tree's slew
  # repair saw, so a few long nets need a buffer more.
  global_route -start_incremental
  if {$electrical_misses > 0} {
    repair_design -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin -verbose
  }
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent -verbose

  # Old cells stay where they are; new and resized cells go to the nearest
  # free site.
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $inst
    } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      lappend added $inst
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before $name] 0]
    }
  }
  connect_supplies

  set nets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 82 "round $round: [llength $added] cells added or resized, [dict size $nets] nets routed again"

  # The new buffers crowd a few global cells; the detailed router clears
  # such local overflow, so it is reported and not stopped on.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/overflow_markers_round$round.rpt
  detailed_route \
    -output_drc      $report_dir/detail_route_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose         1
}

extracted_slacks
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
