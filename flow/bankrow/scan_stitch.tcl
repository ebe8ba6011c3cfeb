# ============================================================================
# scan_stitch.tcl: bankrow scan chain by gated clock
# ============================================================================

source $::env(FLOW_DIR)/common/session.tcl

open_checkpoint $::env(INPUT)
read_constraints
set_parasitics
set_cell_limits

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set buffer      [[ord::get_db] findMaster $buffer_cell]

# ============================================================================
# Flops and ports
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $scan_master} {
    set box [$inst getBBox]
    lappend flops [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}

proc pin_centre {port} {
  global block
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

lassign [pin_centre $scan_in_port] in_x in_y
lassign [pin_centre $scan_out_port] out_x out_y

# ============================================================================
# Order
# ============================================================================

# A link between flops of two gated clocks needs hold delay for the skew
# between their trees, and stitching by place alone made 2,021 such links
# (cells-added-1). The chain therefore visits one gated clock at a time.
# The gated clocks are known before the tree: each flop's clock net, traced
# up through buffers to a clock gate or the clock port.
proc gated_clock {inst} {
  global clock_gate_cell
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] eq $clock_gate_cell} {
      return [$net getName]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      utl::error FLW 62 "clock net [$net getName] is driven by [$driver getName], not a buffer or a clock gate"
    }
    set net [lindex $inputs 0]
  }
}

array set group {}
foreach flop $flops {
  lappend group([gated_clock [lindex $flop 0]]) $flop
}

# The groups follow a ring from the scan pins on the spine edge, by their
# centres: down the east half to the south edge, up the whole west half,
# and down the east half again to the scan pins. Inside a group the chain
# crosses strips in turn, each from the end nearer to the previous flop.
set split_x [expr {$die_width / 2}]
set split_y [expr {($in_y + $out_y) / 2}]

set east_south {}
set west       {}
set east_north {}
foreach name [array names group] {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $group($name) {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    set sum_y [expr {$sum_y + [lindex $flop 2]}]
  }
  set count [llength $group($name)]
  set centre [list $name [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  if {[lindex $centre 1] < $split_x} {
    lappend west $centre
  } elseif {[lindex $centre 2] < $split_y} {
    lappend east_south $centre
  } else {
    lappend east_north $centre
  }
}
set group_order [concat \
  [lsort -real -decreasing -index 2 $east_south] \
  [lsort -real -increasing -index 2 $west] \
  [lsort -real -decreasing -index 2 $east_north]]

proc strips {flops} {
  global scan_strip_height
  array set strip {}
  foreach flop $flops {
    lappend strip([expr {int(floor([lindex $flop 2] / $scan_strip_height))}]) $flop
  }
  set result {}
  foreach index [lsort -integer [array names strip]] {
    lappend result [lsort -real -index 1 $strip($index)]
  }
  return $result
}

proc distance {flop x y} {
  return [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
}

set chain {}
set here_x $in_x
set here_y $in_y
set group_count [llength $group_order]
foreach centre $group_order {
  set group_strips [strips $group([lindex $centre 0])]
  set bottom [lindex $group_strips 0 0]
  set top    [lindex $group_strips end 0]
  if {[distance $top $here_x $here_y] < [distance $bottom $here_x $here_y]} {
    set group_strips [lreverse $group_strips]
  }
  foreach strip $group_strips {
    if {[distance [lindex $strip end] $here_x $here_y] < [distance [lindex $strip 0] $here_x $here_y]} {
      set strip [lreverse $strip]
    }
    lappend chain {*}$strip
    lassign [lindex $strip end] inst here_x here_y
  }
}

if {[llength $chain] != [llength $flops]} {
  utl::error FLW 60 "the chain holds [llength $chain] of [llength $flops] scan flops"
}

# ============================================================================
# Port buffers
# ============================================================================

# Each scan port gets its own buffer beside the pin, as every other port
# did before placement; legalization moves it onto a row.
proc port_buffer {port name} {
  global block buffer core_left core_bottom core_right core_top
  lassign [pin_centre $port] x y
  set x [expr {min(max($x, $core_left), $core_right - 1.0)}]
  set y [expr {min(max($y, $core_bottom), $core_top - 1.0)}]
  set inst [odb::dbInst_create $block $buffer $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# The RTL ties scan_out low; the tie cell goes with the rewiring.
set out_net [[$block findBTerm $scan_out_port] getNet]
foreach iterm [$out_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

set in_buffer [port_buffer $scan_in_port ${scan_in_port}_buffer]
set in_net    [[$block findBTerm $scan_in_port] getNet]
set chain_net [odb::dbNet_create $block ${scan_in_port}_buffered]
[$in_buffer findITerm A] connect $in_net
[$in_buffer findITerm Y] connect $chain_net

set out_buffer [port_buffer $scan_out_port ${scan_out_port}_buffer]
[$out_buffer findITerm Y] connect $out_net

# ============================================================================
# Stitch
# ============================================================================

# SDFHx1 has only QN, so each flop's QN drives the next SI and the bit
# flips at every flop. A flop at position k (from 0) holds the bit that
# entered at scan_in inverted k times; scan_out gives it inverted once per
# flop on the chain.
set previous $chain_net
set wire 0.0
set longest 0.0
set here_x $in_x
set here_y $in_y
set order_lines {}
set position 0
foreach flop $chain {
  lassign $flop inst x y
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $previous
  set previous [[$inst findITerm QN] getNet]
  set hop [expr {abs($x - $here_x) + abs($y - $here_y)}]
  if {$position == 0} {
    set first_hop $hop
  }
  set wire [expr {$wire + $hop}]
  set longest [expr {max($longest, $hop)}]
  set here_x $x
  set here_y $y
  lappend order_lines [format "%5d %d %s" $position [expr {$position % 2}] \
    [string map {\\ {}} [$inst getName]]]
  incr position
}
[$out_buffer findITerm A] connect $previous
set last_hop [expr {abs($out_x - $here_x) + abs($out_y - $here_y)}]
set wire [expr {$wire + $last_hop}]
set length [llength $chain]
set output_parity [expr {$length % 2}]

# ============================================================================
# Records
# ============================================================================

set channel [open $level_dir/scan_chain.txt w]
puts $channel "# bankrow scan chain, written by flow/bankrow/scan_stitch.tcl"
puts $channel "# chain 0: $scan_in_port -> $length flops -> $scan_out_port, one clock (clk), SE on $scan_enable_port"
puts $channel "# position, parity, flop: the flop at a position holds the bit that entered at $scan_in_port"
puts $channel "# inverted parity times (SDFHx1 has only QN, which drives the next SI)"
puts $channel "# $scan_out_port parity $output_parity"
puts $channel [join $order_lines "\n"]
close $channel

set channel [open $report_dir/scan_chain.rpt w]
puts $channel [format "%-28s %s" "chain" "$scan_in_port -> $scan_out_port"]
puts $channel [format "%-28s %d" "flops" $length]
puts $channel [format "%-28s %s" "first flop" [string map {\\ {}} [[lindex $chain 0 0] getName]]]
puts $channel [format "%-28s %s" "last flop" [string map {\\ {}} [[lindex $chain end 0] getName]]]
puts $channel [format "%-28s %d" "scan_out parity" $output_parity]
puts $channel [format "%-28s %.1f um" "stitch length (Manhattan)" $wire]
puts $channel [format "%-28s %.1f um" "longest hop" $longest]
puts $channel [format "%-28s %.1f um" "scan_in to first flop" $first_hop]
puts $channel [format "%-28s %.1f um" "last flop to scan_out" $last_hop]
puts $channel [format "%-28s %.2f um" "strip height" $scan_strip_height]
puts $channel [format "%-28s %d" "gated clocks" $group_count]
close $channel
utl::info FLW 61 [format "chain of %d flops in %d gated clocks, %.0f um of stitch wire, longest hop %.1f um, scan_out parity %d" \
  $length $group_count $wire $longest $output_parity]

# ============================================================================
# Legalize and repair
# ============================================================================

connect_supplies
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage scan_stitch

save_checkpoint $::env(OUTPUT)
