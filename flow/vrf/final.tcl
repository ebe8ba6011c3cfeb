# ============================================================================
# final.tcl: fill, final database, netlist and parasitics
# ============================================================================

source flow/vrf/settings.tcl
source flow/common/short_wires.tcl

open_checkpoint hold_fix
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

# A net that bears the name of an instance stops Verilog readers and loses
# its parasitics in a SPEF read by name.
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  utl::error FLW 125 "[llength $clashes] nets named like an instance: [lrange $clashes 0 9]"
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
