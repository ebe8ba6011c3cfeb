# ============================================================================
# final.tcl: fill, final database, netlist and parasitics
# ============================================================================

source flow/vrf/settings.tcl
source flow/common/short_wires.tcl

open_checkpoint detail_route
set_parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires beside them. The one-site filler closes every gap.
filler_placement $fill_cells
check_placement -verbose
global_connect

# ============================================================================
# Database, DEF and netlist
# ============================================================================

# A net that bears the name of an instance (the clock tree's delay buffers
# and partition branches drive nets named like themselves) stops Verilog
# readers and leaves the net without parasitics in a SPEF read by name, so
# such nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# Both layouts are written before extraction, which drops the router's
# patches.
save_checkpoint final
write_def $build_dir/final.def
write_short_wires $build_dir/final_short_wires.txt
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/vrf.v

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so both corners read the same
# parasitics; each corner's file is written for the flat timing check.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $build_dir/vrf_$corner_tag($corner).spef
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/vrf_$corner_tag($corner).spef
}

report_corners final
report_stage final
report_flavours final
