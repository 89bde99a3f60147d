source $::env(TOP_FLOW)/libraries.tcl
read_db $::env(TOP_OUT)/2_3_pdn.odb
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW)/spine_budget.sdc
source $::env(TOP_FLOW)/settings.tcl

global_placement -timing_driven -virtual_cts -density 0.6 -random_seed 1

write_db $::env(TOP_OUT)/3_1_global_place.odb
write_def $::env(TOP_OUT)/3_1_global_place.def
