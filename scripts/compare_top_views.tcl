# ============================================================================
# compare_top_views.tcl: vrf port slack by timing model and flat
# ============================================================================

set top          vrf
set block_master bankrow
set view         $::env(VIEW)
set output       $::env(OUTPUT)
set start        [clock seconds]

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc fail {message} {
  puts "COMPARE error: $message"
  exit 1
}

# ============================================================================
# Model without derates
# ============================================================================

# The bad input of the comparison: the model as write_timing_model wrote it.
# views.tcl made each setup value v into 1.05 v + 0.1 L and each hold value
# into 0.95 v + 0.1 L, with L the mean register latency of the arc's clock
# that its log gives (FLW 154, to 0.1 ps), and this takes that back out.
if {$view eq "raw"} {
  set log [read_text $::env(VIEWS_LOG)]
  if {![regexp {FLW-0154\] mean register latency ([-0-9.]+) ps on clk, ([-0-9.]+) ps on axi_clk} $log \
          -> latency(clk) latency(axi_clk)]} {
    fail "no mean register latency (FLW 154) in $::env(VIEWS_LOG)"
  }

  set ocv_derate 0.05
  set check ""
  set related ""
  set restored 0
  set lines {}
  foreach line [split [read_text $::env(MODEL)] "\n"] {
    if {[regexp {^\s*timing\(\)} $line]} {
      set check ""
      set related ""
    }
    regexp {related_pin : "([^"]+)";} $line -> related
    regexp {timing_type : (setup|hold)_rising;} $line -> check
    if {$check ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      if {![info exists latency($related)]} {
        fail "$check arc related to '$related', which is no clock of the top"
      }
      set sign [expr {$check eq "setup" ? 1 : -1}]
      set values {}
      foreach value [split $numbers ","] {
        lappend values [format "%.4f" [expr {($value - 2 * $ocv_derate * $latency($related)) / (1 + $sign * $ocv_derate)}]]
      }
      set line "$head[join $values {, }]$tail"
      incr restored
    }
    lappend lines $line
  }
  if {$restored == 0} {
    fail "no setup or hold table in $::env(MODEL)"
  }

  set channel [open $output.tmp w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  file rename -force $output.tmp $output
  puts [format "COMPARE raw %d tables, latency %.1f ps on clk, %.1f ps on axi_clk" \
    $restored $latency(clk) $latency(axi_clk)]
  puts "COMPARE done in [expr {[clock seconds] - $start}] s"
  exit 0
}

if {$view ni {model flat}} {
  fail "no view named $view"
}

# ============================================================================
# Libraries
# ============================================================================

# One session serves one corner in func mode: setup at SS, hold at FF.
array set kit_corner {SS slow FF fast}
array set corner_side {SS max FF min}
set corner $::env(CORNER)
set side   $corner_side($corner)

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source $flow_dir/common/kit.tcl

suppress_msg 1212
foreach flavour {LVT SLVT RVT} {
  foreach lib [cell_liberty_files $kit_corner($corner) $flavour] {
    read_liberty $lib
  }
}

# ============================================================================
# Model in a wrapper
# ============================================================================

# Every port of the model is wired to a wrapper port of the same name, so
# that the wrapper's ports take the port drivers, loads and delays.
if {$view eq "model"} {
  read_liberty $::env(MODEL)
  set cells [get_lib_cells -quiet */$top]
  if {[llength $cells] != 1} {
    fail "[llength $cells] cells named $top in the libraries read, expected the model alone"
  }

  set names {}
  set declarations {}
  set connections {}
  foreach pin [get_lib_pins -of_objects $cells] {
    if {[$pin is_bus_bit]} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      fail "model pin [get_name $pin] is $direction"
    }
    set range ""
    if {[$pin is_bus]} {
      if {![regexp {^(\S+)(\[[0-9]+:[0-9]+\])$} [$pin bus_name] -> name range]} {
        fail "model bus [$pin bus_name] has no range"
      }
    } else {
      set name [get_name $pin]
    }
    lappend names $name
    lappend declarations "  [string trim "$direction $range"] $name;"
    lappend connections "    .$name\($name\)"
  }

  set wrapper $output.wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${top}_wrapper ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $top u_$top ("
  puts $channel [join $connections ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel

  read_verilog $wrapper
  link_design ${top}_wrapper
  puts "COMPARE model [llength $names] ports and buses wrapped in $wrapper"
}

# ============================================================================
# Flat netlists and parasitics
# ============================================================================

# As in check_flat_timing.tcl. The macro has a typical view only, which
# every corner reads.
if {$view eq "flat"} {
  read_liberty $macro_lib
  read_verilog $::env(BLOCK_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design $top

  set copies [get_cells -filter "ref_name == $block_master"]
  if {[llength $copies] != 4} {
    fail "[llength $copies] instances of $block_master in $top, expected 4"
  }
  read_spef $::env(TOP_SPEF)
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(BLOCK_SPEF)
  }
}

# ============================================================================
# Constraints
# ============================================================================

# Clocks, derates, port drivers, loads and case analysis are taken line by
# line from the functional constraints. Uncertainty, the source latency of
# axi_clk and the port budgets are left out: every port is timed at zero
# delay from the clock edge at the port, with no reference register.
set sdc_commands {create_clock set_timing_derate set_driving_cell set_load set_case_analysis}
set taken [dict create]
foreach line [split [read_text $::env(SDC)] "\n"] {
  if {[regexp {^\s*(\w+)\s} $line -> command] && $command in $sdc_commands} {
    if {![info complete $line]} {
      fail "$command continues past its line in $::env(SDC)"
    }
    eval $line
    dict incr taken $command
  }
}
foreach command $sdc_commands {
  if {![dict exists $taken $command]} {
    fail "no $command in $::env(SDC)"
  }
}
foreach clock {clk axi_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "no clock $clock in $::env(SDC)"
  }
  puts [format "COMPARE period %s %.1f" $clock [get_property [get_clocks $clock] period]]
}
set_clock_latency -source 0 [all_clocks]

# Port classes and their clocks, as the functional constraints time them.
# The first match binds. scan_en is held at 0 in this mode and has no path,
# and the model lists the supplies as inputs without arcs.
set port_classes {
  {^lane_wr_}       input  lane_wr   clk
  {^lane_rd[01]_}   output lane_rd   clk
  {^cmd_}           input  cmd       clk
  {^cmd_}           output cmd_ready clk
  {^rst_n$}         input  rst_n     clk
  {^axi_rst_n$}     input  axi_rst_n axi_clk
  {^axi_}           input  axi_in    axi_clk
  {^axi_}           output axi_out   axi_clk
  {^scan_in\[4\]$}  input  scan_in   axi_clk
  {^scan_in\[}      input  scan_in   clk
  {^scan_out\[4\]$} output scan_out  axi_clk
  {^scan_out\[}     output scan_out  clk
}
set untimed_ports {clk axi_clk scan_en VDD VSS}

set timed {}
set unclassified {}
set delayed [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $untimed_ports} {
    continue
  }
  set class ""
  foreach {pattern port_direction port_class clock} $port_classes {
    if {$direction eq $port_direction && [regexp $pattern $name]} {
      set class $port_class
      break
    }
  }
  if {$class eq ""} {
    lappend unclassified "$name ($direction)"
    continue
  }
  lappend timed [list $port $name $direction $class $clock]
  dict lappend delayed [list $direction $clock] $port
}
if {[llength $unclassified]} {
  fail "[llength $unclassified] ports in no class: [lrange $unclassified 0 9]"
}
dict for {key ports} $delayed {
  lassign $key direction clock
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}

# The port driver reaches clk and axi_clk as well. Both sessions propagate
# the clocks from their ports, so its delay counts on both sides alike.
set_propagated_clock [all_clocks]

# ============================================================================
# Worst slack by port
# ============================================================================

sta::worst_slack_cmd $side
puts "COMPARE timed in [expr {[clock seconds] - $start}] s"

# The worst path from each input and to each output, with the register pin
# at its other end (the model's own pin in the wrapper).
set channel [open $output.tsv.tmp w]
set missing 0
set worst [dict create]
foreach entry $timed {
  lassign $entry port name direction class clock
  if {$direction eq "input"} {
    set path_ends [find_timing_paths -from $port -path_delay $side]
  } else {
    set path_ends [find_timing_paths -to $port -path_delay $side]
  }
  set slack ""
  set register ""
  foreach path_end $path_ends {
    set value [sta::time_sta_ui [$path_end slack]]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      continue
    }
    if {$slack eq "" || $value < $slack} {
      set slack $value
      if {$direction eq "input"} {
        set register [get_full_name [$path_end pin]]
      } else {
        set register [get_full_name [[[$path_end path] start_path] pin]]
      }
    }
  }
  if {$slack eq ""} {
    incr missing
    set slack none
  } else {
    set slack [format "%.2f" $slack]
  }
  puts $channel [join [list $view $corner $class $direction $clock $name $slack $register] "\t"]
  if {$slack ne "none" && (![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0])} {
    dict set worst $class [list $slack $port $direction]
  }
}
close $channel
file rename -force $output.tsv.tmp $output.tsv

# ============================================================================
# Paths
# ============================================================================

# The worst path of each class, for a side-by-side reading of the two views
set paths [open $output.paths w]
close $paths
dict for {class entry} $worst {
  lassign $entry slack port direction
  set paths [open $output.paths a]
  puts $paths "==== $view $corner $class [get_full_name $port]"
  close $paths
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  sta::redirect_file_append_begin $output.paths
  report_checks $ends $port -path_delay $side -format full_clock_expanded -fields {slew cap input_pins} -digits 1
  sta::redirect_file_end
}

puts "COMPARE ports [llength $timed] timed, $missing without a path"
puts "COMPARE done in [expr {[clock seconds] - $start}] s"
