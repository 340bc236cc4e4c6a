# Layout settings shared by every stage

set design bosham_bas
set_thread_count 8

# Platform
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram7_64x28 fakeram7_64x256}
set macro_lefs {}
foreach macro $macro_masters {
  lappend macro_lefs $platform/lef/$macro.lef
}

# Timing libraries, slow corner
# The SRAMs have a typical view only, which the constraints derate by 10%.
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach macro $macro_masters {
  lappend libs $platform/lib/NLDM/$macro.lib
}
set rc_script $platform/setRC.tcl

# Timing libraries, fast corner, for hold from the clock tree on
set fast_libs {}
foreach lib $libs {
  lappend fast_libs [string map {_SS_ _FF_} $lib]
}

# Cells the repairs may not use
# DFFHQx4 has no scan twin, and the xp cells crowd the pins. RVT is read only
# for the port driver that the constraints name, so that repairs stay on LVT
# and SLVT.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* *_ASAP7_75t_R}

# Floorplan
set site asap7sc7p5t
set target_utilization 0.52
set aspect_ratio 1.25
set core_margin 2.16
set macro_pitch 0.048
set macro_halo 2.0
# Macros that touch put their M4 rails and obstructions closer than the
# layer's 72 nm spacing for wide metal, and leave the pins at the seam no
# way in. Neighbours keep this much apart (two M4 pitches).
set macro_gap 0.096
set bank_channel 35.0
set lane_edge_share 0.88

# Placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_L

# Scan
set scan_chains_core 15
set scan_chains_reg 1
set sync_first_stage {*stage1*}

# Taps and power grid
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set clock_layers M6-M7
set pin_layers_horizontal M4
set pin_layers_vertical M5

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set trunk_width {M2:M5 *1 M6:M7 0.16}
set trunk_spacing {M2:M5 *2 M6:M7 0.072}
set clock_estimate_layer M5
set sram_clock_pin clk
set sram_clock_buffer BUFx4_ASAP7_75t_L

# Timing repair after the tree
# The hold margin before routing covers what global routing moves. What
# detailed routing takes is mended on the extracted wires, up to the
# routed margin, which keeps the sign-off hold slack above 8 ps.
set setup_margin 10.0
set hold_margin 10.0
set hold_margin_routed 9.0

# Routing
set routing_adjustment 0.25
set detail_bottom_layer M2
set detail_top_layer M7
set rcx_rules $platform/rcx_patterns.rules

# Finish
# Each threshold voltage has its own fillers, so that the implant runs on
# unbroken beside the cells.
set filler_masters {}
foreach vt {L R SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
