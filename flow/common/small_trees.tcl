# ============================================================================
# small_trees.tcl: gated clock trees with one leaf level
# ============================================================================

# Below a clock gate whose registers lie close together, the tree's first
# buffer is kept and the buffers under it make way for one leaf buffer for
# every group of registers. A gate whose tree holds anything but buffers
# and registers is left as it is.

# Groups of {iterm x y}, halved across their longer side until each holds
# at most leaf_size registers within leaf_extent (width plus height), so
# that no register lies far from its leaf buffer at the group's centre.
proc split_leaf_groups {members leaf_size leaf_extent} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $leaf_size && $dx + $dy <= $leaf_extent || [llength $members] < 2} {
    return [list $members]
  }
  set members [lsort -real -index [expr {$dx > $dy ? 1 : 2}] $members]
  set half [expr {[llength $members] / 2}]
  return [concat [split_leaf_groups [lrange $members 0 [expr {$half - 1}]] $leaf_size $leaf_extent] \
                 [split_leaf_groups [lrange $members $half end] $leaf_size $leaf_extent]]
}

# A register's clock pin in the timer, from its database pin
proc sink_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Mean latest clock arrival at the pins, over both edges and every corner
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc merge_small_gated_trees {max_sinks max_extent leaf_size leaf_extent leaf_buffer delay_buffer keep_latency} {
  set block [ord::get_db_block]
  set small_trees 0
  set small_tree_buffers_removed 0
  set small_tree_buffers_added 0
  set small_tree_delays 0
  set leaf_index 0
  set delay_index 0
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gate_net [[$gate findITerm GCLK] getNet]
    if {$gate_net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set root_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]

    # Buffers and registers below the first buffer
    set buffers {}
    set sinks {}
    set nets [list $root_net]
    set plain 1
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          lappend buffers [$iterm getInst]
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend sinks $iterm
        } else {
          set plain 0
        }
      }
    }
    if {!$plain || [llength $sinks] > $max_sinks} {
      continue
    }
    set order {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend order [list $iterm $x $y]
    }
    set xs [lmap member $order {lindex $member 1}]
    set ys [lmap member $order {lindex $member 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy > [ord::microns_to_dbu $max_extent]} {
      continue
    }
    set groups [split_leaf_groups $order $leaf_size [ord::microns_to_dbu $leaf_extent]]
    if {[llength $groups] >= [llength $buffers]} {
      continue
    }

    # The timer's own commands keep its graph in step with the database.
    set sink_pins [lmap member $order {sink_pin [lindex $member 0]}]
    set before [mean_arrival $sink_pins]
    remove_buffers {*}[lmap buffer $buffers {get_cells [string map {\\ {}} [$buffer getName]]}]
    incr small_tree_buffers_removed [llength $buffers]
    foreach members $groups {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
        lappend pins [sink_pin [lindex $member 0]]
      }
      set name gated_leaf_$leaf_index
      incr leaf_index
      set x [ord::dbu_to_microns [expr {int($sum_x / [llength $members])}]]
      set y [ord::dbu_to_microns [expr {int($sum_y / [llength $members])}]]
      insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      [[lindex $members 0 0] getNet] setSigType CLOCK
      incr small_tree_buffers_added
    }

    # Where asked, the registers keep the tree's delay, within half a delay
    # buffer, so that the balance of the gates above stands.
    set root_input [get_pins [string map {\\ {}} [[[lindex $loads 0] getInst] getName]]/A]
    estimate_parasitics -placement
    set after [mean_arrival $sink_pins]
    set step 0.0
    while {$keep_latency && $before - $after > $step / 2} {
      set name gated_delay_$delay_index
      incr delay_index
      lassign [[[lindex $loads 0] getInst] getLocation] x y
      insert_buffer -buffer_cell $delay_buffer -load_pins $root_input \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      [[lindex $loads 0] getNet] setSigType CLOCK
      estimate_parasitics -placement
      set later [mean_arrival $sink_pins]
      set step [expr {$later - $after}]
      set after $later
      incr small_tree_delays
      if {$step <= 0} {
        break
      }
    }
    incr small_trees
  }
  utl::info FLW 74 "$small_trees small gated trees: $small_tree_buffers_removed buffers taken out, $small_tree_buffers_added leaf buffers and $small_tree_delays delay buffers put in"
}
