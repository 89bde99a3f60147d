# Revision final at the top: the routed base top with the final slice's
# views. The top's own netlist does not change. Every cell of the base top is
# locked and kept as it is, and repair_routed_timing sizes and buffers only
# what it adds itself, in the free sites, for what the new views call for;
# the fillers go first and come back in the finishing stage.
set corners {slow fast}
set ::clock_tree_built 1
source $::env(TOP_FLOW)/libraries.tcl
read_db $::env(TOP_BASE_DB)
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW)/settings.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

remove_fillers
set held {}
foreach inst [$block getInsts] {
  dict set held [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
puts "eco: [dict size $held] base cells held"

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

unset_dont_use $hold_cells
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
set_dont_use $hold_cells

dict for {name status} $held {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
}
extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set added [expr {[llength [$block getInsts]] - [dict size $held]}]
puts "eco: $added cells added by repair"

# written under the name that the finishing stage reads
write_db $::env(TOP_OUT)/5_2_detail_route.odb
write_def $::env(TOP_OUT)/5_2_detail_route.def
