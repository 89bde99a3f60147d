set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set views $::env(TOP_VIEWS)
set corner $::env(TOP_VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

# one corner a session, so that the fast view never takes the slow clock-to-output
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_*.lib]
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(TOP_SLICE_DB)

# The constraints are the slice's own less set_driving_cell, because the model
# would otherwise count the driver of the clock port into every arc.
read_sdc $views/media_slice.views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name media_slice_$corner -cell_name media_slice $views/media_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/media_slice.lef
}
