set platform $::env(PLATFORM_DIR)
set out $::env(SLICE_SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries: LVT first, SLVT beside it, macros last
set libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
lappend libs $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $libs

# the RVT buffers are read only for the port drivers of the constraints
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*}

read_lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef]

read_rtl -top media_slice -parameter PENDING_DEPTH=$::env(PENDING_DEPTH) {*}$::env(SLICE_RTL)

# registers keep their names and stay one to one with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SLICE_SDC)

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
write_netlist $out/media_slice.v
