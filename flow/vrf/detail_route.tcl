# ============================================================================
# detail_route.tcl: top detailed route and checks
# ============================================================================

source flow/vrf/settings.tcl

open_checkpoint global_route
set_parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set report_dir $build_dir/reports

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

# The tree was balanced on estimated wires; extracted, its branches move
# against each other. Misses at either corner are mended on the routed
# design: the old cells stay put, the new buffers go to free sites, and
# only their nets are routed again.
proc extracted_slacks {} {
  global corners build_dir
  set copy $build_dir/detail_route_work.odb
  set spef $build_dir/detail_route.spef
  save_checkpoint detail_route_work
  exec env INPUT=$copy OUTPUT=$spef \
    openroad -no_init -no_splash -exit -threads [thread_count] \
    flow/vrf/extract.tcl > $build_dir/logs/detail_route_extract.log 2>&1
  file delete $copy
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

set block [ord::get_db_block]
set route_repair_rounds 2
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  lassign [extracted_slacks] setup_slack hold_slack
  report_corners detail_route_round$round
  if {$hold_slack >= 0} {
    break
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
  }

  global_route -start_incremental
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent -verbose

  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend added $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus [dict get $before [$inst getName]]
    }
  }
  global_connect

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
  utl::info FLW 122 "round $round: [llength $added] hold buffers, [dict size $nets] nets routed again"

  global_route -end_incremental
  detailed_route \
    -output_drc      $report_dir/detail_route_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose         1
}

extracted_slacks
report_corners detail_route

# ============================================================================
# Checks
# ============================================================================

# The kit's technology LEF gives no antenna rules, so this finds nothing
# unless the kit changes.
check_antennas -report_file $report_dir/antenna.rpt

if {![design_is_routed]} {
  utl::error FLW 120 "the design has unrouted nets"
}

set violations 0
if {[file exists $report_dir/detail_route_drc.rpt]} {
  set channel [open $report_dir/detail_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
utl::info FLW 121 "$violations routing violations left"

save_checkpoint detail_route
