source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}

# Liberty by corner: LVT and SLVT, the RVT buffers for the port drivers, macros
# last. A stage names its corners before it sources this file; the slow one
# alone serves until the clock tree.
if {![info exists corners]} { set corners {SS} }
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz
        SEQ_${vt}_${corner}_nldm_220123.lib SIMPLE_${vt}_${corner}_nldm_211120.lib.gz} {
      read_liberty {*}$scene $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  read_liberty {*}$scene $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty {*}$scene $platform_dir/lib/NLDM/$macro.lib
  }
}

# design
if {[info exists ::env(STAGE_NETLIST)]} {
  read_verilog $::env(STAGE_NETLIST)
  link_design media_slice
} else {
  read_db $::env(STAGE_INPUT)
}

# constraints, with the names that match nothing kept for the checks
close [file tempfile sdc_log]
log_begin $sdc_log
read_sdc $::env(SLICE_SDC)
log_end
set channel [open $sdc_log]
set sdc_unmatched [lsearch -all -inline [split [read $channel] \n] {*not found*}]
close $channel
file delete $sdc_log

source $platform_dir/setRC.tcl
# The platform's clock wire value is an average over M1 to M7, while the tree
# is routed on M5 and above.
set_wire_rc -clock -layer $clock_wire_layer

# DFFHQx4 and the latches have no scan twin, and the RVT cells serve the port drivers only
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDFL* DFFASRHQN*}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
