# ============================================================================
# cts.tcl: top clock trees balanced to the partitions
# ============================================================================

source flow/vrf/settings.tcl
source flow/common/small_trees.tcl

open_checkpoint scan
set_parasitics
read_constraints
apply_dont_use

set block      [ord::get_db_block]
set report_dir $build_dir/reports

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# ============================================================================
# Partition clock pins off the tree
# ============================================================================

# The tree builder would hang the partitions on a macro tree of its own and
# balance it coarsely. Their clock pins leave the net for the build and get
# a branch of their own below.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bankrow"} {
    [$inst findITerm clk] disconnect
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# ============================================================================
# Register trees
# ============================================================================

# Placement's repair buffered the long clock nets as if they carried data:
# repeaters every max_wire_length, behind which the tree builder saw one
# sink instead of the registers (the partition key copies hung on two such
# repeaters, 63 to 70 ps of clock slew at TT in vrf-signoff-3). Every buffer
# in a clock port's fanout goes, so that the tree starts at the port and
# reaches each register.
proc clock_fanout_buffers {port} {
  global block
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && [$inst getName] ni $found} {
        lappend found [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set port_buffers {}
foreach port {clk axi_clk} {
  lappend port_buffers {*}[clock_fanout_buffers $port]
}
if {[llength $port_buffers]} {
  remove_buffers {*}$port_buffers
}
utl::info FLW 35 "[llength $port_buffers] buffers taken out of the clock nets before the tree"

# No dummy loads for balance: they drew 0.61 mW at TT on release 1.3's
# placement, and the register trees' insertion delay moved by 1.1 ps.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# Each station's gated tree holds about 70 registers within 3 by 24 um, on
# 9 to 13 BUFx12 of the tree builder (324 for the stations, 3.3 mW at TT in
# release 1.3). The trees get their leaf level before the delay stages
# below are counted.
merge_small_gated_trees $small_tree_sinks $small_tree_extent $small_tree_leaf_size \
  $small_tree_leaf_extent $small_tree_leaf_buffer $small_tree_delay_buffer $small_tree_keep_latency

# ============================================================================
# Far register groups
# ============================================================================

# The tree builder leaves a leaf buffer at its branch point of the H-tree:
# two of them drove 16 registers each 55 um away (85.5 ps of clock slew at
# TT in vrf-signoff-3, against 60), and a repeater of the tree drove four
# partition key copies 80 um away (70 ps). On each clock net the registers
# are grouped by distance, and a group farther than the reach from the
# net's driver gets a buffer of its own at its centre: the long wire then
# drives one buffer input, the registers a short net. On the trial
# folder's placement, moving the driver to its registers instead made the
# net in front of it 170 um long and clocked the key copies 45 ps later,
# and splitting every clock wire at 50 um spread the station registers'
# insertion delay from 40 to 100 ps.
set far_groups 0
set far_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![llength $sinks]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y

  # Groups: each register joins the first group whose first register lies
  # within the group radius, or starts a group of its own.
  set groups {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set k 0} {$k < [llength $groups]} {incr k} {
      lassign [lindex $groups $k] seed_x seed_y members
      if {abs($x - $seed_x) + abs($y - $seed_y) <= [dbu $clock_group_radius]} {
        lset groups $k 2 [concat $members [list [list $iterm $x $y]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list [list $iterm $x $y]]]
    }
  }

  foreach group $groups {
    set members [lindex $group 2]
    set far 0
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member iterm x y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {$far <= [dbu $clock_leaf_reach]} {
      continue
    }
    incr far_groups
    set name far_register_clock_$far_groups
    set master [[ord::get_db] findMaster $clock_group_buffer]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {int($sum_x / [llength $members] - [$master getWidth] / 2)}] \
      [expr {int($sum_y / [llength $members] - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $group_net
      incr far_registers
    }
  }
}
utl::info FLW 36 "$far_groups far register groups ($far_registers registers) clocked by a buffer of their own"

# ============================================================================
# Arrivals
# ============================================================================

# Mean clock arrival of a clock's registers at each corner, in ps, with
# the new buffers legalized first
proc register_means {clock} {
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins means
  set result [dict create]
  dict for {corner seconds} $means {
    dict set result $corner [expr {$seconds * 1e12}]
  }
  return $result
}

# Clock arrival at an instance pin at each corner, in ps
proc pin_arrivals {name} {
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  set result [dict create]
  dict for {corner seconds} $times {
    dict set result $corner [expr {$seconds * 1e12}]
  }
  return $result
}

# The partition's insertion delay at each corner: the mean clock latency of
# its registers, which the partition flow writes beside each timing view.
proc partition_latencies {} {
  global bankrow_lib corners
  set result [dict create]
  foreach corner $corners {
    set file [file rootname $bankrow_lib($corner)].latency
    if {![file exists $file]} {
      utl::error FLW 30 "no register latency $file beside the $corner timing view"
    }
    set channel [open $file]
    set value [string trim [read $channel]]
    close $channel
    if {![string is double -strict $value] || $value <= 0} {
      utl::error FLW 34 "$file holds no latency: $value"
    }
    dict set result $corner $value
  }
  return $result
}

# ============================================================================
# Partition branch
# ============================================================================

# A buffer at the clock port drives a trunk down the spine to its middle,
# halfway between the north and south clock pins, with one stage for every
# 100 um. There each partition gets a branch of the same stages and nearly
# the same length, so the four pins keep together at every corner. Chains
# from the port were short to the north partitions and long to the south
# ones, and wire delay scales less between the corners than cell delay:
# balanced at SS with delay stages on the north chains, the south pins were
# clocked 27 ps late at FF on extracted wires (vrf-final-6).
#
# A buffer and the net it drives never share a name: readers of the Verilog
# and of SPEF by name would take one for the other.
proc place_buffer {master name x y input} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

proc pin_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set clock_bterm [$block findBTerm clk]
set port_net    [$clock_bterm getNet]
lassign [pin_centre [[lindex [$clock_bterm getBPins] 0] getBBox]] port_x port_y
set core        [$block getCoreArea]
set port_y      [expr {min($port_y, [microns [$core yMax]] - 1.0)}]
set root_net    [place_buffer $partition_clock_buffer partition_clock_root $port_x $port_y $port_net]

# Chain ends sit in the spine, one site pair away from the partition edge.
set spine_middle [expr {[microns [[$block getDieArea] xMax]] / 2}]
array set chain_end {}
foreach inst $partitions {
  lassign [pin_centre [[$inst findITerm clk] getBBox]] pin_x pin_y
  set end_x [expr {$pin_x < $spine_middle ? $pin_x + 2.0 : $pin_x - 3.0}]
  set chain_end([$inst getName]) [list $end_x $pin_y]
}

# Trunk
set heights      [lmap name [array names chain_end] {lindex $chain_end($name) 1}]
set trunk_x      $spine_middle
set trunk_y      [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}]
set stage_length 100.0
set trunk_stages [expr {max(1, int(ceil((abs($trunk_x - $port_x) + abs($trunk_y - $port_y)) / $stage_length)))}]
set trunk_net    $root_net
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set fraction [expr {double($stage) / $trunk_stages}]
  set x [expr {$port_x + $fraction * ($trunk_x - $port_x)}]
  set y [expr {$port_y + $fraction * ($trunk_y - $port_y)}]
  set trunk_net [place_buffer $partition_clock_buffer partition_clock_trunk_$stage $x $y $trunk_net]
}

# Branches: the first stage beside the trunk end, the last at the chain end
set longest 0.0
foreach name [array names chain_end] {
  lassign $chain_end($name) x y
  set longest [expr {max($longest, abs($x - $trunk_x) + abs($y - $trunk_y))}]
}
set branch_stages [expr {max(1, int(ceil($longest / $stage_length)))}]
foreach inst $partitions {
  set name [$inst getName]
  lassign $chain_end($name) end_x end_y
  set net $trunk_net
  for {set stage 0} {$stage <= $branch_stages} {incr stage} {
    set fraction [expr {double($stage) / $branch_stages}]
    set x [expr {$trunk_x + $fraction * ($end_x - $trunk_x)}]
    set y [expr {$trunk_y + $fraction * ($end_y - $trunk_y)}]
    set net [place_buffer $partition_clock_buffer ${name}_clock_[expr {$stage + 1}] $x $y $net]
  }
  [$inst findITerm clk] connect $net
  set chain_end($name) [list $net $end_x $end_y]
}
utl::info FLW 37 [format "partition trunk of %d stages to (%.1f, %.1f) um, branches of %d stages up to %.1f um" \
  $trunk_stages $trunk_x $trunk_y [expr {$branch_stages + 1}] $longest]

# ============================================================================
# Balance
# ============================================================================

# Adds one delay buffer in front of the loads of a net, beside the given
# place, and returns the new net.
proc delay_stage {net name x y} {
  global block delay_buffer
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $inner
  return $inner
}

# Takes out the delay buffer that drives a net and returns the net in front
# of it.
proc remove_delay_stage {inner} {
  global block
  set inst  [[$inner getFirstOutput] getInst]
  set outer [[$inst findITerm A] getNet]
  set loads {}
  foreach iterm [$inner getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $outer
  }
  odb::dbNet_destroy $inner
  return $outer
}

proc partition_arrivals {} {
  global partitions
  set result [dict create]
  foreach inst $partitions {
    dict set result [$inst getName] [pin_arrivals [$inst getName]/clk]
  }
  return $result
}

# The larger of the offsets at the corners, each the given offset plus
# steps times the stage delay of that corner
proc worst_offset {offsets steps stage} {
  set worst 0.0
  dict for {corner offset} $offsets {
    set worst [expr {max($worst, abs($offset + $steps * [dict get $stage $corner]))}]
  }
  return $worst
}

set inside [partition_latencies]

# Partitions first: each round gives a partition another delay stage at its
# chain end when that leaves it nearer the latest one, judged at the worse of
# the two corners. A stage is taken as 20 ps at SS and 13 ps at FF until one
# has been measured.
set stage_delay [dict create slow 20.0 fast 13.0]
set count 0
for {set round 0} {$round < 12} {incr round} {
  set arrivals [partition_arrivals]
  set added {}
  foreach inst $partitions {
    set name [$inst getName]
    set lags [dict create]
    foreach corner $corners {
      set latest [tcl::mathfunc::max {*}[lmap {other times} $arrivals {dict get $times $corner}]]
      dict set lags $corner [expr {[dict get $arrivals $name $corner] - $latest}]
    }
    if {[worst_offset $lags 1 $stage_delay] >= [worst_offset $lags 0 $stage_delay]} continue
    lassign $chain_end($name) net x y
    set net [delay_stage $net ${name}_clock_delay_[incr count] $x $y]
    set chain_end($name) [list $net $x $y]
    lappend added $name
  }
  if {![llength $added]} break
  set after [partition_arrivals]
  foreach corner $corners {
    set steps [lmap name $added {expr {[dict get $after $name $corner] - [dict get $arrivals $name $corner]}}]
    dict set stage_delay $corner [expr {max(2.0, [tcl::mathfunc::min {*}$steps])}]
  }
}

# Register trees next: a chain of delay stages in front of the tree's root.
# The first stage takes the register trees off the port net, the second is
# measured, and the count is then set where the worse corner is nearest the
# partitions' registers. The chain of axi_clk sits beside its port. The
# chain of clk shares the first trunk wire with the partitions, so that the
# two sides have less wire of their own to differ on the routed layout.
# It sits beside the first trunk stage, where the tree builder's root
# repeater and a root branch of its own also lie: fed from the trunk end,
# that branch ran north and back and the top's skew grew from 102 to
# 133 ps at SS.
array set tree_net {}
array set tree_mean {}
array set tree_step {}
array set tree_place {}
array set tree_stages {}
foreach clock {clk axi_clk} {
  set bterm [$block findBTerm $clock]
  set net   [$bterm getNet]
  if {$clock eq "clk"} {
    lassign [[$block findInst partition_clock_trunk_1] getLocation] x y
    set x      [expr {[microns $x] + 1.0}]
    set y      [microns $y]
    set source $root_net
  } else {
    lassign [pin_centre [[lindex [$bterm getBPins] 0] getBBox]] x y
    set y      [expr {min($y, [microns [$core yMax]] - 2.0)}]
    set source $net
  }

  # The partition branch stays on the port net.
  set tree_net($clock) [odb::dbNet_create $block ${clock}_register_tree]
  $tree_net($clock) setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "partition_clock_root"} {
      $iterm disconnect
      $iterm connect $tree_net($clock)
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] ${clock}_register_delay_0]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $tree_net($clock)
  set first [register_means $clock]

  set x [expr {$x + 0.5}]
  set tree_net($clock) [delay_stage $tree_net($clock) ${clock}_register_delay_1 $x $y]
  set tree_mean($clock)   [register_means $clock]
  set tree_step($clock)   [dict map {corner mean} $tree_mean($clock) {expr {max(2.0, $mean - [dict get $first $corner])}}]
  set tree_place($clock)  [list $x $y]
  set tree_stages($clock) 1
}

# The partitions' pins are measured only now: with the register trees on
# the port net, its load delayed them about 28 ps more than the final tree
# does, and the top's registers ended that much late. The target at each
# corner is the latest of the four partitions' register arrivals.
set arrivals [partition_arrivals]
set target [dict create]
foreach corner $corners {
  set registers [lmap {name times} $arrivals {expr {[dict get $times $corner] + [dict get $inside $corner]}}]
  set low  [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  dict set target $corner $high
  utl::info FLW 31 [format "partitions' registers at %.1f to %.1f ps (%s)" $low $high $corner]
}

# Global routing moves the two sides apart. On vrf-final-r6 the top's
# register trees read 14.5 ps later at SS and 10.4 ps at FF with
# global-route parasitics than on these placement estimates, the latest
# copy's registers 3.4 and 4.1 ps earlier, and extraction kept the offset
# (tree-means-1). The top's registers ended 43 to 53 ps after the copies
# at SS, and the lane inputs, which count from the top's mean, missed their
# 500 ps maximum. The target is lowered by that shift less about 1 ps.
array set route_shift {slow 17.0 fast 14.0}
foreach corner $corners {
  dict set target $corner [expr {[dict get $target $corner] - $route_shift($corner)}]
  utl::info FLW 40 [format "register tree target %.1f ps, %.1f ps below the partitions' for the route (%s)" \
    [dict get $target $corner] $route_shift($corner) $corner]
}

# The least offset from the target over the corners with the given steps
proc least_offset {offsets steps stage} {
  set least 1e9
  dict for {corner offset} $offsets {
    set least [expr {min($least, $offset + $steps * [dict get $stage $corner])}]
  }
  return $least
}

# The top's registers must not end before the partitions' at any corner:
# the partition's minimum input delays count on the top launching after
# its registers. With the stage count taken where the worse corner lay
# nearest, vrf-final-8 ended them 7.3 ps early at SS and 2.8 ps at FF, and
# the top's earliest changes on cmd, cfg and rst_n fell 8 to 13 ps below
# their minima. The count is the one nearest the target among those that
# leave every corner at or after it.
foreach clock {clk axi_clk} {
  lassign $tree_place($clock) x y
  for {set round 0} {$round < 4} {incr round} {
    set offsets [dict map {corner mean} $tree_mean($clock) {expr {$mean - [dict get $target $corner]}}]
    set best ""
    for {set steps -$tree_stages($clock)} {$steps <= 40} {incr steps} {
      if {[least_offset $offsets $steps $tree_step($clock)] < 0} {
        continue
      }
      if {$best eq "" || [worst_offset $offsets $steps $tree_step($clock)] < [worst_offset $offsets $best $tree_step($clock)]} {
        set best $steps
      }
    }
    if {$best eq ""} {
      utl::error FLW 38 "$clock registers cannot end after the partitions' within 40 delay stages"
    }
    if {$best == 0} break
    for {set k 0} {$k < $best} {incr k} {
      set x [expr {$x + 0.5}]
      set tree_net($clock) [delay_stage $tree_net($clock) ${clock}_register_delay_[incr tree_stages($clock)] $x $y]
    }
    for {set k 0} {$k > $best} {incr k -1} {
      set tree_net($clock) [remove_delay_stage $tree_net($clock)]
      incr tree_stages($clock) -1
      set x [expr {$x - 0.5}]
    }
    set tree_mean($clock) [register_means $clock]
  }
  foreach corner $corners {
    utl::info FLW 32 [format "%s registers at %.1f ps against %.1f ps after %d delay stages (%s)" $clock \
      [dict get $tree_mean($clock) $corner] [dict get $target $corner] [expr {$tree_stages($clock) + 1}] $corner]
  }
  set offsets [dict map {corner mean} $tree_mean($clock) {expr {$mean - [dict get $target $corner]}}]
  if {[least_offset $offsets 0 $tree_step($clock)] < 0} {
    utl::error FLW 39 "$clock registers end before the partitions' after four rounds"
  }
}

# ============================================================================
# Legalize
# ============================================================================

global_connect
detailed_placement
check_placement -verbose

# ============================================================================
# Constraints with the built tree
# ============================================================================

# Port budgets count from the registers' mean clock arrival, which exists
# only now: the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set lines {}
foreach corner $corners {
  foreach clock {clk axi_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin values} $pins {
      lappend times [expr {[dict get $values $corner] * 1e12}]
    }
    set times [lsort -real $times]
    set top_mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-5s %-8s registers %5d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
      $corner $clock [llength $times] [lindex $times 0] \
      $top_mean($clock) [lindex $times end] \
      [expr {[lindex $times end] - [lindex $times 0]}]]
  }
  foreach inst $partitions {
    set name [$inst getName]
    set arrival [dict get [pin_arrivals $name/clk] $corner]
    set registers [expr {$arrival + [dict get $inside $corner]}]
    lappend lines [format "%-5s %-10s clock pin %6.1f ps, registers inside %6.1f ps, %+5.1f ps from the top's" \
      $corner $name $arrival $registers [expr {$registers - $top_mean(clk)}]]
  }
}
# Worst clock slew at a register's clock pin, for the 60 ps limit at TT
# (get_property gives it in the session's unit, ps)
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
lappend lines [format "worst register clock slew %.1f ps at %s (placement estimate, worst corner)" \
  $worst_slew $worst_pin]

set channel [open $report_dir/cts_clock.rpt w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
  utl::info FLW 33 $line
}

tee -file $report_dir/cts_timing.rpt -quiet {report_tns}
tee -file $report_dir/cts_timing.rpt -append -quiet {report_wns}
tee -file $report_dir/cts_timing.rpt -append -quiet {report_worst_slack -min}

save_checkpoint cts
