# ============================================================================
# views.tcl: vrf hand-off timing model, abstract and constraints
# ============================================================================

source flow/vrf/settings.tcl

set view      $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

if {$view ni {timing constraints abstract}} {
  utl::error FLW 150 "no view named $view"
}
if {[llength $corners] != 1} {
  utl::error FLW 151 "views are written one corner a session, got $corners"
}
set tag $corner_tag($corners)

open_checkpoint final
set_parasitics

# For the timing models, min analysis reads the partition's minimum library,
# whose clock to output arcs follow the earliest path in the partition (its
# views.tcl), so that the top's minimum library below counts the
# partition's own spread as well.
if {$view eq "timing"} {
  if {![info exists ::env(BANKROW_LIB_MIN)] || ![file exists $::env(BANKROW_LIB_MIN)]} {
    utl::error FLW 162 "no minimum library of the partition at this corner (BANKROW_LIB_MIN)"
  }
  if {$corners eq "slow"} {
    read_liberty -min $::env(BANKROW_LIB_MIN)
  } else {
    read_liberty -corner $corners -min $::env(BANKROW_LIB_MIN)
  }
}
set ::clock_tree_built 1

# ============================================================================
# Timing model and parasitics
# ============================================================================

if {$view eq "timing"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/vrf_$tag.spef
  read_spef $views_dir/vrf_$tag.spef

  # write_timing_model adds an input's driving cell to every arc from that
  # input, and a clock port's driver to every arc of its clock, so the port
  # drivers of the functional constraints are skipped in this session. It
  # also adds an input's port load to the pin's capacitance, which the
  # chip's wiring then counts a second time (clk read 7.7 fF, where its net
  # presents 3.4 fF in flat timing), so the inputs' loads are skipped too.
  proc set_driving_cell {args} {}
  proc set_load {args} {
    foreach port [lindex $args end] {
      if {[get_property $port direction] ne "input"} {
        sta::set_load {*}$args
        return
      }
    }
  }
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]

  # The model carries the tree's insertion delay. The chip adds its own
  # source latency, the axi_clk window of the constraints included.
  set_clock_latency -source 0 [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name vrf_$tag -cell_name vrf $views_dir/vrf_$tag.lib

  # write_timing_model leaves out the timing derates, so every setup and
  # hold arc lacks the top's own 5% on its inner clock and data paths. As
  # in the partition's views, with the inner clock path taken as the mean
  # register latency L of the arc's clock, an arc v becomes 1.05 v + 0.1 L
  # for setup and 0.95 v + 0.1 L for hold. An arc that ends in a partition
  # gets the same L, although the partition's views derate its own tree
  # already, so such arcs (lane_wr_*, scan_in) are pessimistic by about a
  # tenth of the partition's insertion delay.
  set ocv_derate 0.05
  foreach clock {clk axi_clk} {
    set latency($clock) [mean_clock_arrival $clock]
    if {$latency($clock) <= 0} {
      utl::error FLW 153 "mean register latency of $latency($clock) on $clock: the clock is not propagated"
    }
  }
  utl::info FLW 154 [format "mean register latency %.1f ps on clk, %.1f ps on axi_clk" $latency(clk) $latency(axi_clk)]

  set channel [open $views_dir/vrf_$tag.lib r]
  set model [read $channel]
  close $channel

  set check ""
  set related ""
  set derated 0
  set lines {}
  foreach line [split $model "\n"] {
    if {[regexp {^\s*timing\(\)} $line]} {
      set check ""
      set related ""
    }
    regexp {related_pin : "([^"]+)";} $line -> related
    regexp {timing_type : (setup|hold)_rising;} $line -> check
    if {$check ne "" && [regexp {values\(} $line]} {
      if {![info exists latency($related)]} {
        utl::error FLW 155 "$check arc related to '$related', which is no clock of the top"
      }
      if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
        utl::error FLW 156 "$check table of $related not on one line: $line"
      }
      set sign [expr {$check eq "setup" ? 1 : -1}]
      set values {}
      foreach value [split $numbers ","] {
        lappend values [format "%.4f" [expr {(1 + $sign * $ocv_derate) * $value + 2 * $ocv_derate * $latency($related)}]]
      }
      set line "$head[join $values {, }]$tail"
      incr derated
    }
    lappend lines $line
  }
  if {$derated == 0} {
    utl::error FLW 157 "no setup or hold arc found in the model to derate"
  }
  set channel [open $views_dir/vrf_$tag.lib w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  set lines_derated $lines
  utl::info FLW 158 "$derated setup and hold tables derated"

  # Minimum library
  # A Liberty arc holds one table, and write_timing_model fills each clock
  # to output arc from the latest path to the output, so a hold check at
  # that output would read the longest path. A second library, read for
  # min analysis, lowers each arc by the spread between the latest and the
  # earliest path from the arc's clock, measured here without derates.
  unset_timing_derate
  set spreads [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock {clk axi_clk} {
      foreach edge {rise fall} {
        set arrival {}
        foreach side {max min} {
          set path_ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side]
          if {[llength $path_ends]} {
            lappend arrival [sta::time_sta_ui [[lindex $path_ends 0] data_arrival_time]]
          }
        }
        if {[llength $arrival] == 2} {
          dict set spreads $name $clock $edge [expr {max(0.0, [lindex $arrival 0] - [lindex $arrival 1])}]
        }
      }
    }
  }

  set pin ""
  set check ""
  set related ""
  set table ""
  set lowered 0
  set largest 0.0
  set lines {}
  foreach line $lines_derated {
    if {[regexp {^library \((\S+)\)(.*)$} $line -> library rest]} {
      set line "library (${library}_min)$rest"
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
      set check ""
      set related ""
      set table ""
    }
    regexp {related_pin : "([^"]+)";} $line -> related
    regexp {timing_type : (rising_edge);} $line -> check
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
    if {$check eq "rising_edge" && $table in {cell_rise cell_fall} \
          && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      if {![dict exists $spreads $pin $related $edge]} {
        utl::error FLW 159 "no $edge path from $related to $pin for its minimum arc"
      }
      set spread [dict get $spreads $pin $related $edge]
      set values {}
      foreach value [split $numbers ","] {
        lappend values [format "%.4f" [expr {$value - $spread}]]
      }
      set line "$head[join $values {, }]$tail"
      set largest [expr {max($largest, $spread)}]
      incr lowered
    }
    lappend lines $line
  }
  if {$lowered == 0} {
    utl::error FLW 160 "no clock to output arc found for the minimum library"
  }
  set channel [open $views_dir/vrf_${tag}_min.lib w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  utl::info FLW 161 [format "%d delay tables lowered for min analysis, by up to %.1f ps" $lowered $largest]
}

# ============================================================================
# Constraints as read
# ============================================================================

if {$view eq "constraints"} {
  read_spef $build_dir/vrf_SS.spef
  set mode $::env(MODE)
  read_sdc constraints/vrf.$mode.sdc
  write_sdc -no_timestamp $views_dir/vrf.$mode.sdc
}

# ============================================================================
# Abstract
# ============================================================================

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/vrf.full.lef

  # The block takes every metal layer (signals up to M7, supply on M8 and
  # M9), so each one is obstructed over the whole die. The tool bloats only
  # to the bounding box of the shapes, which leaves a strip free along the
  # south edge. Implant layers are left out.
  set die      [[ord::get_db_block] getDieArea]
  set units    [[ord::get_db_block] getDbUnitsPerMicron]
  set die_rect [format "RECT 0 0 %.3f %.3f ;" \
    [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
  set tech     [ord::get_db_tech]
  set input    [open $views_dir/vrf.full.lef]
  set output   [open $views_dir/vrf.lef.tmp w]
  set in_obs   0
  set layers   {}
  foreach line [split [read $input] "\n"] {
    set words [string trim $line]
    if {!$in_obs} {
      puts $output $line
      set in_obs [expr {$words eq "OBS"}]
      continue
    }
    if {$words eq "END"} {
      set in_obs 0
      puts $output $line
    } elseif {[regexp {^LAYER\s+(\S+)} $words -> layer]
              && [[$tech findLayer $layer] getType] eq "ROUTING"} {
      puts $output "    LAYER $layer ;"
      puts $output "      $die_rect"
      lappend layers $layer
    }
  }
  close $input
  close $output
  file rename -force $views_dir/vrf.lef.tmp $views_dir/vrf.lef
  file delete $views_dir/vrf.full.lef
  utl::info FLW 152 "abstract written, whole-die obstructions on [join $layers {, }]"
}
