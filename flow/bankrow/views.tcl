# ============================================================================
# views.tcl: bankrow hand-off views at one corner
# ============================================================================

source $::env(FLOW_DIR)/common/session.tcl

# One corner a session: with several loaded, every timing model gets the
# slow corner's clock to output.
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  utl::error FLW 90 "views are written one corner a session, got $corners"
}
set tag $corner_tag($corner)

open_checkpoint $::env(INPUT)

# write_timing_model counts the clock port's driving cell into every arc,
# so the constraints are read without the port drivers.
set ::timing_model_view 1
set ::clock_tree_built 1
read_constraints
set_parasitics

# Without drivers every input would be modelled at an ideal slew, while the
# top's spine nets reach the partition far slower (setup 20 to 45 ps
# optimistic in flat-vs-views-2). The setup arcs are therefore written at
# the kit's slew limit of 320 ps, which the top must meet at every pin; the
# hold arcs keep the ideal slew, the earlier case.
set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_transition -max 320 $data_inputs
set_input_transition -min 0 $data_inputs

# ============================================================================
# Parasitics and timing model
# ============================================================================

extract_wires $level_dir/${design}_$tag.spef

# The model carries the tree's insertion delay; no source latency is added.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$tag -cell_name $design $level_dir/${design}_$tag.lib

# ============================================================================
# Mean register latency
# ============================================================================

# The model gives the shortest and longest tree paths only. The far
# registers' own buffers lengthen the longest, so their midpoint lay 25 ps
# above the registers' mean (274 against 249 ps at SS), and the top, which
# balances its registers to the partition's, clocked them that much late.
set latency [mean_clock_arrival clk]
if {$latency <= 0} {
  utl::error FLW 94 "mean register latency of $latency: the clock is not propagated"
}

# ============================================================================
# Budget minima
# ============================================================================

# The hold arcs carry the partition's own hold need, which lies 20 to 70 ps
# below the budget minima on most inputs, so the top's repair and sign-off
# with the views held no input to its minimum (cmd 52.4 ps against 65 in
# flat-vs-views-4). Each input with a minimum above zero gets its budget's
# earliest change, the minimum after the mean register latency, as a floor
# under its hold arcs, less the hold uncertainty that the top adds. The
# mean, not the reference register's early arrival (9.4 ps less at FF),
# because the budgets and their check count from the mean. A minimum of
# 0 ps (lane_wr_*, scan_en) is the top's clock balance, which launches at
# or after the partition's registers: a floor there lifted the lane arcs
# by 24 ps, and the top's repair would pad every lane input to reach its
# own margin over it.
proc earliest_arrival {pin} {
  set times {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_min_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend times $value
    }
  }
  if {![llength $times]} {
    utl::error FLW 98 "no earliest arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::min {*}$times]
}

set references [array names ::clock_arrival::chosen clk,*]
if {[llength $references] != 1} {
  utl::error FLW 102 "the constraints chose [llength $references] clk reference registers, expected one"
}
set reference [earliest_arrival [get_pins [sta::get_full_name $::clock_arrival::chosen([lindex $references 0])]]]

set hold_uncertainty 8.0
set hold_floor [dict create]
foreach port $data_inputs {
  set minimum [expr {[earliest_arrival [sta::get_port_pin $port]] - $reference}]
  if {$minimum > 0.5} {
    dict set hold_floor [get_full_name $port] [expr {$latency + $minimum - $hold_uncertainty}]
  }
}

# ============================================================================
# Slew limit and derates of the model
# ============================================================================

# The model has no slew limit, so nothing would hold the top to the 320 ps
# that its setup arcs assume: every data input gets it as max_transition.
# write_timing_model also leaves out the timing derates, by design, so each
# setup and hold arc lacks the partition's own 5% on its inner clock and
# data paths (hold 10.8 ps optimistic at the lane inputs in
# flat-vs-views-2). With the inner clock path taken as the mean register
# latency L, an arc v becomes 1.05 v + 0.1 L for setup and 0.95 v + 0.1 L
# for hold, the arc of the derated paths.
set ocv_derate 0.05
set channel [open $level_dir/${design}_$tag.lib r]
set model [read $channel]
close $channel
set limited [regsub -all {direction : input;} $model "direction : input;\n      max_transition : 320;" model]
regsub {(pin\("clk"\) \{\s*direction : input;)\s*max_transition : 320;} $model {\1} model

set check ""
set pin_name ""
set derated 0
set floored 0
set lines {}
foreach line [split $model "\n"] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name
  if {[regexp {^\s*timing\(\)} $line]} {
    set check ""
  }
  regexp {timing_type : (setup|hold)_rising;} $line -> check
  if {$check ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set sign [expr {$check eq "setup" ? 1 : -1}]
    set values {}
    foreach value [split $numbers ","] {
      set value [expr {(1 + $sign * $ocv_derate) * $value + 2 * $ocv_derate * $latency}]
      if {$check eq "hold" && [dict exists $hold_floor $pin_name] && $value < [dict get $hold_floor $pin_name]} {
        set value [dict get $hold_floor $pin_name]
        incr floored
      }
      lappend values [format "%.4f" $value]
    }
    set line "$head[join $values {, }]$tail"
    incr derated
  }
  lappend lines $line
}
if {$derated == 0} {
  utl::error FLW 97 "no setup or hold arc found in the model to derate"
}
set channel [open $level_dir/${design}_$tag.lib w]
puts -nonewline $channel [join $lines "\n"]
close $channel
utl::info FLW 96 "slew limit of 320 ps on [expr {$limited - 1}] input pins and buses, $derated setup and hold tables derated"
utl::info FLW 99 "$floored hold values raised to the budget minima of [dict size $hold_floor] inputs"

set channel [open $level_dir/${design}_$tag.latency w]
puts $channel [format "%.1f" $latency]
close $channel

# ============================================================================
# Minimum library
# ============================================================================

# A Liberty arc holds one table, and write_timing_model fills each clock
# to output arc from the latest path to the output. Without derates the
# latest arrival at an output can lie 10 ps above the earliest at FF
# (239.4 against 229.4 ps at xout_rd0_data[107]), so a top that times hold
# through this library reads the outputs' latest paths. A second library,
# which the top's hand-off models read for min analysis, lowers each clock
# to output arc by the spread between the latest and the earliest path
# from the clock, measured here without derates. The top's layout and
# sign-off read the first library alone; flat timing covers their paths.
unset_timing_derate
set spreads [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set arrival {}
    foreach side {max min} {
      set path_ends [find_timing_paths -from [get_clocks clk] -${edge}_to $port -path_delay $side]
      if {[llength $path_ends]} {
        lappend arrival [sta::time_sta_ui [[lindex $path_ends 0] data_arrival_time]]
      }
    }
    if {[llength $arrival] == 2} {
      dict set spreads $name $edge [expr {max(0.0, [lindex $arrival 0] - [lindex $arrival 1])}]
    }
  }
}

set pin_name ""
set check ""
set table ""
set lowered 0
set largest 0.0
set min_lines {}
foreach line $lines {
  if {[regexp {^library \((\S+)\)(.*)$} $line -> library rest]} {
    set line "library (${library}_min)$rest"
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name
  if {[regexp {^\s*timing\(\)} $line]} {
    set check ""
    set table ""
  }
  regexp {timing_type : (rising_edge);} $line -> check
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  if {$check eq "rising_edge" && $table in {cell_rise cell_fall} \
        && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    if {![dict exists $spreads $pin_name $edge]} {
      utl::error FLW 104 "no $edge path from clk to $pin_name for its minimum arc"
    }
    set spread [dict get $spreads $pin_name $edge]
    set values {}
    foreach value [split $numbers ","] {
      lappend values [format "%.4f" [expr {$value - $spread}]]
    }
    set line "$head[join $values {, }]$tail"
    set largest [expr {max($largest, $spread)}]
    incr lowered
  }
  lappend min_lines $line
}
if {$lowered == 0} {
  utl::error FLW 105 "no clock to output arc found for the minimum library"
}
set channel [open $level_dir/${design}_${tag}_min.lib w]
puts -nonewline $channel [join $min_lines "\n"]
close $channel
utl::info FLW 106 [format "%d delay tables lowered for min analysis, by up to %.1f ps" $lowered $largest]
