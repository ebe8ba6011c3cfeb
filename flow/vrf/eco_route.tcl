# ============================================================================
# eco_route.tcl: top wires kept clear of the ECO partition's M6
# ============================================================================

source flow/vrf/settings.tcl
source flow/common/short_wires.tcl

open_checkpoint final
set_parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block     [ord::get_db_block]
set eco_dir   $::env(VRF_ECO_BUILD)
set eco_lef   $::env(ECO_BANKROW_LEF)
file mkdir $eco_dir/reports

# ============================================================================
# ECO partition M6 shapes
# ============================================================================

# The top was routed against the frozen partition's M6 shapes. Outside the
# reserved bands the ECO's reroute can put M6 where the frozen partition
# had none and the top has a wire (one LVS short in vrf-eco-release-2), so
# every M6 shape of the ECO partition's abstract becomes an obstruction of
# the top as well, in each placement's orientation, and the router mends
# the top wires that meet one.
set shapes {}
set channel [open $eco_lef]
set in_obs 0
set layer ""
foreach line [split [read $channel] "\n"] {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $words eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
    continue
  } elseif {$in_obs && $layer eq "M6" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $words -> x0 y0 x1 y1]} {
    lappend shapes [list $x0 $y0 $x1 $y1]
  }
}
close $channel
if {[llength $shapes] == 0} {
  utl::error FLW 160 "no M6 obstruction in $eco_lef"
}

set m6_layer [[ord::get_db_tech] findLayer M6]
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bankrow"} {
    continue
  }
  set box    [$inst getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  foreach shape $shapes {
    lassign [lmap value $shape {ord::microns_to_dbu $value}] x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    odb::dbObstruction_create $block $m6_layer \
      [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
      [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]
    incr added
  }
}
utl::info FLW 161 "[llength $shapes] M6 shapes of the ECO partition placed as obstructions, $added in all"

# ============================================================================
# Route
# ============================================================================

# Every net keeps its wires; the router works only where a wire now meets
# an obstruction.
detailed_route \
  -output_drc      $eco_dir/reports/eco_route_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose         1

set markers 0
if {[file exists $eco_dir/reports/eco_route_drc.rpt]} {
  set channel [open $eco_dir/reports/eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
if {$markers > 0} {
  utl::error FLW 162 "$markers routing violations left against the ECO partition"
}
if {![design_is_routed]} {
  utl::error FLW 163 "the design has unrouted nets"
}

# ============================================================================
# Views
# ============================================================================

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_short_wires $eco_dir/final_short_wires.txt
write_verilog -remove_cells [concat $tap_cell $fill_cells] $eco_dir/vrf.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $eco_dir/vrf_$corner_tag($corner).spef
}
foreach corner $corners {
  read_spef -corner $corner $eco_dir/vrf_$corner_tag($corner).spef
}
report_corners eco_route
