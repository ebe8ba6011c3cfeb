# ============================================================================
# power_breakdown.tcl: sign-off power by kind of cell and net
# ============================================================================

# Reads the database, TT parasitics, port loads and workload activity that
# one sign-off run wrote into its folder, so each figure is that run's power.
set run        $::env(SIGNOFF_RUN)
set out_file   $::env(BREAKDOWN)
set flow_dir   [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source $flow_dir/common/kit.tcl

set inputs [list $run/layout/final.odb $run/parasitics/TT.spef $run/power/ports.sdc \
  $run/activity/activity.tcl]
foreach file $inputs {
  if {![file exists $file]} {
    puts "FAIL  power_breakdown: cannot run, $file is missing"
    exit 1
  }
}

# ============================================================================
# Design and activity
# ============================================================================

suppress_message STA 1212
suppress_message ORD 2056
foreach flavour {RVT LVT SLVT} {
  foreach lib [cell_liberty_files typical $flavour] {
    read_liberty $lib
  }
}
foreach lib [lsort [glob -nocomplain $run/power/macro*.lib]] {
  read_liberty $lib
}
read_db $run/layout/final.odb
set spef $run/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# ============================================================================
# Clock network
# ============================================================================

# Every buffer, inverter and clock gate reached from a clock port through
# buffers, inverters and gates. One whose output drives nothing is a load
# that the tree builder added for balance.
set block [ord::get_db_block]
array set clock_cell {}
set nets {}
foreach port {clk axi_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|ICG|HB)} $master]} {
      continue
    }
    set output ""
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set output [$pin getNet]
      }
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[string match ICG* $master]} {
      set clock_cell($name) clock_gates
    } elseif {$output eq "" || [llength [$output getITerms]] < 2} {
      set clock_cell($name) clock_dummy_loads
    } else {
      set clock_cell($name) clock_buffers
    }
    if {$output ne ""} {
      lappend nets $output
    }
  }
}

# ============================================================================
# Groups
# ============================================================================

proc group_of {name cell} {
  global clock_cell
  if {[info exists clock_cell($name)]} {
    return $clock_cell($name)
  }
  if {[regexp {^(fakeregfile|bankrow)} $cell]} {
    return macros
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    return registers
  }
  if {[regexp {^HB} $cell] || [regexp {^(hold|branch_hold)} $name]} {
    return hold_buffers
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return port_buffers
  }
  if {[regexp {^(wire|max_length)[0-9]+$} $name]} {
    return repeaters
  }
  if {[regexp {^(BUF|INV)} $cell] && ![regexp {^_[0-9]+_$} $name]} {
    return repair_buffers
  }
  return logic
}

# Switching power goes to the driver of each net, and is split between the
# load pins and the wire in proportion to their capacitance.
proc output_share {inst} {
  set pins [get_pins -quiet -of_objects $inst -filter "direction==output"]
  set pin_cap 0.0
  set wire_cap 0.0
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set pin_cap  [expr {$pin_cap + [$net pin_capacitance [sta::cmd_scene] max]}]
    set wire_cap [expr {$wire_cap + [$net wire_capacitance [sta::cmd_scene] max]}]
  }
  set total [expr {$pin_cap + $wire_cap}]
  return [expr {$total > 0 ? $wire_cap / $total : 0.0}]
}

set groups {macros clock_buffers clock_gates clock_dummy_loads registers hold_buffers
  port_buffers repeaters repair_buffers logic}
foreach group $groups {
  foreach field {count internal pin wire leakage} {
    set sum($group,$field) 0.0
  }
}
array set pattern_sum {}
set registers {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  set group [group_of $name $cell]
  set wire_share [output_share $inst]
  set sum($group,count)    [expr {$sum($group,count) + 1}]
  set sum($group,internal) [expr {$sum($group,internal) + $internal}]
  set sum($group,pin)      [expr {$sum($group,pin) + $switching * (1.0 - $wire_share)}]
  set sum($group,wire)     [expr {$sum($group,wire) + $switching * $wire_share}]
  set sum($group,leakage)  [expr {$sum($group,leakage) + $leakage}]
  if {$group eq "registers"} {
    lappend registers $inst
  }

  # Contributors: the instance name with indices and numbers folded
  set key [regsub -all {\[[0-9]+\]} $name {}]
  set key [regsub -all {[0-9]+} $key N]
  set key "$group [regsub {_ASAP7_75t_} $cell { }] $key"
  if {![info exists pattern_sum($key)]} {
    set pattern_sum($key) {0 0.0}
  }
  lassign $pattern_sum($key) n p
  set pattern_sum($key) [list [expr {$n + 1}] [expr {$p + $total}]]
}

# ============================================================================
# Register clock pins
# ============================================================================

# With every pin but the clock held still, a register's internal power is
# what its clock pin draws. The rest of its internal power goes with data.
# Duties are read before any is set, since each change starts the
# propagation of activity again.
set clock_pin_power 0.0
set held {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
foreach inst $registers {
  set clock_pin_power [expr {$clock_pin_power + [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]}]
}

# ============================================================================
# Report
# ============================================================================

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

set channel [open $out_file w]
puts $channel "power breakdown of [file tail $run] at TT on the workload, mW"
puts $channel [format "%-18s %7s %9s %9s %9s %9s %9s" group cells internal sw_pin sw_wire leakage total]
set grand 0.0
foreach group $groups {
  set total [expr {$sum($group,internal) + $sum($group,pin) + $sum($group,wire) + $sum($group,leakage)}]
  set grand [expr {$grand + $total}]
  if {$group eq "registers"} {
    set data_internal [expr {$sum($group,internal) - $clock_pin_power}]
    puts $channel [format "%-18s %7s %9s %9s %9s %9s %9s" register_clock "" [mw $clock_pin_power] "" "" "" [mw $clock_pin_power]]
    puts $channel [format "%-18s %7d %9s %9s %9s %9s %9s" register_data [expr {int($sum($group,count))}] \
      [mw $data_internal] [mw $sum($group,pin)] [mw $sum($group,wire)] [mw $sum($group,leakage)] \
      [mw [expr {$total - $clock_pin_power}]]]
    continue
  }
  puts $channel [format "%-18s %7d %9s %9s %9s %9s %9s" $group [expr {int($sum($group,count))}] \
    [mw $sum($group,internal)] [mw $sum($group,pin)] [mw $sum($group,wire)] [mw $sum($group,leakage)] [mw $total]]
}
puts $channel [format "%-18s %7s %9s %9s %9s %9s %9s" total "" "" "" "" "" [mw $grand]]
puts $channel ""
puts $channel "largest contributors, mW"
set rows {}
foreach key [array names pattern_sum] {
  lappend rows [list $key {*}$pattern_sum($key)]
}
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 39] {
  lassign $row key n p
  puts $channel [format "%8.3f %6d  %s" [expr {$p * 1e3}] $n $key]
}
close $channel
puts "power breakdown written to $out_file"
