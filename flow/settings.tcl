set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set top rbc

# libraries
set vt_flavors {LVT RVT SLVT}

proc stdcell_libs {vt corner} {
  set dir $::lib_dir
  return [list \
    $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set macro_libs {}
foreach master $macro_masters { lappend macro_libs $lib_dir/$master.lib }

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs {}
foreach master $macro_masters { lappend macro_lefs $platform/lef/$master.lef }

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and flops stay at x1 so that each one swaps to SDFHx1.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set plain_flop DFFHQNx1_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L

# floorplan
set target_utilization 0.56
set aspect_ratio 1.6
# The outline was frozen with the RTL of release 1.0 (die 112.10 x 179.33 um), so later RTL changes fill it
# and the netlist's area only reports the utilization.
set frozen_core_width 111.024
set macro_halo 1.08
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set signal_layers M2-M7
set clock_layers M5-M7

# scan
set chain_count 16

# placement
set placement_density 0.60
