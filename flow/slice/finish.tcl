set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

filler_placement $filler_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# the router's own check of the finished layout must find nothing
set report $::env(STAGE_OUTPUT).drc.rpt
drt::check_drc -output_file $report
set channel [open $report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "finish: $violations router violations"

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(STAGE_OUTPUT).v
if {$violations} { error "finish: $violations router violations, see $report" }
