# ============================================================================
# floorplan.tcl: top die, partitions, rows, pins and taps
# ============================================================================

source flow/vrf/settings.tcl

set partition_m6_shapes [write_routing_abstract]
read_physical
read_libraries
read_verilog $build_dir/synth.v
link_design vrf
read_sdc $func_sdc
apply_dont_use

set block [ord::get_db_block]

# ============================================================================
# Partitions
# ============================================================================

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bankrow"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "expected four bankrow partitions, found [llength $partitions]"
}

set master           [[lindex $partitions 0] getMaster]
set partition_width  [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]
set pair_height      [expr {2 * $row_height}]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ============================================================================
# Outline
# ============================================================================

set west_x    [snap_up $lane_margin $site_width]
set east_x    [snap_up [expr {$west_x + $partition_width + $spine_width}] $site_width]
set die_width [snap_up [expr {$east_x + $partition_width + $lane_margin}] $site_width]

set south_y    [snap_up $end_margin $pair_height]
set north_y    [snap_down [expr {$south_y + $partition_height + $channel_height}] $pair_height]
set die_height [snap_up [expr {$north_y + $partition_height + $control_height}] $pair_height]

# Rows start one row pair inside the north and south edges, so that the
# outer rails lie wholly inside the die and reach the M7 straps.
initialize_floorplan \
  -die_area  "0 0 $die_width $die_height" \
  -core_area "0 $pair_height $die_width [expr {$die_height - $pair_height}]" \
  -site      $site_name
make_routing_tracks
set_parasitics

puts [format "partition %.3f x %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height $die_width $die_height]
puts [format "spine %.3f um, channel %.3f um, lane margins %.3f um, end margins %.3f and %.3f um" \
  [expr {$east_x - $west_x - $partition_width}] \
  [expr {$north_y - $south_y - $partition_height}] $west_x \
  $south_y [expr {$die_height - $north_y - $partition_height}]]

# ============================================================================
# Partition placement
# ============================================================================

# Each partition row takes the position, within one common track period
# above its planned place, that puts the most pin shapes on the top's
# tracks; x stays on the site grid. With the M6 tracks of make_routing_tracks
# every pin shape of both rows can be on track.
proc best_track_y {master orient planned_y} {
  set block   [ord::get_db_block]
  set height  [$master getHeight]
  set planned [ord::microns_to_dbu $planned_y]
  set shapes  {}
  set window  1
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} continue
        lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin lines step
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$orient in {MX R180}} {
          set center [expr {$height - $center}]
        }
        lappend shapes $center $origin $step
        set a $window
        set b $step
        while {$b} {
          lassign [list $b [expr {$a % $b}]] a b
        }
        set window [expr {$window * $step / $a}]
      }
    }
  }
  set counts [dict create]
  foreach {center origin step} $shapes {
    set y [expr {$planned + ($origin - $center - $planned) % $step}]
    for {} {$y < $planned + $window} {incr y $step} {
      dict incr counts $y
    }
  }
  set best_y     $planned
  set best_count 0
  foreach y [lsort -integer [dict keys $counts]] {
    if {[dict get $counts $y] > $best_count} {
      set best_y     $y
      set best_count [dict get $counts $y]
    }
  }
  return [list [ord::dbu_to_microns $best_y] $best_count [expr {[llength $shapes] / 3}]]
}

foreach row {0 1} {
  set planned_y [expr {$row ? $north_y : $south_y}]
  set orient    [expr {$row ? "R0" : "MX"}]
  lassign [best_track_y $master $orient $planned_y] row_y($row) on_track shapes
  puts [format "partition row %d at y %.3f um, %d of %d pin shapes on track" \
    $row $row_y($row) $on_track $shapes]
}

foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> number
  set x [expr {$partition_column($number) ? $east_x : $west_x}]
  set y $row_y($partition_row($number))
  place_inst -name [$inst getName] -location "$x $y" \
    -orientation $partition_orient($number) -status FIRM
}

# ============================================================================
# Partition M6 shapes
# ============================================================================

# The partition's own M6 wires and straps as routing blockages of the
# top, shape for shape, in each partition's orientation.
set m6_layer [[ord::get_db_tech] findLayer M6]
set width    [$master getWidth]
set height   [$master getHeight]
foreach inst $partitions {
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  foreach shape $partition_m6_shapes {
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
  }
}
puts "[llength $partition_m6_shapes] M6 shapes of the partition placed as blockages at each of [llength $partitions] partitions"

set channel [expr {$row_y(1) - $row_y(0) - $partition_height}]
if {$channel > 10.0} {
  error [format "channel between the partitions of a column is %.3f um, above 10 um" $channel]
}

# ============================================================================
# Tie cells
# ============================================================================

repair_tie_fanout -separation 2 [get_lib_pins $tie_low_cell/L]
repair_tie_fanout -separation 2 [get_lib_pins $tie_high_cell/H]

# ============================================================================
# Lane ports
# ============================================================================

# Each lane port sits on the die edge at the height and on the layer of the
# partition pin that it feeds or reads.
set lane_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match lane_* $name]} continue

  set partition_iterm ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bankrow"} {
      set partition_iterm $iterm
    }
  }
  if {$partition_iterm eq ""} {
    error "lane port $name reaches no partition pin"
  }

  set box   [$partition_iterm getBBox]
  set layer [[lindex [[lindex [[$partition_iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set y     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x     [expr {[ord::dbu_to_microns [$box xMin]] < $die_width / 2 ? 0 : $die_width}]
  place_pin -pin_name $name -layer [$layer getName] -location "$x $y" \
    -pin_size "0.240 $width" -force_to_die_boundary
  incr lane_count
}
puts "$lane_count lane ports placed"

# ============================================================================
# North edge ports
# ============================================================================

# Commands enter over the west half of the spine, AXI4-Lite over the east
# half, clocks, resets and scan between them, all above the decoder.
set spine_west [expr {$west_x + $partition_width + 1.0}]
set spine_east [expr {$east_x - 1.0}]
set third      [expr {($spine_east - $spine_west) / 3}]

set command_ports {}
set axi_ports     {}
set control_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match lane_* $name]} continue
  if {[string match cmd_* $name]} {
    lappend command_ports $name
  } elseif {[string match axi_* $name] && $name ne "axi_clk" && $name ne "axi_rst_n"} {
    lappend axi_ports $name
  } else {
    lappend control_ports $name
  }
}

set_io_pin_constraint -pin_names $command_ports \
  -region [format "top:%.3f-%.3f" $spine_west [expr {$spine_west + $third}]]
set_io_pin_constraint -pin_names $control_ports \
  -region [format "top:%.3f-%.3f" [expr {$spine_west + $third}] [expr {$spine_east - $third}]]
set_io_pin_constraint -pin_names $axi_ports \
  -region [format "top:%.3f-%.3f" [expr {$spine_east - $third}] $spine_east]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Rows and taps
# ============================================================================

tapcell \
  -distance        25 \
  -tapcell_master  $tap_cell \
  -endcap_master   $tap_cell \
  -halo_width_x    $partition_halo_x \
  -halo_width_y    $partition_halo_y

report_design_area
save_checkpoint floorplan
