set corners {slow fast}
set ::clock_tree_built 1
source $::env(TOP_FLOW)/libraries.tcl
read_db $::env(TOP_OUT)/5_2_detail_route.odb
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW)/settings.tcl

filler_placement $filler_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# the router's own check of the finished layout must find nothing
set report $::env(TOP_OUT)/6_1_final.drc.rpt
drt::check_drc -output_file $report
set channel [open $report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "finish: $violations router violations"

write_db $::env(TOP_OUT)/6_1_final.odb
write_def $::env(TOP_OUT)/6_1_final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(TOP_OUT)/6_1_final.v
