# ============================================================================
# small_trees.tcl: gated clock trees with one leaf level
# ============================================================================

# Below a clock gate whose registers lie close together, the tree's first
# buffer is kept and the buffers under it make way for one leaf buffer for
# every group of up to leaf_size registers, cut along the group's longer
# side. A gate whose tree holds anything but buffers and registers is left
# as it is.
proc merge_small_gated_trees {max_sinks max_extent leaf_size leaf_buffer} {
  set block [ord::get_db_block]
  set small_trees 0
  set small_tree_buffers_removed 0
  set small_tree_buffers_added 0
  set leaf_index 0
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
    set groups [expr {int(ceil([llength $sinks] / double($leaf_size)))}]
    if {$dx + $dy > [ord::microns_to_dbu $max_extent] || $groups >= [llength $buffers]} {
      continue
    }
    set order [lsort -real -index [expr {$dx > $dy ? 1 : 2}] $order]

    # The timer's own commands keep its graph in step with the database.
    remove_buffers {*}[lmap buffer $buffers {get_cells [string map {\\ {}} [$buffer getName]]}]
    incr small_tree_buffers_removed [llength $buffers]
    set size [expr {int(ceil([llength $order] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $order [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
        set iterm [lindex $member 0]
        lappend pins [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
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
    incr small_trees
  }
  utl::info FLW 74 "$small_trees small gated trees: $small_tree_buffers_removed buffers taken out, $small_tree_buffers_added leaf buffers put in"
}
