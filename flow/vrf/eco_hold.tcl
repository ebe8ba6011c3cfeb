# ============================================================================
# eco_hold.tcl: flat hold repair of the top with the ECO partition
# ============================================================================

source flow/vrf/settings.tcl
source flow/common/route_repair.tcl
source flow/common/short_wires.tcl

# The top's routed database with the ECO partition's views. The ECO moves
# the partition's exchange outputs a few ps earlier at FF, and the views
# read their hold up to 9 ps better than flat timing, so the top's own
# repair on the frozen views left station inputs that flat timing misses
# with the ECO partition (-1.4 ps at FF in checks-eco-16). The flat
# sessions list every top endpoint under the target, and each gets a delay
# cell beside it, sized on the views by the slack that it lacks.
read_libraries
read_db $::env(VRF_FINAL_ODB)
set_parasitics
set ::clock_tree_built 1
read_constraints
apply_dont_use
unset_dont_use [get_lib_cells $hold_delay_cells]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(VRF_SPEF)
}

set report_dir $build_dir/reports
file mkdir $report_dir
set hold_target  [expr {double($::env(HOLD_TARGET))}]
set setup_margin_eco 20.0

# ============================================================================
# Endpoints from flat timing
# ============================================================================

# Lowest flat slack of each endpoint over the modes and corners listed.
# Only paths from a register count: the flat sessions pick their own port
# references, which the top's sign-off does not use.
set lacking [dict create]
set inside 0
foreach file $::env(HOLD_ENDPOINTS) {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line "\t"] endpoint slack start
    if {[string first / $start] < 0} {
      continue
    }
    if {[regexp {^u_bankrow[0-9]/} $endpoint]} {
      incr inside
      continue
    }
    if {![dict exists $lacking $endpoint] || $slack < [dict get $lacking $endpoint]} {
      dict set lacking $endpoint $slack
    }
  }
  close $channel
}
if {$inside > 0} {
  utl::warn FLW 180 "$inside endpoints under $hold_target ps lie inside the partitions, which this stage cannot reach"
}
utl::info FLW 181 "[dict size $lacking] top endpoints under $hold_target ps in flat timing"

# ============================================================================
# Delay cells
# ============================================================================

# Each endpoint gets the smallest delay cell beside its pin, and steps up
# while the views gain less than flat timing lacks. A step that takes setup
# under its margin at SS is taken back, and the endpoint is reported.
remove_fillers
set before [cell_snapshot]
global_route -start_incremental

proc read_wires {} {
  global corners
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $::env(VRF_SPEF)
  }
}

read_wires
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set cells [dict create]
set inserted 0
dict for {endpoint slack} $lacking {
  set pin [get_pins $endpoint]
  set hold_before [get_property $pin slack_min]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set name [format "eco_hold%d" [incr inserted]]
  insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -load_pins $pin \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name $name -net_name ${name}_net
  # The new cell is the pin's driver now; the tool may add to its name.
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set name [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
  dict set cells $endpoint [list $name $hold_before [expr {$hold_target - $slack}]]
}

set open [dict keys $cells]
set short {}
while {[llength $open]} {
  read_wires
  set stepping {}
  foreach endpoint $open {
    lassign [dict get $cells $endpoint] name hold_before needed
    set pin [get_pins $endpoint]
    set inst [$block findInst $name]
    set gained [expr {[get_property $pin slack_min] - $hold_before}]
    set setup [get_property $pin slack_max]
    set index [lsearch -exact $hold_delay_cells [[$inst getMaster] getName]]
    if {$setup < $setup_margin_eco && $index > 0} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $hold_delay_cells [expr {$index - 1}]]]
      lappend short $endpoint
    } elseif {$gained < $needed && $index == [llength $hold_delay_cells] - 1} {
      lappend short $endpoint
    } elseif {$gained < $needed} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $hold_delay_cells [expr {$index + 1}]]]
      lappend stepping $endpoint
    }
  }
  set open $stepping
}

read_wires
set table {}
dict for {endpoint entry} $cells {
  lassign $entry name hold_before needed
  set gained [expr {[get_property [get_pins $endpoint] slack_min] - $hold_before}]
  lappend table [format "%-64s %7.1f %7.1f %7.1f  %s" $endpoint [dict get $lacking $endpoint] \
    $needed $gained [[[$block findInst $name] getMaster] getName]]
}

set channel [open $report_dir/eco_hold.rpt w]
puts $channel [format "%-64s %7s %7s %7s  %s" endpoint flat needed gained cell]
puts $channel [join $table "\n"]
close $channel
utl::info FLW 182 "$inserted delay cells inserted, [llength $short] short of the target"
if {[llength $short]} {
  utl::error FLW 183 "[llength $short] endpoints stay short of the hold target: [lrange $short 0 4]"
}

# ============================================================================
# Placement and routing of the new cells
# ============================================================================

set routed [reroute_changed $before global_connect "eco hold" \
  $report_dir/overflow_markers_eco_hold.rpt $report_dir/detail_route_drc.rpt]
filler_placement $fill_cells
check_placement -verbose
global_connect

if {$routed > 0} {
  set channel [open $report_dir/detail_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  if {$markers > 0} {
    utl::error FLW 184 "$markers routing violations after the hold ECO"
  }
}
if {![design_is_routed]} {
  utl::error FLW 185 "the design has unrouted nets"
}

# ============================================================================
# Database, DEF, netlist and parasitics
# ============================================================================

# Both layouts are written before extraction, which drops the router's
# patches.
save_checkpoint final
write_def $build_dir/final.def
write_short_wires $build_dir/final_short_wires.txt
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/vrf.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $build_dir/vrf_$corner_tag($corner).spef
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/vrf_$corner_tag($corner).spef
}

report_corners eco_hold
report_stage eco_hold
report_flavours eco_hold
