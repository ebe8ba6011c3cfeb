# ============================================================================
# kit.tcl: ASAP7 kit paths, libraries and cell names
# ============================================================================

# Plain Tcl, read by both Yosys and OpenROAD. Kit files stay in the kit.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ============================================================================
# Corners and flavours
# ============================================================================

array set corner_tag {
  slow    SS
  typical TT
  fast    FF
}

array set flavour_tag {
  LVT  L
  SLVT SL
  RVT  R
}

# LVT first: it gives the flops, clock gates, ties and clock buffers.
set default_flavours {LVT SLVT}

proc cell_liberty_files {corner flavour} {
  global library_dir corner_tag
  set c $corner_tag($corner)
  return [list \
    $library_dir/asap7sc7p5t_SIMPLE_${flavour}_${c}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_INVBUF_${flavour}_${c}_nldm_220122.lib.gz \
    $library_dir/asap7sc7p5t_AO_${flavour}_${c}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_OA_${flavour}_${c}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_${flavour}_${c}_nldm_220123.lib]
}

proc cell_sequential_file {corner flavour} {
  global library_dir corner_tag
  return $library_dir/asap7sc7p5t_SEQ_${flavour}_$corner_tag($corner)_nldm_220123.lib
}

proc cell_lef_file {flavour} {
  global lef_dir flavour_tag
  return $lef_dir/asap7sc7p5t_28_$flavour_tag($flavour)_1x_220121a.lef
}

proc cell_gds_file {flavour} {
  global platform_dir flavour_tag
  return $platform_dir/gds/asap7sc7p5t_28_$flavour_tag($flavour)_220121a.gds
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# ============================================================================
# Macro
# ============================================================================

# The macro has a typical view only; every corner reads it.
set macro_master fakeregfile_128x64
set macro_lef    $lef_dir/$macro_master.lef
set macro_lib    $library_dir/$macro_master.lib

# ============================================================================
# Cells
# ============================================================================

set tie_high_cell    TIEHIx1_ASAP7_75t_L
set tie_low_cell     TIELOx1_ASAP7_75t_L
set flop_cell        DFFHQNx1_ASAP7_75t_L
set scan_flop_cell   SDFHx1_ASAP7_75t_L
set clock_gate_cell  ICGx1_ASAP7_75t_L
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_flavour      RVT
set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054

# Kept out of synthesis and repair. The x1p/xp sizes crowd the pins, SDF and
# ICG come in only by the RTL and the scan swap, and DFFHQx4 has no scan twin.
set dont_use_patterns {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
}

# ============================================================================
# Routing tracks
# ============================================================================

# The kit's M4 and M6 tracks start 4 nm apart on a common step of 16 nm. A
# mirrored partition turns that offset into -4 nm, so one of its two pin
# layers landed 8 nm off the top's tracks (1,332 rect-only markers on M6
# in the top's first detailed route). With M6 4 nm higher at both levels
# the offset is 8 nm, which a mirror keeps, and every pin of every
# orientation can be on track.
proc make_routing_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.020 -y_pitch 0.064
}
