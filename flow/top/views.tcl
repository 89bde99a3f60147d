# One corner a session, with the slices' view of that corner: with several
# loaded, the fast view would carry the slow clock-to-output. The library
# loop takes the name corner, so the view's own corner has another.
set view_corner $::env(VIEW_CORNER)
set corners [list [dict get {SS slow TT typical FF fast} $view_corner]]
set ::clock_tree_built 1
source $::env(TOP_FLOW)/libraries.tcl
read_db $::env(TOP_HANDOFF_DB)
source $::env(TOP_FLOW)/settings.tcl

set handoff $::env(TOP_HANDOFF)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/media_top.$view_corner.spef
read_spef $handoff/media_top.$view_corner.spef

# the port budgets count from the mean arrival on the extracted tree
read_sdc $::env(TOP_HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name media_top_$view_corner -cell_name media_top $handoff/media_top.$view_corner.lib

# Every pin lies under the obstruction of its own wire in the drawn abstract,
# so each is cut out of it. On the edge abstract that pass takes about a
# minute, and on the full drawn layout it took twenty.
if {$view_corner eq "SS"} {
  if {[info exists ::env(TOP_HOOKS)]} { source $::env(TOP_HOOKS) }
  if {[llength [info procs write_edge_abstract]]} {
    write_edge_abstract $handoff/media_top.drawn.lef
  } else {
    write_abstract_lef -bloat_factor 0 $handoff/media_top.drawn.lef
  }
  exec python3 flow/slice/clear_pins.py $handoff/media_top.drawn.lef $handoff/media_top.lef >@ stdout
  write_verilog -remove_cells [concat $tap_cell $filler_cells] $handoff/media_top.v
}
