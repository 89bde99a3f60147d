# One corner a session: with several loaded, every timing view would carry
# the slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set views $::env(STAGE_OUTPUT)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/media_slice.$corner.spef
read_spef $views/media_slice.$corner.spef

# the port budgets count from the mean arrival on the extracted tree
read_sdc $::env(SLICE_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name media_slice_$corner $views/media_slice.$corner.lib

# The abstract keeps the metal near the edges as drawn, with no bloat, and
# every pin is then cut out of the obstruction that its own wire makes: a
# bloated abstract buried the pins, and the top's router marked each access.
if {$corner eq "SS"} {
  if {[info exists ::env(SLICE_HOOKS)]} { source $::env(SLICE_HOOKS) }
  if {[llength [info procs write_edge_abstract]]} {
    write_edge_abstract $views/media_slice.drawn.lef
  } else {
    write_abstract_lef -bloat_factor 0 $views/media_slice.drawn.lef
  }
  exec python3 [file join [file dirname [info script]] clear_pins.py] \
    $views/media_slice.drawn.lef $views/media_slice.lef >@ stdout
  write_verilog -remove_cells [concat $tap_cell $filler_cells] $views/media_slice.v
}
