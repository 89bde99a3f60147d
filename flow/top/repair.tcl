source $::env(TOP_FLOW)/libraries.tcl
read_db $::env(TOP_OUT)/3_1_global_place.odb
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW)/spine_budget.sdc
source $::env(TOP_FLOW)/settings.tcl
estimate_parasitics -placement

# every switching port gets its own buffer, in the strips for the media ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design
repair_timing -setup

write_db $::env(TOP_OUT)/3_2_repair.odb
write_def $::env(TOP_OUT)/3_2_repair.def
