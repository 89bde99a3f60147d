set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose
detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
