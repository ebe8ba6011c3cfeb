# ============================================================================
# settings.tcl: top level libraries, views and outline settings
# ============================================================================

source flow/common/kit.tcl

set build_dir    $::env(VRF_BUILD)
set bankrow_lef  $::env(BANKROW_LEF)
set func_sdc     constraints/vrf.func.sdc

# ============================================================================
# Outline
# ============================================================================

# The die is built around the partition's own outline: two columns of
# partitions, a spine between them, a channel between the two partitions of
# a column and margins at every edge. Each figure is rounded to whole sites
# and pairs of rows in floorplan.tcl.
set lane_margin     5.0
set spine_width     40.0
set channel_height  9.8
set end_margin      5.0
set control_height  15.0

# Partition number to place and orientation. The master is drawn for the
# north-west corner, lanes west and spine east.
array set partition_column {0 0  1 1  2 0  3 1}
array set partition_row    {0 1  1 1  2 0  3 0}
array set partition_orient {0 R0 1 MY 2 MX 3 R180}

# Every port and every scan port added later is buffered beside its pin.
# Outputs take the small buffer: their paths kept 151 ps of setup slack at
# SS on release 1.3. The inputs feed the partitions' lane budgets, which
# kept 15.8 ps.
set port_buffer_cell   BUFx4_ASAP7_75t_L
set output_buffer_cell BUFx2_ASAP7_75t_L

# Longest wire without a repeater, for M5 and M7 at SS with the coupling of
# the spine's buses (specification, section on the spine's wires)
set max_wire_length 100

# Repeaters of the exchange nets into the partitions
set repeater_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# Rows stop short of the partitions so that no top cell abuts their pins.
set partition_halo_x 1.08
set partition_halo_y 0.54

# ============================================================================
# Libraries and views
# ============================================================================

suppress_message STA 1212

# The partition's views: its abstract and one timing model a corner, each
# written in a session of its own. Stages up to placement read the slow
# corner alone; the tree, its repair and routing read slow and fast.
set bankrow_lib(slow)    $::env(BANKROW_LIB_SLOW)
set bankrow_lib(fast)    [expr {[info exists ::env(BANKROW_LIB_FAST)] ? $::env(BANKROW_LIB_FAST) : ""}]
set bankrow_lib(typical) [expr {[info exists ::env(BANKROW_LIB_TYPICAL)] ? $::env(BANKROW_LIB_TYPICAL) : ""}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]

# RVT is read for the tap cell and for the port driver that the constraints
# name, and is kept out of every repair.
proc read_libraries {} {
  global default_flavours library_dir bankrow_lib corners corner_tag
  if {$corners eq "slow"} {
    foreach flavour $default_flavours {
      foreach lib [cell_liberty_files slow $flavour] {
        read_liberty $lib
      }
    }
    read_liberty $library_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    read_liberty $bankrow_lib(slow)
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    if {$bankrow_lib($corner) eq ""} {
      utl::error FLW 100 "no $corner timing view of the partition"
    }
    foreach flavour $default_flavours {
      foreach lib [cell_liberty_files $corner $flavour] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner \
      $library_dir/asap7sc7p5t_INVBUF_RVT_$corner_tag($corner)_nldm_220122.lib.gz
    read_liberty -corner $corner $bankrow_lib($corner)
  }
}

# The global router takes every layer above a macro obstruction as blocked
# wherever that obstruction lies, so the partition's M6 shapes would close
# M7 over all four partitions, where the top's north-south wires must run
# (M7 over one M6 strap lost its whole gcell row). The top therefore reads
# the partition's abstract without its M6 obstructions and places the same
# shapes as routing blockages of its own, which block M6 alone, for the
# global and the detailed router alike. The routing abstract is written
# beside the checkpoints and is the one sign-off reads.
set routing_abstract $build_dir/bankrow_routing.lef

proc write_routing_abstract {} {
  global bankrow_lef routing_abstract
  set channel [open $bankrow_lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set shapes {}
  set in_obs 0
  set layer ""
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $words eq "END"} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
      if {$layer eq "M6"} {
        continue
      }
    } elseif {$in_obs && $layer eq "M6"} {
      if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $words -> x0 y0 x1 y1]} {
        lappend shapes [list $x0 $y0 $x1 $y1]
      }
      continue
    }
    lappend kept $line
  }
  set channel [open $routing_abstract.tmp w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  file rename -force $routing_abstract.tmp $routing_abstract
  return $shapes
}

proc read_physical {} {
  global tech_lef routing_abstract
  read_lef $tech_lef
  foreach flavour {LVT SLVT RVT} {
    read_lef [cell_lef_file $flavour]
  }
  read_lef $routing_abstract
}

proc apply_dont_use {} {
  global dont_use_patterns
  foreach pattern [concat $dont_use_patterns {*_ASAP7_75t_R DFFHQNx2* DFFHQNx3*}] {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc open_checkpoint {name} {
  global build_dir
  read_libraries
  read_db $build_dir/$name.odb
}

proc save_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

# ============================================================================
# Parasitics and layers
# ============================================================================

set signal_layers M2-M7
set clock_layers  M4-M7

# The kit gives M8 and M9 no resistance, which stops power grid analysis.
# These are the extraction rules' values.
proc set_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ============================================================================
# Constraints
# ============================================================================

# A constraint that matches nothing stops the flow. After placement the scan
# enable is left free so that the shift paths get hold repair; it switches
# only around a shift at 100 MHz, so its setup counts ten cycles of clk
# (five of axi_clk) and its hold stays at the launch edge.
proc read_constraints {} {
  global func_sdc
  tee -quiet -variable sdc_log [list read_sdc $func_sdc]
  set misses {}
  foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|matched no|no .* matched|unknown} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses]} {
    utl::error FLW 101 "[llength $misses] constraints match nothing: [join $misses {; }]"
  }
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path -setup -end 10 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold  -end 9  -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -setup -end 5  -from [get_ports scan_en] -to [get_clocks axi_clk]
  set_multicycle_path -hold  -end 4  -from [get_ports scan_en] -to [get_clocks axi_clk]
}

# ============================================================================
# Clock tree
# ============================================================================

set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# A group of registers on a clock net (within the radius of its first
# register) that lies farther than the reach from the net's driver gets a
# buffer of its own at its centre: 55 um to 16 registers gave 85.5 ps of
# clock slew at TT (vrf-signoff-3), 80 um to 4 registers 70 ps, against
# the 60 ps limit.
set clock_leaf_reach   25.0
set clock_group_radius 10.0
set clock_group_buffer BUFx8_ASAP7_75t_L

# Gated trees of at most 96 registers within 40 um (width plus height) get
# one BUFx8 leaf for every 32 registers below their first buffer. The
# stations' trees give up their former latency: a later station would move
# the top's register mean, from which the port delays count, further after
# the partitions' (vrf-power-trial-4 passed sign-off this way).
set small_tree_sinks       96
set small_tree_extent      40.0
set small_tree_leaf_size   32
set small_tree_leaf_extent 40.0
set small_tree_leaf_buffer BUFx8_ASAP7_75t_L
set small_tree_delay_buffer BUFx4_ASAP7_75t_L
set small_tree_keep_latency 0

# The partitions' clock pins are fed by a branch of their own from the clock
# port, and every register tree is delayed to the partitions' own insertion
# delay, the mean clock latency of their registers. Delay chains use the
# small buffer.
set partition_clock_buffer BUFx12_ASAP7_75t_L
set delay_buffer           BUFx4_ASAP7_75t_L

# Repair after the tree with both corners loaded. The hold margin covers
# the move from placement estimates to extracted wires.
set setup_margin        10
set hold_margin         10
set hold_buffer_percent 40

# ============================================================================
# Routing
# ============================================================================

set route_threads           8
set route_end_iteration     64
# The hold margin on extracted wires covers the partition's views, which
# read exchange-out hold about 6 ps better than flat timing (flat-vs-views-1).
set route_repair_rounds     3
set route_hold_margin       12
set route_electrical_margin 5

# Hold repair may use the kit's hold buffers (HB1 to HB4), which the
# platform's list of barred cells would keep out: one of them stands for
# two or three plain buffers on an exchange input.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The spine's own cells are sparse (a tenth of its rows), so its vertical
# layers keep nearly all their tracks for the through traffic; M2 keeps a
# margin for pin access. M6 and M7 are the top's alone above the partitions.
set route_adjustments {
  M2  0.30
  M3  0.10
  M4  0.15
  M5  0.05
  M6  0.00
  M7  0.00
}

# ============================================================================
# Reports
# ============================================================================

# Worst slack and total negative slack of setup and hold at each corner
proc report_corners {stage} {
  global build_dir corners
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::format_time [sta::worst_slack_scene $scene $side] 1]
      set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]
      lappend lines [format "%-6s %-5s worst %8s ps  total %10s ps" $corner $check $worst $total]
    }
  }
  set channel [open $build_dir/reports/${stage}_corners.rpt w]
  puts $channel [join $lines "\n"]
  close $channel
  foreach line $lines {
    utl::info FLW 110 "$stage $line"
  }
}

proc report_stage {stage} {
  global build_dir
  set file $build_dir/reports/$stage.rpt
  file delete $file
  foreach command {
    {report_design_area}
    {report_tns}
    {report_wns}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
      -fields {slew capacitance fanout} -digits 1}
    {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
      -fields {slew capacitance fanout} -digits 1}
  } {
    tee -file $file -append -quiet $command
  }
}

# Cell counts by threshold flavour, partitions, taps and fill left out.
# SLVT may take at most 28% of the cells.
proc report_flavours {stage} {
  global build_dir
  array set count {L 0 SL 0 R 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> tag]} {
      incr count($tag)
      incr total
    }
  }
  set line [format "cells %d: LVT %d, SLVT %d (%.1f%%), RVT %d" $total $count(L) $count(SL) \
    [expr {100.0 * $count(SL) / max($total, 1)}] $count(R)]
  set channel [open $build_dir/reports/${stage}_flavours.rpt w]
  puts $channel $line
  close $channel
  utl::info FLW 111 "$stage $line"
  if {$count(SL) > 0.28 * $total} {
    utl::error FLW 112 "SLVT holds more than 28% of the cells"
  }
}

# ============================================================================
# Fill
# ============================================================================

# Fillers of each flavour: the filler placer matches the implant of the
# cells on either side of a gap.
set fill_cells {
  FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_R
}
