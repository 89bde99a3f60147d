set corners {slow fast}
set ::clock_tree_built 1
source $::env(TOP_FLOW)/libraries.tcl
read_db $::env(TOP_OUT)/4_1_clock_tree.odb
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW)/settings.tcl
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment M2-M7 $routing_adjustment
global_route -congestion_report_file $::env(TOP_OUT)/5_1_global_route.congestion.rpt -verbose

# repair on the global routes, then route again what the repair moved
estimate_parasitics -global_routing
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(TOP_OUT)/5_1_global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_skew -clock core_clk -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(TOP_OUT)/5_1_global_route.odb
write_def $::env(TOP_OUT)/5_1_global_route.def
