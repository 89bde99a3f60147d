set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# LVT first, SLVT beside it, the RVT buffers for the port drivers, the slices
# last. A stage names its corners before it sources this file, and the slow
# one alone serves until the clock tree.
if {![info exists corners]} { set corners {slow} }
set kit_corner {slow SS fast FF typical TT}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set kit [dict get $kit_corner $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scene [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit}_nldm_*.lib.gz]
    }
    read_liberty {*}$scene [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_*.lib]
  }
  read_liberty {*}$scene [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit}_nldm_*.lib.gz]
  read_liberty {*}$scene $::env(TOP_VIEWS)/media_slice_$corner.lib
}
