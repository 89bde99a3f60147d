source [file join [file dirname [info script]] load.tcl]

# pin access of every cell and macro pin, then a global route of the placement
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
pin_access
global_route -allow_congestion -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt -verbose

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
