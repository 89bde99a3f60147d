set corners {slow fast}
set ::clock_tree_built 1
source $::env(TOP_FLOW)/libraries.tcl
read_db $::env(TOP_OUT)/5_1_global_route.odb
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW)/settings.tcl

set_global_routing_layer_adjustment M2-M7 $routing_adjustment
global_route -verbose
detailed_route -output_drc $::env(TOP_OUT)/5_2_detail_route.drc.rpt -verbose 1

write_db $::env(TOP_OUT)/5_2_detail_route.odb
write_def $::env(TOP_OUT)/5_2_detail_route.def
