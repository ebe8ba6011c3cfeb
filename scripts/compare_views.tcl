# ============================================================================
# compare_views.tcl: partition port slack by views and flat, OpenSTA
# ============================================================================

set top          vrf
set block_master bankrow
set view         $::env(VIEW)
set corner       $::env(CORNER)
set output       $::env(OUTPUT)

# One session serves one corner in func mode: setup at SS, hold at FF.
array set kit_corner {SS slow FF fast}
array set corner_side {SS max FF min}
array set corner_check {SS setup FF hold}
set side  $corner_side($corner)
set check $corner_check($corner)
set start [clock seconds]

proc port_class {name} {
  if {[regexp {^(lane|xin|xout|cmd|cfg|scan)_} $name -> class]} {
    return $class
  }
  if {$name eq "rst_n"} {
    return "rst"
  }
  return ""
}

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source $flow_dir/common/kit.tcl

# ============================================================================
# Design
# ============================================================================

# As in check_flat_timing.tcl. VIEW=views reads the partition's timing
# model in place of its netlist and parasitics, as the top's sign-off does;
# VIEW=partition times the partition alone with its own constraints.
suppress_msg 1212
foreach flavour {LVT SLVT RVT} {
  foreach lib [cell_liberty_files $kit_corner($corner) $flavour] {
    read_liberty $lib
  }
}
read_liberty $macro_lib
if {$view eq "views"} {
  read_liberty $::env(BLOCK_LIBERTY)
} else {
  read_verilog $::env(BLOCK_NETLIST)
}

# ============================================================================
# Partition alone: hold buffers behind its inputs
# ============================================================================

# For each input, the worst hold path from the port and the delay of the
# hold buffers on it, to judge what a larger minimum input delay saves.
proc buffer_delay {inst side} {
  set delays {}
  foreach edge {rise fall} {
    set in  [get_property [get_pins $inst/A] arrival_${side}_$edge]
    set out [get_property [get_pins $inst/Y] arrival_${side}_$edge]
    if {[string is double -strict $in] && [string is double -strict $out]} {
      lappend delays [expr {$out - $in}]
    }
  }
  return [expr {[llength $delays] ? [tcl::mathfunc::min {*}$delays] : 0.0}]
}

if {$view eq "partition"} {
  link_design $block_master
  read_spef $::env(BLOCK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(BLOCK_SDC)
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd $side

  # Paths first, delays after: reading pin properties between path searches
  # crashed the timer.
  set found {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set class [port_class $name]
    if {$class eq ""} {
      continue
    }
    set path_end [lindex [find_timing_paths -from $port -path_delay $side] 0]
    if {$path_end eq "" || ![string is double -strict [$path_end slack]]} {
      continue
    }
    set buffers {}
    foreach pin [[$path_end path] pins] {
      if {[regexp {^(hold[0-9]+)/Y$} [get_full_name $pin] -> inst_name]} {
        lappend buffers $inst_name
      }
    }
    lappend found [list $class $name [expr {[$path_end slack] * 1e12}] $buffers]
  }

  set channel [open $output.tsv w]
  foreach entry $found {
    lassign $entry class name slack buffers
    set delays [lmap inst_name $buffers {format %.1f [buffer_delay $inst_name $side]}]
    puts $channel [join [list hold $view $corner $class $name $slack [join $delays ,]] "\t"]
  }
  close $channel
  puts "VIEWS done in [expr {[clock seconds] - $start}] s"
  exit 0
}

read_verilog $::env(TOP_NETLIST)
link_design $top

set copies [lsort [lmap cell [get_cells -filter "ref_name == $block_master"] {get_full_name $cell}]]
if {[llength $copies] != 4} {
  puts "VIEWS error: [llength $copies] instances of $block_master in $top, expected 4"
  exit 1
}
read_spef $::env(TOP_SPEF)
if {$view eq "flat"} {
  foreach copy $copies {
    read_spef -path $copy $::env(BLOCK_SPEF)
  }
}

# The top's port delays count from the register that its sign-off run
# chose; that run's resolved constraints (in ns) name it. Without them the
# session chooses its own, among the partitions' registers too.
set ::clock_tree_built 1
if {[info exists ::env(RESOLVED_SDC)] && $::env(RESOLVED_SDC) ne ""} {
  # The clock arrival helpers that the constraints source, for the means below
  source /opt/signoff/sdc.tcl
  set_cmd_units -time ns
  read_sdc $::env(RESOLVED_SDC)
  set_cmd_units -time ps
  puts [format "VIEWS period clk %.1f" [get_property [get_clocks clk] period]]
} else {
  read_sdc $::env(SDC)
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd $side
puts "VIEWS timed in [expr {[clock seconds] - $start}] s"

# The top's port budgets count from the register that at_mean_arrival chose
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock]
  puts [format "VIEWS reference %s %s at %.1f ps" $clock $label [expr {[lindex [dict values $times] 0] * 1e12}]]
}

# ============================================================================
# Port pins
# ============================================================================

# The pins that carry a port's timing: the model's own pin, or in the flat
# netlist the cells inside the copy on the port's net (the input buffer's
# input, the output buffer's output). The partition's netlist names each
# port net after its port.
proc timing_pins {port_pin copy direction} {
  global view
  if {$view eq "views"} {
    return [list $port_pin]
  }
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port_pin]]] {
    if {[get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

proc pin_value {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value]} {
      lappend values $value
    }
  }
  return $values
}

# Rising clock arrival at each copy's clock pin, in flat timing at the
# first cells inside
foreach copy $copies {
  set early {}
  set late {}
  foreach pin [timing_pins [get_pins $copy/clk] $copy input] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  puts [format "VIEWS clock %s %s early %.1f late %.1f ps" $corner $copy \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late]]
}

# Mean clock arrival of each copy's registers and of the top's own, in ps
set means [dict create]
if {$view eq "flat"} {
  set sums [dict create]
  dict for {clock pins} [::clock_arrival::latencies [list $macro_master]] {
    if {$clock ne "clk"} {
      continue
    }
    dict for {pin corners} $pins {
      set owner $top
      foreach copy $copies {
        if {[string match $copy/* [sta::get_full_name $pin]]} {
          set owner $copy
        }
      }
      dict lappend sums $owner [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  dict for {owner values} $sums {
    dict set means $owner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "VIEWS mean %s %s %.1f over %d registers" $corner $owner [dict get $means $owner] [llength $values]]
  }
}

# ============================================================================
# Worst slack by class and copy
# ============================================================================

set channel [open $output.tsv w]
set worst [dict create]
foreach copy $copies {
  foreach port_pin [get_pins $copy/*] {
    set name [lindex [split [get_full_name $port_pin] /] end]
    set class [port_class $name]
    if {$class eq "" || [get_property $port_pin direction] ni {input output}} {
      continue
    }
    set direction [get_property $port_pin direction]
    set slack ""
    set arrival ""
    foreach pin [timing_pins $port_pin $copy $direction] {
      set value [get_property $pin slack_$side]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        continue
      }
      set times [pin_value $pin arrival_$side]
      if {![llength $times]} {
        continue
      }
      if {$slack eq "" || $value < $slack} {
        set slack $value
        set arrival [expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
      }
    }
    if {$slack eq ""} {
      continue
    }
    puts $channel [join [list pin $view $corner $copy $class $direction $name $slack $arrival] "\t"]
    set key [list $copy $class]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $name $direction]
    }
  }
}

foreach key [lsort [dict keys $worst]] {
  lassign $key copy class
  lassign [dict get $worst $key] slack name direction
  puts $channel [join [list worst $view $corner $copy $class $direction $name $slack] "\t"]
  puts [format "VIEWS %s %s %s %-10s %-5s %8.1f ps at %s" $view $corner $check $copy $class $slack $name]
}
dict for {copy mean} $means {
  puts $channel [join [list mean $view $corner $copy $mean] "\t"]
}
close $channel

# ============================================================================
# Paths
# ============================================================================

# The worst path through each class's worst pin, and through any pins named
# in PINS (copy/port, one a line) for a side-by-side reading.
set report_pins {}
dict for {key value} $worst {
  lappend report_pins [list [lindex $key 0] [lindex $value 1] [lindex $value 2]]
}
if {[info exists ::env(PINS)] && [file exists $::env(PINS)]} {
  set pins_channel [open $::env(PINS)]
  foreach line [split [read $pins_channel] "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+(\S+)} $line -> copy name direction]} {
      lappend report_pins [list $copy $name $direction]
    }
  }
  close $pins_channel
}

set paths [open $output.paths w]
close $paths
foreach entry [lsort -unique $report_pins] {
  lassign $entry copy name direction
  set pins [timing_pins [get_pins $copy/$name] $copy $direction]
  if {![llength $pins]} {
    continue
  }
  set paths [open $output.paths a]
  puts $paths "==== $view $corner $check through $copy/$name"
  close $paths
  sta::redirect_file_append_begin $output.paths
  report_checks -through $pins -path_delay $side -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1
  sta::redirect_file_end
}
puts "VIEWS done in [expr {[clock seconds] - $start}] s"
