# ============================================================================
# branch_hold.tcl: hold delay for the partitions' inputs on each copy's branch
# ============================================================================

# The partition's views raise the hold arcs of the inputs with a budget
# minimum (xin, cmd, rst_n, cfg, scan_in) to that minimum after the copy's
# mean register latency. The north copies sit beside the decoder, the south
# copies behind 100 to 200 um more spine, so one source often needs delay
# for the north copies only. repair_timing -hold inserts its delay cell at
# the first driver of the path whose loads miss hold, which on these nets is
# the source register's output, ahead of the spine net that feeds all four
# copies: in release 1.2 an HB4 at the decoder's view register delayed the
# south copies' cmd by 109 ps that they did not need, and their cmd arrived
# 41 and 51 ps after the budget's 480 ps maximum (check-budgets).
#
# This pass runs ahead of that repair. Each net that drives such an input
# pin missing the hold margin gets a delay cell beside those pins, driving
# only them, so the delay lands on the branch that needs it. A cell steps
# up from HB1 to HB4 while its pins miss the margin, and a second cell goes
# after it when HB4 is not enough; a step that takes the pins' setup slack
# under the setup margin is taken back and the net is left to
# repair_timing. The inputs without a minimum (lane_wr_*, scan_en) keep
# their hold arcs and the stock repair.

# Input pins of the partition copies that carry a budget minimum
proc branch_hold_pins {} {
  set pins {}
  foreach copy [get_cells -filter "ref_name == bankrow"] {
    foreach pin [get_pins -of_objects $copy -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {[string match {xin_*} $port] || [string match {cmd_*} $port]
          || [string match {cfg_*} $port] || $port eq "rst_n" || $port eq "scan_in"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc branch_hold_worst {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Mean location of the pins' shapes, in database units
proc branch_hold_location {pins} {
  set sum_x 0
  set sum_y 0
  set block [ord::get_db_block]
  foreach pin $pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double($sum_x) / [llength $pins] / $units}] \
               [expr {double($sum_y) / [llength $pins] / $units}]]
}

# Name of the instance that drives a pin's net
proc branch_hold_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects [lindex $driver 0]]]
}

proc branch_hold {hold_margin setup_margin} {
  global hold_delay_cells
  set block [ord::get_db_block]
  set pins [branch_hold_pins]
  if {![llength $pins]} {
    utl::error FLW 173 "branch hold: no partition input pin with a budget minimum found"
  }
  set inserted 0
  set stepped 0
  set given_up 0
  # Cells of this pass still stepping up: name -> pins
  set open [dict create]
  for {set round 1} {$round <= 24} {incr round} {
    estimate_parasitics -placement
    set changed 0
    # Step up the cells of the last round whose pins still miss the margin
    dict for {name group} $open {
      set inst [$block findInst $name]
      set hold [branch_hold_worst $group slack_min]
      set setup [branch_hold_worst $group slack_max]
      set index [lsearch -exact $hold_delay_cells [[$inst getMaster] getName]]
      if {$setup < $setup_margin && $index > 0} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $hold_delay_cells [expr {$index - 1}]]]
        dict unset open $name
        incr given_up
        set changed 1
      } elseif {$hold >= $hold_margin || $setup < $setup_margin} {
        dict unset open $name
      } elseif {$index < [llength $hold_delay_cells] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $hold_delay_cells [expr {$index + 1}]]]
        incr stepped
        set changed 1
      } else {
        # HB4 is not enough: the next round puts a cell after it
        dict unset open $name
      }
    }
    # A new cell on each net whose pins miss the margin and that no cell of
    # this pass is stepping up
    set groups [dict create]
    foreach pin $pins {
      if {[get_property $pin slack_min] < $hold_margin} {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    dict for {net group} $groups {
      if {[dict exists $open [branch_hold_driver [lindex $group 0]]]} {
        continue
      }
      # Room for the smallest cell's delay on the slow corner
      if {[branch_hold_worst $group slack_max] < $setup_margin + 15} {
        continue
      }
      set name [format "branch_hold%d" [incr inserted]]
      # insert_buffer before chosen loads stopped with EST-0104 on parasitics
      # that earlier insertions and steps had left stale (tree-trial-1). A
      # cell for every load of its net goes after the net's driver, which
      # does not stop there, and the other case estimates them first.
      set net_loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
      if {[llength $net_loads] == [llength $group]} {
        insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -net [get_nets $net] \
          -location [branch_hold_location $group] -buffer_name $name -net_name ${name}_net
      } else {
        estimate_parasitics -placement
        insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -load_pins $group \
          -location [branch_hold_location $group] -buffer_name $name -net_name ${name}_net
      }
      dict set open [branch_hold_driver [lindex $group 0]] $group
      set changed 1
    }
    if {!$changed} {
      break
    }
  }
  estimate_parasitics -placement
  utl::info FLW 174 "branch hold: $inserted delay cells on partition input branches, $stepped steps up, $given_up taken back for setup, [dict size $open] still stepping after $round rounds"
}
