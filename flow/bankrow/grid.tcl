# ============================================================================
# grid.tcl: bankrow power grid and M6 reservation
# ============================================================================

source $::env(FLOW_DIR)/common/session.tcl

open_checkpoint $::env(INPUT)

set block [ord::get_db_block]
set m6    [[ord::get_db_tech] findLayer M6]

# ============================================================================
# M6 bands for the top
# ============================================================================

# The bands share the lane half evenly with zones that hold the M6 straps
# and pins. Above the bands, under the south tile row, M6 stays with the
# partition for the south tiles' buses.
set lowest_macro $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lowest_macro [expr {min($lowest_macro, [microns [[$inst getBBox] yMin]])}]
  }
}
set m6_band_top [expr {$lowest_macro - $row_halo_y - $m6_bus_zone}]
set band_total  [expr {$m6_reserved_share * $die_height}]
set band_height [expr {$band_total / $m6_band_count}]
set zone_height [expr {($m6_band_top - $m6_band_bottom - $band_total) / $m6_band_count}]

set zone_centres {}
for {set band 0} {$band < $m6_band_count} {incr band} {
  set zone_bottom [expr {$m6_band_bottom + $band * ($band_height + $zone_height)}]
  set band_bottom [expr {$zone_bottom + $zone_height}]
  set band_top    [expr {$band_bottom + $band_height}]
  lappend zone_centres [expr {$zone_bottom + $zone_height / 2}]
  set obstruction [odb::dbObstruction_create $block $m6 \
    0 [dbu $band_bottom] [dbu $die_width] [dbu $band_top]]
  utl::info FLW 20 [format "M6 band %d from y %.3f to %.3f" $band $band_bottom $band_top]
}

# ============================================================================
# Connections
# ============================================================================

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M1 and M2 rails, M5 straps over everything (macros included, to reach
# their M4 supply pins), M6 straps as the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6

# An M5 pair over a macro's edge lands a lone M4-M5 via enclosure on the
# edge, which the deck reads as an M4 width error (M4.W.3), so no pair may
# cross a macro edge. A strap reaches the rails only where it lies over a
# row, and the row ends beside the macros and at the spine edge draw their
# current along the rail from the nearest strap of each net over the same
# row (5 um of rail at the hot spots of ir-probe-1). Among the offsets that
# clear every macro edge the search takes the one whose longest such run is
# shortest. pdngen centres the first strap on the offset and starts each
# pair with ground.
set pair_nets {VSS VDD}

set macro_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_edges [microns [$box xMin]] [microns [$box xMax]]
  }
}

set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set span [list [microns [$box xMin]] [microns [$box xMax]]]
  if {[lsearch -exact $row_spans $span] < 0} {
    lappend row_spans $span
  }
}

proc pair_clearance {edges offset} {
  global core_left m5_strap_width m5_strap_spacing m5_strap_pitch
  set pair [expr {2 * $m5_strap_width + $m5_strap_spacing}]
  set start [expr {$offset - $m5_strap_width / 2}]
  set clearance $m5_strap_pitch
  foreach edge $edges {
    set place [expr {fmod($edge - $core_left - $start + 10 * $m5_strap_pitch, $m5_strap_pitch)}]
    set distance [expr {$place <= $pair ? 0.0 : min($place - $pair, $m5_strap_pitch - $place)}]
    set clearance [expr {min($clearance, $distance)}]
  }
  return $clearance
}

# Rail runs from every row end to the nearest strap of each net that
# overlaps the same row by enough for a via: a list of end, side (the
# rows lie west or east of it), strap index in the pair and run.
set rail_via_overlap 0.10

proc rail_runs {spans offset} {
  global core_left m5_strap_width m5_strap_spacing m5_strap_pitch rail_via_overlap
  set half [expr {$m5_strap_width / 2}]
  set runs {}
  foreach index {0 1} {
    set centre [expr {$offset + $index * ($m5_strap_width + $m5_strap_spacing)}]
    foreach span $spans {
      lassign $span left right
      set first [expr {ceil(($left + $rail_via_overlap - $half - $core_left - $centre) / $m5_strap_pitch)}]
      set last  [expr {floor(($right - $rail_via_overlap + $half - $core_left - $centre) / $m5_strap_pitch)}]
      if {$last < $first} {
        lappend runs [list $left east $index [expr {$right - $left}]] [list $right west $index [expr {$right - $left}]]
        continue
      }
      set west_strap [expr {$core_left + $centre + $first * $m5_strap_pitch}]
      set east_strap [expr {$core_left + $centre + $last * $m5_strap_pitch}]
      lappend runs [list $left east $index [expr {max(0.0, $west_strap - $left)}]]
      lappend runs [list $right west $index [expr {max(0.0, $right - $east_strap)}]]
    }
  }
  return $runs
}

proc longest_run {runs} {
  return [tcl::mathfunc::max {*}[lmap run $runs {lindex $run 3}]]
}

# pdngen leaves out a strap that would cross the core's edge, and a pair
# cut in half there left the spine edge 5 um from its nearest VDD strap
# (bankrow-signoff-5), so every pair must lie wholly inside the core.
proc pairs_inside_core {offset} {
  global core_left core_right m5_strap_width m5_strap_spacing m5_strap_pitch
  set pair  [expr {2 * $m5_strap_width + $m5_strap_spacing}]
  set start [expr {$core_left + $offset - $m5_strap_width / 2}]
  set last  [expr {$start + floor(($core_right - $start) / $m5_strap_pitch) * $m5_strap_pitch}]
  return [expr {$start >= $core_left && $last + $pair <= $core_right}]
}

set m5_offset ""
set best_run ""
set best_clearance ""
for {set step 0} {$step * 0.01 < $m5_strap_pitch} {incr step} {
  set offset [expr {$step * 0.01}]
  set edge_clearance [pair_clearance $macro_edges $offset]
  if {$edge_clearance < $m5_edge_clearance || ![pairs_inside_core $offset]} {
    continue
  }
  set run [longest_run [rail_runs $row_spans $offset]]
  if {$best_run eq "" || $run < $best_run - 0.001
      || (abs($run - $best_run) <= 0.001 && $edge_clearance > $best_clearance)} {
    set best_run $run
    set best_clearance $edge_clearance
    set m5_offset $offset
  }
}
if {$m5_offset eq ""} {
  utl::error FLW 22 "no M5 offset keeps the pairs $m5_edge_clearance um from every macro edge"
}
utl::info FLW 21 [format "M5 pairs at offset %.2f um, %.2f um from macro edges, longest rail run %.2f um" \
  $m5_offset $best_clearance $best_run]

# The pitch and the macro edges leave some row ends far from a strap of one
# net: in bankrow-signoff-8 the VDD strap west of the port-1 macros of
# banks 1 and 3 lay past the row end, 5.1 um of rail from the next one,
# and that spot was the partition's worst VDD drop. Such an end gets one
# strap of that net of its own, over the row beside the end and clear of
# the pair's straps.
set extra_straps {}
foreach run [rail_runs $row_spans $m5_offset] {
  lassign $run end side index length
  if {$length <= $m5_extra_strap_run} {
    continue
  }
  set step [expr {$side eq "west" ? -1 : 1}]
  set centre [expr {$end + $step * ($m5_strap_width / 2 + $rail_via_overlap)}]
  set pitch_start [expr {$core_left + $m5_offset - $m5_strap_width / 2}]
  for {set tries 0} {$tries < 40} {incr tries} {
    set low  [expr {$centre - $m5_strap_width / 2 - $m5_extra_strap_spacing}]
    set high [expr {$centre + $m5_strap_width / 2 + $m5_extra_strap_spacing}]
    set place_low  [expr {fmod($low - $pitch_start + 10 * $m5_strap_pitch, $m5_strap_pitch)}]
    set pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
    set clash [expr {$place_low < $pair_width || $place_low + ($high - $low) > $m5_strap_pitch}]
    set edge_distance [tcl::mathfunc::min {*}[lmap edge $macro_edges {expr {abs($edge - $centre)}}]]
    if {!$clash && $edge_distance - $m5_strap_width / 2 >= $m5_edge_clearance} {
      break
    }
    set centre [expr {$centre + $step * 0.02}]
  }
  if {$tries == 40} {
    utl::error FLW 23 [format "no room for a strap beside the row end at %.3f um" $end]
  }
  lappend extra_straps [list [lindex $pair_nets $index] $centre]
  utl::info FLW 24 [format "%s strap at %.3f um for the row end at %.3f um, %.2f um from the pair's strap" \
    [lindex $pair_nets $index] $centre $end $length]
}

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] \
  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] \
  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_offset
foreach strap $extra_straps {
  lassign $strap net centre
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset [expr {$centre - $core_left}] -number_of_straps 1 -nets $net
}

# One M6 pair in the middle of each zone of the lane half.
set pair_height [expr {2 * $m6_strap_width + $m6_strap_spacing}]
foreach centre $zone_centres {
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -offset [expr {$centre - $pair_height / 2 - $core_bottom}] \
    -pitch $m6_strap_pitch -number_of_straps 1
}

# Regular pairs from the band region up to the north edge.
set north_start [expr {$m6_band_top + $zone_height / 2 - $pair_height / 2}]
set north_pairs [expr {int(($core_top - $north_start - $pair_height) / $m6_strap_pitch) + 1}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -offset [expr {$north_start - $core_bottom}] -pitch $m6_strap_pitch \
  -number_of_straps $north_pairs

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Macro grid
# ============================================================================

# pdngen drops the core grid's rail vias inside a macro grid's halo. With
# the row halo on the north and south edges, 27 um of one VSS rail had
# none; with it on the sides, an M5 strap that crossed a row end lost all
# its vias to the rails there, and the row ends beside banks 2 and 3 drew
# their current over 5 um of rail (IR drop VDD 1.18%, VSS 1.14% in
# bankrow-signoff-7). The macro grid has no halo: the same database with
# this grid gave VDD 0.84% and VSS 0.78% (ir-probe-1).
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ============================================================================
# Checks
# ============================================================================

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_checkpoint $::env(OUTPUT)
