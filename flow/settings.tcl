# design and run
set design liskeard_vd
set variant $::env(VARIANT)
set build_dir $::env(FLOW_BUILD)
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set pin_dir flow/pins
set threads 8
set seed 1

# platform
set platform $::env(FLOW_HOME)/platforms/asap7
set vts {R L SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vts {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $platform/lib/NLDM/$master.lib
}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# liberty by corner
proc corner_libs {corner} {
  set libs {}
  foreach vt $::vts {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
    }
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libs
}
set corners {slow fast}
set corner_code(slow) SS
set corner_code(fast) FF

# floorplan
set core_margin 1.080
set pin_layer_west M4
set pin_layer_ns M5
set pin_length 0.600
set north_equalizer_span {0.02 0.60}
set north_pcs_span {0.70 0.98}
set west_span 0.80
set south_span {0.04 0.96}

# macros
set ring_master fakeregfile_128x64
set survivor_master fakeregfile_64x64
set reverse_master fakeregfile_32x46
set macro_halo_pin 1.0
set macro_halo 0.5
# the register files' M4 blockage counts as wide metal, which keeps 0.072 um from other metal
set macro_stack_gap 0.072
set pin_track_masters {fakeregfile_128x64}
set pin_track_clearance 0.012
set hold_strip_width 4.0
set hold_strip_density 50

# taps and grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
# The macros draw 193 of the 227 mW at sign-off, so the straps stand twice as dense as the first
# pass's on M5 to M7 and four times on M8 and M9, which no signal uses. Static drop fell from 9% to 2%.
set strap(M5) {width 0.120 spacing 0.072 pitch 2.700 offset 1.500}
set strap(M6) {width 0.288 spacing 0.096 pitch 2.700 offset 1.500}
set strap(M7) {width 0.544 spacing 0.544 pitch 5.400 offset 3.000}
set strap(M8) {width 2.000 spacing 1.000 pitch 6.250}
set strap(M9) {width 2.000 spacing 1.000 pitch 6.250}
set cut_pitch(M6_M7) 0.078
set cut_pitch(M8_M9) 0.114
set bump_pitch 50.0
set bump_west 4.5
set bump_north 8.5
set bump_pad 16.0
set bump_points 5
set layer_resistance(M8) 8.4e-3
set layer_resistance(M9) 8.9e-3

# placement and scan
set place_density 0.62
set scan_chains 8
set scan_axi_chain 7
set scan_buffer BUFx2_ASAP7_75t_R
set scan_master_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25

# clock tree and repair
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_max_skew 30
set macro_clock_buffer BUFx12_ASAP7_75t_R
set clock_match_limit 20
set clock_delay_buffers {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set hold_margin 15
set setup_margin 0
# the flow times scan_en in the functional mode as well (read_constraints): func keeps its setup there too,
# shift leaves its setup to the shift mode, where sign-off times it against the scan ports' 3 ns budget
set scan_en_setup func

# finishing
set fill_masters {}
foreach vt $vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ*}

# routing tracks: layer, x offset, x pitch, y offset, y pitch
set track_table {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
}
# M2 tracks repeat with the rows, clear of the rail at the row edge
set m2_track_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}
set m2_track_pitch 0.270

# a speed grade's own settings, from its make include; unset, each keeps the value above
foreach {name variable} {FLOW_SETUP_MARGIN setup_margin FLOW_HOLD_MARGIN hold_margin FLOW_SCAN_EN_SETUP scan_en_setup} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}
