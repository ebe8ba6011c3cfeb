# ============================================================================
# place.tcl: station guidance, global and detailed placement, repair
# ============================================================================

source flow/vrf/settings.tcl

open_checkpoint grid
set_parasitics
read_sdc $func_sdc
apply_dont_use

set block       [ord::get_db_block]
set report_dir  $build_dir/reports
file mkdir $report_dir

# SLVT stays out until the LVT repair has run, so it serves only the paths
# that LVT cannot close.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -buffer_cell $port_buffer_cell
buffer_ports -outputs -buffer_cell $output_buffer_cell

# ============================================================================
# Station guidance
# ============================================================================

# A station register has fixed pins at both ends: the exchange-out pin of
# its source partition drives D, and its QN output (through the inverter
# that restores the polarity) drives the exchange-in pin of its destination.
# Each register goes on the free row site nearest to its exchange-out pin,
# its inverter beside it, and both are held there while the other cells are
# placed around them; they are then released to legalization and repair.
# The vertical wire between the two pins is the same wherever the register
# sits, but beside the source pin the stations spread along the spine as
# the pins do, the partition's output sees the short load that its budget
# assumes, and the long net starts from a top driver. At the midpoints the
# 2,400 registers piled up in four bands of the spine that every through
# wire had to cross.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_partition {inst} {
  return [expr {[[$inst getMaster] getName] eq "bankrow"}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The exchange-in pin reached from a register output, directly or through
# one single-input cell, with that cell; the empty string if there is none.
proc exchange_load {output} {
  set net [$output getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[is_partition [$iterm getInst]] && [$iterm isInputSignal]} {
      return [list $iterm ""]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_partition $inst]} continue
    if {[llength [[$inst getMaster] getMTerms]] > 4} continue
    set next [output_of $inst]
    if {$next eq "" || [$next getNet] eq "NULL"} continue
    foreach load [[$next getNet] getITerms] {
      if {[is_partition [$load getInst]] && [$load isInputSignal]} {
        return [list $load $inst]
      }
    }
  }
  return ""
}

# Rows and the cells already in them (taps and end caps), by row bottom
array set row_spans {}
array set row_orient {}
array set row_used {}
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
  set row_orient([$box yMin]) [$row_object getOrient]
  set row_used([$box yMin]) {}
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[info exists row_used([$box yMin])]} {
    lappend row_used([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

proc site_is_free {y x0 x1} {
  global row_spans row_used
  if {![info exists row_spans($y)]} {
    return 0
  }
  set inside 0
  foreach span $row_spans($y) {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span $row_used($y) {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# The free place for a run of the given width nearest to (x, y), searched
# over 24 rows either side and 20 um either way.
proc nearest_free {x y width} {
  global site row
  set row_y  [expr {$y / $row * $row}]
  set left   [expr {($x - $width / 2) / $site * $site}]
  set best   ""
  set cost   0
  for {set step 0} {$step <= 48} {incr step} {
    set dy [expr {($step + 1) / 2 * ($step % 2 ? -1 : 1) * $row}]
    if {$best ne "" && abs($dy) >= $cost} break
    for {set shift 0} {$shift <= 20000 / $site} {incr shift} {
      if {$best ne "" && abs($dy) + $shift * $site >= $cost} break
      foreach sign {1 -1} {
        set x0 [expr {$left + $sign * $shift * $site}]
        if {[site_is_free [expr {$row_y + $dy}] $x0 [expr {$x0 + $width}]]} {
          set best [list $x0 [expr {$row_y + $dy}]]
          set cost [expr {abs($dy) + $shift * $site}]
          break
        }
      }
    }
  }
  return $best
}

set spine_west 0
set spine_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {![is_partition $inst]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [[$block getDieArea] xMax] / 2} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
set site [ord::microns_to_dbu $site_width]
set row  [ord::microns_to_dbu $row_height]

set guide_start [clock seconds]
set guided {}
foreach inst [$block getInsts] {
  if {![is_partition $inst]} continue
  foreach source [$inst getITerms] {
    if {![string match xout_* [[$source getMTerm] getName]]} continue
    set net [$source getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set station [$load getInst]
      if {[is_partition $station] || [[$load getMTerm] getName] ne "D"} continue
      set found [exchange_load [output_of $station]]
      if {$found eq ""} continue
      lassign $found destination inverter

      lassign [pin_center $source] x y
      set x [expr {min(max($x, $spine_west), $spine_east)}]
      set cells [concat $station $inverter]
      set width 0
      foreach cell $cells {
        incr width [[$cell getMaster] getWidth]
      }
      set spot [nearest_free $x $y $width]
      if {$spot eq ""} {
        utl::warn FLW 10 "no free site near the midpoint of [$station getName]"
        continue
      }
      lassign $spot left bottom
      lappend row_used($bottom) [list $left [expr {$left + $width}]]
      foreach cell $cells {
        $cell setOrient $row_orient($bottom)
        $cell setLocation $left $bottom
        $cell setPlacementStatus FIRM
        incr left [[$cell getMaster] getWidth]
        lappend guided $cell
      }
    }
  }
}
puts "[llength $guided] station cells placed beside their source pins in [expr {[clock seconds] - $guide_start}] s"

# ============================================================================
# Key registers
# ============================================================================

# Each partition has its own copy of the applied keys, which drives only its
# cfg_key pins. From the control strip the south partitions' pins were
# 300 um away, beyond the 450 ps input budget (vrf-signoff-2, -2.9 ps), so
# each copy is held beside its pins during global placement like a station.
# Its D input, which changes only when a configuration is applied, takes the
# long wire from the strip.
set key_registers {}
foreach inst [$block getInsts] {
  if {![regexp {^u_config_apply\.partition_key_(row|col)\\?\[([0-7])\\?\]} [$inst getName] -> kind index]
      || ![[$inst getMaster] isSequential]} continue
  set partition [$block findInst u_bankrow[expr {$index / 2}]]
  set pin [$partition findITerm "cfg_key_${kind}\[[expr {$index % 2}]\]"]
  lassign [pin_center $pin] x y
  set x [expr {min(max($x, $spine_west), $spine_east)}]
  set spot [nearest_free $x $y [[$inst getMaster] getWidth]]
  if {$spot eq ""} {
    utl::error FLW 13 "no free site near [$partition getName]/[[$pin getMTerm] getName] for [$inst getName]"
  }
  lassign $spot left bottom
  lappend row_used($bottom) [list $left [expr {$left + [[$inst getMaster] getWidth]}]]
  $inst setOrient $row_orient($bottom)
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  lappend guided $inst
  lappend key_registers $inst
}
if {[llength $key_registers] != 16} {
  utl::error FLW 14 "[llength $key_registers] partition key registers found, not 16"
}
puts "[llength $key_registers] key registers placed beside their partition pins"

# ============================================================================
# Control region
# ============================================================================

# The other registers of the command, decoder, configuration and reset logic
# are kept in the strip above the north partitions, under the ports that feed
# them and clear of the spine, whose tracks the exchange needs (in the spine
# they overflowed it at its north end). The strip reaches a third of a
# partition width either side of the spine. The region admits other cells,
# so repair buffers and the logic between the registers settle freely.
set control_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(command|decoder|config|config_apply|inflight|reset)\.} [$inst getName]]
      && [[$inst getMaster] isSequential] && $inst ni $key_registers} {
    lappend control_registers $inst
  }
}
set partition_top 0
set partition_width 0
foreach inst [$block getInsts] {
  if {![is_partition $inst]} continue
  set partition_top   [expr {max($partition_top, [[$inst getBBox] yMax])}]
  set partition_width [[$inst getBBox] getDX]
}
set control_top    [[$block getCoreArea] yMax]
set control_bottom [expr {$partition_top + [ord::microns_to_dbu $partition_halo_y]}]
set control_west   [expr {$spine_west - $partition_width / 3}]
set control_east   [expr {$spine_east + $partition_width / 3}]
set control_region [odb::dbRegion_create $block control]
$control_region setRegionType INCLUSIVE
odb::dbBox_create $control_region $control_west $control_bottom $control_east $control_top
set control_group [odb::dbGroup_create $control_region control]
foreach inst $control_registers {
  $control_group addInst $inst
}
puts [format "%d control registers in (%.1f, %.1f) - (%.1f, %.1f) um" [llength $control_registers] \
  [ord::dbu_to_microns $control_west] [ord::dbu_to_microns $control_bottom] \
  [ord::dbu_to_microns $control_east] [ord::dbu_to_microns $control_top]]

# ============================================================================
# Global placement
# ============================================================================

global_placement -density 0.60 -pad_left 1 -pad_right 1

foreach cell $guided {
  $cell setPlacementStatus PLACED
}

# ============================================================================
# Repair and legalization
# ============================================================================

# scan_en is constant in functional mode and would be left as one long
# unbuffered net, so its case analysis is lifted while the nets are repaired
# for slew and load. The margin keeps the slews under the limit after
# legalization moves the cells.
# Nets longer than the repeater distance get buffers along their length:
# a station's inverter drove up to 280 um of spine wire with 500 ps of slew
# at SS (vrf-signoff-1), which the placement estimate did not show.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# The exchange nets into the partitions are repaired last, from the small
# buffers alone. Their paths kept 340 to 560 ps of setup slack at SS in
# release 1.3, and a large repeater draws its internal power on every
# toggle of the data (power-breakdown-1).
set exchange_nets {}
foreach inst [$block getInsts] {
  if {![is_partition $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[string match xin_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend exchange_nets [$iterm getNet]
    }
  }
}
foreach net $exchange_nets {
  $net setDoNotTouch 1
}
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
foreach net $exchange_nets {
  $net setDoNotTouch 0
}
set large_buffers {}
foreach cell [get_lib_cells BUF*_ASAP7_75t_L] {
  if {[get_name $cell] ni $repeater_cells} {
    lappend large_buffers $cell
  }
}
set_dont_use $large_buffers
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
unset_dont_use $large_buffers
apply_dont_use
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
utl::info FLW 58 "[llength $exchange_nets] exchange nets repaired with [join $repeater_cells {, }]"

set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

tee -file $report_dir/place_lvt.rpt -quiet {report_tns}
tee -file $report_dir/place_lvt.rpt -append -quiet {report_wns}

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
apply_dont_use
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# ============================================================================
# Checks and reports
# ============================================================================

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
tee -file $report_dir/place_timing.rpt -quiet {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
}
tee -file $report_dir/place_checks.rpt -quiet {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set cell_area  0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
set row_area 0.0
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

set core     [$block getCoreArea]
set summary  [open $report_dir/place_summary.rpt w]
foreach line [list \
  [format "placed top cells          %d, %d of them SLVT (%.1f%%)" $cell_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}]] \
  [format "top cell area             %.1f um2" $cell_area] \
  [format "row area outside blocks   %.1f um2" $row_area] \
  [format "utilization of the rows   %.1f%%" [expr {100.0 * $cell_area / $row_area}]] \
  [format "setup WNS at SS           %.1f ps" [worst_slack -max]] \
  [format "setup TNS at SS           %.1f ps" [total_negative_slack -max]]] {
  puts $line
  puts $summary $line
}
close $summary

save_checkpoint place
