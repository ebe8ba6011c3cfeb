# ============================================================================
# check_flat_timing.tcl: flat setup and hold across both levels, OpenSTA
# ============================================================================

set top          vrf
set block_master bankrow
set corner       $::env(CORNER)
set top_spef     $::env(TOP_SPEF)
set block_spef   $::env(BLOCK_SPEF)

# One session serves one mode and one corner. Empty parasitics mark a trial.

array set kit_corner {SS slow FF fast}
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source $flow_dir/common/kit.tcl

# ============================================================================
# Views
# ============================================================================

# The kit's Liberty has output timing groups that OpenSTA warns about.
suppress_msg 1212
foreach flavour {LVT SLVT RVT} {
  foreach lib [cell_liberty_files $kit_corner($corner) $flavour] {
    read_liberty $lib
  }
}
# The macro has a typical view only, which every corner reads.
read_liberty $macro_lib

read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top

# ============================================================================
# Parasitics
# ============================================================================

set copies [get_cells -filter "ref_name == $block_master"]
if {[llength $copies] != 4} {
  puts "FLAT error: [llength $copies] instances of $block_master in $top, expected 4"
  exit 1
}
if {$top_spef ne ""} {
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $block_spef
  }
  set ::clock_tree_built 1
}

# ============================================================================
# Constraints and timing
# ============================================================================

# The port delays count from the top register nearest the mean clock
# arrival, which the constraints pick in the session that reads them. A
# flat session also holds the partitions' registers and would pick another
# register, up to 16 ps earlier at FF. With parasitics the session reads
# the constraints as the top's sign-off run resolved them, references
# included, written there in ns.
if {[info exists ::env(RESOLVED_SDC)]} {
  set_cmd_units -time ns
  read_sdc $::env(RESOLVED_SDC)
  set_cmd_units -time ps
  puts [format "FLAT period clk %.1f" [get_property [get_clocks clk] period]]
} else {
  read_sdc $::env(SDC)
}
if {$top_spef ne ""} {
  set_propagated_clock [all_clocks]
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
set endpoints [sta::endpoint_count]
puts [format "FLAT setup %.1f hold %.1f endpoints %d copies %d" $setup $hold $endpoints [llength $copies]]

# ============================================================================
# Crossings between the core and AXI clocks
# ============================================================================

# Worst paths each way between clk and axi_clk, under axi_clk's source
# latency window, for the run record of these crossings.
if {[llength [get_clocks -quiet axi_clk]]} {
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
      if {[llength $paths] == 0} {
        puts "FLAT crossing $from $to $check none"
        continue
      }
      set path [lindex $paths 0]
      puts [format "FLAT crossing %s %s %s %.1f at %s" $from $to $check \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
      report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -format full_clock_expanded -digits 1
    }
  }
}

# ============================================================================
# Hold endpoints for the top's hold ECO
# ============================================================================

# With HOLD_ENDPOINTS set, every endpoint under HOLD_TARGET (ps) is written
# with its slack and its path's startpoint, for the ECO stage to read.
if {[info exists ::env(HOLD_ENDPOINTS)]} {
  set channel [open $::env(HOLD_ENDPOINTS) w]
  set count 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(HOLD_TARGET) \
                      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    puts $channel [join [list [get_full_name [$path_end pin]] \
      [format %.2f [sta::time_sta_ui [$path_end slack]]] $start] "\t"]
    incr count
  }
  close $channel
  puts "FLAT hold endpoints $count under $::env(HOLD_TARGET) ps"
}
