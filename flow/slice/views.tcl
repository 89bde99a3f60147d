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

if {$corner eq "SS"} {
  write_abstract_lef $views/media_slice.lef
  write_verilog -remove_cells [concat $tap_cell $filler_cells] $views/media_slice.v
}
