# ============================================================================
# clock_tree_means.tcl: top register and partition clock means of a stage
# ============================================================================

# For the run records: the mean clock arrival of the top's clk registers,
# and each copy's clock pin arrival plus the partition's mean register
# latency, on a top checkpoint (ODB) with placement estimates, global-route
# estimates or extracted parasitics (WIRES = placement, global or spef).
source flow/vrf/settings.tcl
source /opt/signoff/sdc.tcl

read_libraries
read_db $::env(ODB)
set_parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
switch $::env(WIRES) {
  placement { estimate_parasitics -placement }
  global    { estimate_parasitics -global_routing }
  spef {
    foreach corner $corners {
      read_spef -corner $corner $::env(SPEF)
    }
  }
  default { utl::error FLW 190 "WIRES is placement, global or spef, not $::env(WIRES)" }
}
sta::worst_slack_cmd max

lassign [::clock_arrival::measure clk] name pins means
if {![dict size $means]} {
  utl::error FLW 191 "no clk register latency: the clock is not propagated"
}
dict for {corner seconds} $means {
  puts [format "MEANS top %-4s registers %6.1f ps" $corner [expr {$seconds * 1e12}]]
}

# Partition latency beside each timing view
set inside [dict create]
foreach corner $corners {
  set channel [open [file rootname $bankrow_lib($corner)].latency]
  dict set inside $corner [string trim [read $channel]]
  close $channel
}
foreach inst [get_cells -filter "ref_name == bankrow"] {
  set copy [get_full_name $inst]
  set pin [get_pins $copy/clk]
  dict for {corner seconds} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] {
    set arrival [expr {$seconds * 1e12}]
    puts [format "MEANS %-10s %-4s pin %6.1f registers %6.1f ps" $copy $corner $arrival \
      [expr {$arrival + [dict get $inside $corner]}]]
  }
}
