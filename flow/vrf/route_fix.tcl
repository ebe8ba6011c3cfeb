# ============================================================================
# route_fix.tcl: reroute of nets left in routing violations
# ============================================================================

source flow/vrf/settings.tcl

open_checkpoint detail_route
set_parasitics
set ::clock_tree_built 1
read_constraints

set block      [ord::get_db_block]
set report_dir $build_dir/reports

# The router can end with a station net shorted to a partition's M6
# obstruction beside an exchange pin (one marker in the first top run on
# the views of bankrow-signoff-6). The nets named in the markers lose
# their wires and are routed again on their guides, three times at most,
# each time with the nets of the markers that remain.
proc marker_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  close $channel
  return $names
}

# Shorts with a partition obstruction, as {layer x0 y0 x1 y1} in um
proc obstruction_shorts {report} {
  set shorts {}
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach marker [regexp -all -inline {violation type: Short[^\n]*\n[^\n]*obstruction[^\n]*\n[^\n]*} $text] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker \
          -> x0 y0 x1 y1 layer]} {
      lappend shorts [list $layer $x0 $y0 $x1 $y1]
    }
  }
  return $shorts
}

proc marker_count {report} {
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

set report $report_dir/detail_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 126 "no router report $report"
}
set markers [marker_count $report]
for {set attempt 1} {$markers > 0 && $attempt <= 3} {incr attempt} {
  set names [marker_nets $report]
  set released 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
  }
  if {$released == 0} {
    utl::error FLW 127 "$markers routing violations, none on a signal net that can be routed again"
  }

  # Rerouting alone brought the same short back at the same place (three
  # attempts on the trial top of bankrow-signoff-7's views): the wire took
  # the free strip between a partition's M6 obstruction and its edge. A
  # top blockage over the marker, 50 nm wider, keeps the new route off it;
  # it is no metal, so GDS and LVS do not see it.
  foreach short [obstruction_shorts $report] {
    lassign $short layer_name x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer \
      [ord::microns_to_dbu [expr {$x0 - 0.05}]] [ord::microns_to_dbu [expr {$y0 - 0.05}]] \
      [ord::microns_to_dbu [expr {$x1 + 0.05}]] [ord::microns_to_dbu [expr {$y1 + 0.05}]]
    utl::info FLW 136 [format "blockage on %s at (%.3f, %.3f) - (%.3f, %.3f)" $layer_name $x0 $y0 $x1 $y1]
  }
  utl::info FLW 128 "attempt $attempt: $markers routing violations, $released nets routed again"
  set report $report_dir/route_fix_drc_$attempt.rpt
  detailed_route \
    -output_drc      $report \
    -droute_end_iter $route_end_iteration \
    -verbose         1
  set markers [marker_count $report]
}
utl::info FLW 129 "$markers routing violations left"

if {![design_is_routed]} {
  utl::error FLW 124 "the design has unrouted nets"
}

save_checkpoint route_fix
