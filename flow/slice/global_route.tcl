set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt -verbose

# repair on the global routes, then route again what the repair moved
estimate_parasitics -global_routing
read_sdc $::env(SLICE_SDC)
repair_design
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt -verbose

estimate_parasitics -global_routing
foreach clock {core_clk media_clk} {
  report_clock_skew -clock $clock -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
