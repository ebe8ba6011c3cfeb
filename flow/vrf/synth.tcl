# ============================================================================
# synth.tcl: Yosys synthesis of the top to LVT cells
# ============================================================================

yosys -import

source flow/common/kit.tcl

set build_dir $::env(VRF_BUILD)
set rtl_files $::env(VRF_RTL)
set period_ps 943

# ============================================================================
# Libraries
# ============================================================================

set cell_libs [cell_liberty_files slow LVT]
foreach lib $cell_libs {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $macro_lib

# ABC gets the cells as one Liberty file. Merged by Yosys from several files,
# its library lost the buffers and inverters and ABC's sizing crashed.
proc merge_liberty {files merged} {
  set out [open $merged.tmp w]
  foreach file $files {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    regexp -indices {\n\s*cell\s*\(} $text cells
    set start [lindex $cells 0]
    if {[tell $out] == 0} {
      puts -nonewline $out [string range $text 0 [expr {$start - 1}]]
    }
    puts -nonewline $out [string range $text $start [expr {[string last "\}" $text] - 1}]]
  }
  puts $out "\n\}"
  close $out
  file rename -force $merged.tmp $merged
}

set merged_lib $build_dir/cells_lvt_slow.lib
merge_liberty $cell_libs $merged_lib
set liberty_args [list -liberty $merged_lib]

set dont_use_args {}
foreach pattern $dont_use_patterns {
  lappend dont_use_args -dont_use $pattern
}

# Every flop is DFFHQNx1, whose scan twin is SDFHx1.
set flop_dont_use_args $dont_use_args
foreach pattern {DFFHQNx2* DFFHQNx3*} {
  lappend flop_dont_use_args -dont_use $pattern
}

# ============================================================================
# Read
# ============================================================================

# The partition is hardened on its own: its files give its ports and it
# stays a black box here.
yosys plugin -i slang
read_slang --top vrf --ignore-assertions --blackboxed-module bankrow {*}$rtl_files
hierarchy -check -top vrf

# yosys-slang gives the black box instances the partition's genvars as
# parameters, which the partition's own netlist does not have.
tee -q -o $build_dir/partition_cells.il dump t:bankrow
set channel [open $build_dir/partition_cells.il]
set dumped [read $channel]
close $channel
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dumped] {
  setparam -unset $name t:bankrow
}

# ============================================================================
# Generic synthesis
# ============================================================================

synth -flatten -top vrf -noabc
chformal -remove
delete t:\$print

# Register names follow the wires that they drive, as in the RTL.
yosys rename -wire
opt -purge

# ============================================================================
# Flops and logic
# ============================================================================

dfflibmap -liberty [cell_sequential_file slow LVT] {*}$flop_dont_use_args
opt

set constraints_file $build_dir/abc.constr
set constraints [open $constraints_file w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  {*}$liberty_args {*}$dont_use_args -constr $constraints_file -D $period_ps

setundef -zero
splitnets
opt_clean -purge

# ============================================================================
# Ties and netlist
# ============================================================================

hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

tee -o $build_dir/synth_check.txt check -mapped -assert
tee -o $build_dir/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.tmp
file rename -force $build_dir/synth.v.tmp $build_dir/synth.v
