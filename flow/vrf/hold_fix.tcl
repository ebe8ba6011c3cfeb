# ============================================================================
# hold_fix.tcl: hold repair on the routed top with the final views
# ============================================================================

source flow/vrf/settings.tcl
source flow/common/route_repair.tcl

open_checkpoint route_fix
set_parasitics
set ::clock_tree_built 1
read_constraints
apply_dont_use
unset_dont_use [get_lib_cells $hold_delay_cells]
set_propagated_clock [all_clocks]

set report_dir $build_dir/reports

# The routed rounds judged hold with the partition views that placement
# read. Views of a later partition run move the exchange-out paths by a few
# ps (4 station inputs of u_bankrow3 at -1.4 ps in vrf-signoff-3), so the
# rounds run once more here, with the views that sign-off reads.
proc extracted_slacks {} {
  global corners build_dir
  set copy $build_dir/hold_fix_work.odb
  set spef $build_dir/hold_fix.spef
  save_checkpoint hold_fix_work
  exec env INPUT=$copy OUTPUT=$spef \
    openroad -no_init -no_splash -exit -threads [thread_count] \
    flow/vrf/extract.tcl > $build_dir/logs/hold_fix_extract.log 2>@1
  file delete $copy
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

set routed 0
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  lassign [extracted_slacks] setup_slack hold_slack
  set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  report_corners hold_fix_round$round
  utl::info FLW 133 "hold fix round $round: $electrical_misses slew and capacitance misses"
  if {$hold_slack >= 0 && $electrical_misses == 0} {
    break
  }
  if {[repair_routed $round $electrical_misses global_connect] == 0} {
    break
  }
  set routed 1
}

# ============================================================================
# Setup on extracted wires
# ============================================================================

# Hold repair before routing can leave the kit's slowest delay cell where a
# smaller one would keep the hold margin: on scan_in[0] into u_bankrow0 an
# HB4 of 115 ps at SS left the routed top 2.7 ps short of setup (release-2),
# the partition's raised hold arc and the later register trees leaving
# that path little room. Each delay cell on a path that misses setup steps
# down to the next smaller one while the path's endpoint keeps the routed
# hold margin at every corner.
#
# The setup margin covers sign-off's own extraction, which read 0.1 ps
# below the flow's final figure on release-1's top (vrf-final-8,
# vrf-signoff-7).
set setup_fix_margin 3.0
lassign [extracted_slacks] setup_slack hold_slack
if {$setup_slack < [sta::time_ui_sta $setup_fix_margin]} {
  set before [cell_snapshot]
  global_route -start_incremental
  set steps 0
  set path_ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $setup_fix_margin]
  foreach path_end $path_ends {
    set endpoint [lindex [[$path_end path] pins] 0]
    foreach pin [[$path_end path] pins] {
      if {![regexp {^(hold[0-9]+)/Y$} [get_full_name $pin] -> name]} {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      while {[get_property $endpoint slack_max] < $setup_fix_margin} {
        set index [lsearch -exact $hold_delay_cells [[$inst getMaster] getName]]
        if {$index <= 0} {
          break
        }
        set master [$inst getMaster]
        $inst swapMaster [[ord::get_db] findMaster [lindex $hold_delay_cells [expr {$index - 1}]]]
        if {[get_property $endpoint slack_min] < $route_hold_margin} {
          $inst swapMaster $master
          break
        }
        incr steps
        utl::info FLW 137 "[get_full_name $endpoint]: $name to [[$inst getMaster] getName]"
      }
    }
  }
  utl::info FLW 138 "setup fix: $steps delay cells stepped down on [llength $path_ends] paths under $setup_fix_margin ps"
  if {[reroute_changed $before global_connect "setup fix" \
        $report_dir/overflow_markers_setup_fix.rpt $report_dir/detail_route_drc.rpt] > 0} {
    set routed 1
  }
}

extracted_slacks
report_corners hold_fix

if {$routed} {
  set channel [open $report_dir/detail_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  if {$markers > 0} {
    utl::error FLW 134 "$markers routing violations after the hold fix"
  }
}
if {![design_is_routed]} {
  utl::error FLW 135 "the design has unrouted nets"
}

save_checkpoint hold_fix
