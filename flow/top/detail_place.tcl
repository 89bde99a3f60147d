source $::env(TOP_FLOW)/libraries.tcl
read_db $::env(TOP_OUT)/3_2_repair.odb
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW)/spine_budget.sdc
source $::env(TOP_FLOW)/settings.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(TOP_OUT)/3_3_detail_place.odb
write_def $::env(TOP_OUT)/3_3_detail_place.def
