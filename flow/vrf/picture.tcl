# ============================================================================
# picture.tcl: layout picture of the placed top
# ============================================================================

source flow/vrf/settings.tcl

# The placed top by default; PICTURE_STAGE=final shows the routed top with
# its signal wires.
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
open_checkpoint $stage

set die  [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "Misc/Instances/*"      visible false
gui::set_display_controls "Nets/*"                visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
if {$stage ne "place"} {
  gui::set_display_controls "Nets/*"                     visible true
  gui::set_display_controls "Nets/Power"                 visible false
  gui::set_display_controls "Nets/Ground"                visible false
  gui::set_display_controls "Layers/*"                   visible true
  gui::set_display_controls "Layers/M1"                  visible false
  gui::set_display_controls "Layers/M2"                  visible false
  gui::set_display_controls "Tracks/*"                   visible false
  gui::set_display_controls "Instances/Physical/*"       visible false
}

# Stations, control registers, port buffers and partitions
select -type Inst -name "g_source*"   -highlight 0
foreach pattern {u_command* u_decoder* u_config* u_inflight* u_reset*} {
  select -type Inst -name $pattern -highlight 1
}
select -type Inst -name "input*"      -highlight 2
select -type Inst -name "output*"     -highlight 2
select -type Inst -name "u_bankrow*"  -highlight 3
gui::clear_selections

save_image -area $area -resolution 0.25 [file normalize $build_dir/$stage.png]
