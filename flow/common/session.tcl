# ============================================================================
# session.tcl: OpenROAD session, checkpoints and flow stops
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/short_wires.tcl

set_thread_count $::env(NUM_CORES)

set design      $::env(DESIGN)
set level_dir   $::env(LEVEL_DIR)
set report_dir  $level_dir/reports
set sdc_file    $::env(SDC_FILE)
set corners     [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set flavours    $default_flavours
file mkdir $report_dir

source $::env(FLOW_DIR)/$design/settings.tcl

# ============================================================================
# Reading
# ============================================================================

# Cell libraries come first, so the session counts in their ps and fF.
proc read_libraries {} {
  global corners flavours macro_lib platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour $flavours {
      foreach lib [cell_liberty_files $corner $flavour] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $macro_lib
  }
}

proc read_physical {} {
  global tech_lef flavours tap_flavour macro_lef
  read_lef $tech_lef
  foreach flavour $flavours {
    read_lef [cell_lef_file $flavour]
  }
  if {$tap_flavour ni $flavours} {
    read_lef [cell_lef_file $tap_flavour]
  }
  read_lef $macro_lef
}

proc open_netlist {netlist} {
  global design
  read_physical
  read_libraries
  read_verilog $netlist
  link_design $design
}

proc open_checkpoint {checkpoint} {
  read_libraries
  read_db $checkpoint
}

proc save_checkpoint {checkpoint} {
  write_db $checkpoint.tmp
  file rename -force $checkpoint.tmp $checkpoint
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

# A constraint that matches nothing stops the flow. With a file name, the
# constraints are also written out as read, before the flow's own changes.
proc read_constraints {{written ""}} {
  global sdc_file
  tee -variable sdc_log [list read_sdc $sdc_file]
  set misses {}
  foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|matched no|no .* matched|unknown} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses]} {
    utl::error FLW 1 "[llength $misses] constraints match nothing: [join $misses {; }]"
  }
  if {$written ne ""} {
    write_sdc -no_timestamp $written
  }

  # The flow leaves the scan enable free, so its net is buffered and shift
  # paths get hold repair; sign-off holds it low in func and times it in
  # shift mode on the 10 ns clock. It only switches around a shift at
  # 100 MHz, so its setup here counts ten functional cycles and its hold
  # stays at the launch edge.
  if {[llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
  }
}

# The platform's layer values; clock nets are estimated on M5, whose
# resistance is far below the platform's average.
proc set_parasitics {} {
  global platform_dir min_routing_layer max_routing_layer min_clock_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
}

# Extraction with the kit's rules. The timer reads the result back from the
# SPEF, at every corner: extraction alone leaves the nets unannotated.
proc extract_wires {spef} {
  global platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc set_cell_limits {} {
  global dont_use_patterns
  set_dont_use $dont_use_patterns
}

# ============================================================================
# Flow stops
# ============================================================================

# Unconstrained endpoints, unclocked registers and loops stop the flow.
proc check_constraints {} {
  global report_dir
  tee -quiet -variable setup_log {
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
      -no_clock -unconstrained_endpoints -loops -generated_clocks
  }
  set channel [open $report_dir/check_setup.rpt w]
  puts $channel $setup_log
  close $channel
  if {[string trim $setup_log] ne ""} {
    utl::error FLW 2 "check_setup found problems, see $report_dir/check_setup.rpt"
  }
}

# Supply pins of every cell, those added since the last stage included.
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

# Every supply pin of every instance is on a supply net of its kind.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 3 "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
  }
}

# Every macro is placed, fixed, inside the core, on the manufacturing grid
# and apart from the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      utl::error FLW 4 "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach value [lrange $corners 0 1] {
      if {$value % $grid} {
        utl::error FLW 5 "macro $name is off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 6 "macro $name lies outside the core"
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        utl::error FLW 7 "macros $name and $other overlap"
      }
    }
    lappend boxes $name $corners
  }
}

# ============================================================================
# Reports
# ============================================================================

proc report_stage {stage} {
  global report_dir
  file delete $report_dir/$stage.rpt
  foreach command {
    {report_design_area}
    {report_tns}
    {report_wns}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
      -fields {slew capacitance fanout} -digits 1}
  } {
    tee -file $report_dir/$stage.rpt -append -quiet $command
  }
  report_wns
  report_tns
}

# Worst slack and total negative slack of setup and hold at each corner.
proc report_corners {stage} {
  global report_dir corners
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::format_time [sta::worst_slack_scene $scene $side] 1]
      set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]
      lappend lines [format "%-6s %-5s worst %8s ps  total %10s ps" $corner $check $worst $total]
    }
  }
  set channel [open $report_dir/${stage}_corners.rpt w]
  puts $channel [join $lines "\n"]
  close $channel
  foreach line $lines {
    utl::info FLW 52 "$stage $line"
  }
}

# Skew and insertion delay of the clock tree at each corner: the registers'
# own arrivals first (macros and clock gates left out), then the timer's
# skew over every clock check.
proc report_clock_tree {stage} {
  global report_dir corners
  set file $report_dir/${stage}_clock.rpt
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin times} $pins {
      dict for {corner time} $times {
        dict lappend arrivals $corner [expr {$time * 1e12}]
      }
    }
  }
  set channel [open $file w]
  dict for {corner times} $arrivals {
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-6s registers %5d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
      $corner [llength $times] [lindex $times 0] $mean [lindex $times end] \
      [expr {[lindex $times end] - [lindex $times 0]}]]
    puts $channel $line
    utl::info FLW 53 "$stage $line"
  }
  close $channel
  foreach corner $corners {
    foreach command [list \
      [list report_clock_skew -setup -scenes $corner -digits 1] \
      [list report_clock_skew -hold -scenes $corner -digits 1] \
      [list report_clock_latency -scenes $corner -digits 1]] {
      set channel [open $file a]
      puts $channel "== $corner: [lrange $command 0 1]"
      close $channel
      tee -file $file -append -quiet $command
    }
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cell counts by threshold flavour, taps and macros left out. SLVT may take
# at most 28% of the cells.
set max_slvt_share 0.28

proc report_flavours {} {
  global max_slvt_share
  global report_dir
  array set count {L 0 SL 0 R 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> tag]} {
      incr count($tag)
      incr total
    }
  }
  set lines {}
  foreach tag {L SL R} {
    lappend lines [format "%-3s %6d  %5.1f%%" $tag $count($tag) [expr {100.0 * $count($tag) / max($total, 1)}]]
  }
  set channel [open $report_dir/flavours.rpt w]
  puts $channel [join $lines "\n"]
  close $channel
  utl::info FLW 50 "cells by flavour: [join $lines {, }]"
  set share [expr {double($count(SL)) / max($total, 1)}]
  if {$share > $max_slvt_share} {
    utl::error FLW 51 [format "SLVT holds %.1f%% of the cells" [expr {100.0 * $share}]]
  }
  return $share
}
