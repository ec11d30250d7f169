# KIT
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef
set build_root [file normalize [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]]
set kit_copy_dir $build_root/kit

set tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit_lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# SYNTHESIS
# Flops, clock gates and clock buffers come from RVT only, so the scan swap
# and the clock tree stay in one threshold. Logic may use all three.
set sequential_vt RVT
set logic_vts {LVT RVT SLVT}
set slow_corner SS
set keep_register_names 0            ;# the top level sets 1

# The B0 ECO may give a flop the next faster threshold, which keeps its
# footprint and wires, where a flop's own output is over the slew limit, so
# a B0 session (::b0_revision) reads those flops as well.
set b0_sequential_vt LVT

proc corner_liberty {corner} {
  global kit_lib_dir sequential_vt logic_vts b0_sequential_vt
  set files [list $kit_lib_dir/asap7sc7p5t_SEQ_${sequential_vt}_${corner}_nldm_220123.lib]
  if {[info exists ::b0_revision] && $::b0_revision} {
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${b0_sequential_vt}_${corner}_nldm_220123.lib
  }
  foreach vt $logic_vts {
    lappend files \
      $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

proc slow_liberty {} {
  global slow_corner
  return [corner_liberty $slow_corner]
}

# Fractional drives (*xp*) have poor pin access on ASAP7 and cannot hold the
# 120 ps slew limit at SS. Flops other than DFFHQNx1 have no scan twin.
set dont_use_cells {
  *xp*_ASAP7_75t_*
  DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQN*_* DFFLQx4_*
  SDF*_* ICG*_* DHL*_* DLL*_*
}

set tie_high_cell TIEHIx1_ASAP7_75t_R
set tie_low_cell TIELOx1_ASAP7_75t_R

# MACROS
set macro_names {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}

# SCAN
set plain_flop DFFHQNx1_ASAP7_75t_R
set scan_flop SDFHx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

# FLOORPLAN
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PLACEMENT
set driver_cell BUFx4_ASAP7_75t_R
set threads 4

# REPAIR
set setup_repair_options {}

# The B0 ECO's slew margins in percent of the B0 stepping's limit: the
# repair's on the routed extraction, and the split's on the extraction of
# the repaired layout.
set b0_slew_margin 10
set b0_split_margin 5
