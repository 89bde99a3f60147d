source $::env(TOP_FLOW)/libraries.tcl
read_db $::env(TOP_REPORT_DB)
set routed [info exists ::env(TOP_REPORT_ROUTED)]
if {$routed} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW)/settings.tcl
# Extraction refuses a layout with shorts, and the report then falls back
# on placement estimates, which it says.
# The extracted values reach timing only once read back as SPEF.
if {$routed && [catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "report: no extraction ($message), placement estimates instead"
  estimate_parasitics -placement
} elseif {$routed} {
  set spef [file join [file dirname $::env(TOP_REPORT)] route.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set report $::env(TOP_REPORT)
set block [ord::get_db_block]

# cells and threshold voltages
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set figures [open $report.figures w]
puts $figures "cells $cells"
puts $figures "slvt_share [format %.3f [expr {double($slvt) / $cells}]]"
puts $figures "cell_area_um2 [format %.1f [expr {$area / $dbu / $dbu}]]"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set path [lindex [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1] 0]
    puts $figures "setup_slack_${name} [format %.1f [get_property $path slack]]"
}
set path [lindex [find_timing_paths -from [get_ports {core_rst_n media*_rst_n}] -sort_by_slack -group_path_count 1] 0]
puts $figures "reset_bound_slack [format %.1f [get_property $path slack]]"
puts $figures "setup_tns [format %.1f [total_negative_slack -max]]"

# paths, by the sign-off constraints alone
report_checks -path_delay max -group_path_count 1 -format end > $report.clocks
report_checks -path_delay max -path_group core_clk -group_path_count 10 -fields {slew cap fanout} > $report.core
report_checks -path_delay max -path_group media0_clk -group_path_count 3 -fields {slew cap fanout} > $report.media
report_checks -path_delay max -from [get_ports {core_rst_n media*_rst_n}] -group_path_count 10 -fields {slew cap fanout} > $report.resets
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical
report_design_area > $report.area

# spine, under the budgets at the slice pins
# The budgets hold for ideal clocks, so the routed report gives the paths at
# the slice pins by the slice's timing view alone.
set against budget
if {!$routed} {
  source $::env(TOP_FLOW)/spine_budget.sdc
} else {
  set against view
  set spine_inputs {req_valid req_opcode* req_tag* req_addr* req_data* req_last cpl_grant}
  set spine_outputs {req_credit cpl_valid cpl_tag* cpl_status* cpl_data* cpl_last cpl_req}
}
foreach slice [lsort [lmap cell [get_cells -filter "ref_name == media_slice" *] {get_full_name $cell}]] {
    set path [lindex [find_timing_paths -to [get_pins [lmap pin $spine_inputs {string cat $slice/ $pin}]] -sort_by_slack -group_path_count 1] 0]
    puts $figures "spine_arrival_$slice [format %.1f [get_property $path arrival]]"
    puts $figures "spine_${against}_slack_$slice [format %.1f [get_property $path slack]]"
    set path [lindex [find_timing_paths -from [get_pins [lmap pin $spine_outputs {string cat $slice/ $pin}]] -sort_by_slack -group_path_count 1] 0]
    puts $figures "completion_${against}_slack_$slice [format %.1f [get_property $path slack]]"
}
close $figures
set spine_input_pins [get_pins [lmap pin $spine_inputs {string cat u_slice*/ $pin}]]
set spine_output_pins [get_pins [lmap pin $spine_outputs {string cat u_slice*/ $pin}]]
report_checks -path_delay max -to $spine_input_pins -group_path_count 8 -format end > $report.spine
report_checks -path_delay max -to $spine_input_pins -fields {slew cap fanout} >> $report.spine
report_checks -path_delay max -from $spine_output_pins -group_path_count 8 -format end >> $report.spine
report_checks -path_delay max -from $spine_output_pins -fields {slew cap fanout} >> $report.spine
