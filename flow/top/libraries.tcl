set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# slow corner: LVT first, SLVT beside it, the RVT buffers for the port drivers, the slices last
foreach vt {LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $::env(TOP_VIEWS)/media_slice_slow.lib
