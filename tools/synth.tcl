# gatesyn tools/synth.tcl OUT_DIR DECODERS|rtl RTL_FILES..
lassign $argv out decoders
set sources [lrange $argv 2 end]
file mkdir $out

# libraries: slow corner, three flavours, register files last
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {RVT LVT SLVT} {
    read_liberty [list \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeregfile_64x64.lef \
    $platform/lef/fakeregfile_32x46.lef]
source $platform/setRC.tcl

# Every flop must have a scan twin, so that the flow can swap it for an SDFH later: DFFHQx4 (Q output),
# DFFLQx4 and the set/reset flop have none. Scan flops and latches are the flow's to place.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* \
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* \
    SDF*_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*]

# The flavours trade leakage for speed, and SLVT must stay under its share of the cells. The build aims
# short of the period to leave the layout room for wires and repair on the add-compare-select loop.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE) aim $::env(SYNTH_AIM)]

set_thread_count $::env(SYNTH_THREADS)

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$decoders eq "rtl"} {
    read_rtl -top liskeard_vd $sources
} else {
    read_rtl -top liskeard_vd -parameter DECODERS=$decoders $sources
}

# the functional constraints: release 1.0's, or a speed grade's (SYNTH_SDC)
set sdc constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    set sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

synthesize -stages $out/stages

write_netlist $out/liskeard_vd.v

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_wns -max > $out/wns.txt
report_tns -max > $out/tns.txt
report_checks -path_count 40 -group_path_count 40 -format full > $out/paths.txt
report_checks -path_count 400 -group_path_count 400 -format end > $out/endpoints.txt
report_estimate -path_count 40 > $out/estimate.txt
