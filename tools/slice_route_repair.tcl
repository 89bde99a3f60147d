# Base slice: setup and hold repair on the routed layout, on parasitics
# extracted from its wires, before the fillers go in. The repair of the
# global-route stage works on estimated wires; on the routed wires sign-off
# found the layout of ca81bad 1.7 ps short of setup on an input port path
# (req_data into a request slot) and 1.3 ps short of hold from a request
# slot into the slot buffer's write data, whose clock comes later as routed.
# repair_routed_timing routes and extracts again after each round and takes
# back a round that makes things worse.
set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] ../flow/slice/load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set rules $platform_dir/rcx_patterns.rules

# aims of the repair, in ps
set route_setup_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] ? $::env(ROUTE_SETUP_MARGIN) : 0}]
set route_hold_margin [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : $hold_margin}]

extract_parasitics -for_timing -ext_model_file $rules
puts "route repair: before"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay min -group_path_count 3 -format end -digits 4
report_checks -path_delay max -group_path_count 3 -format end -digits 4

if {![info exists ::env(ROUTE_REPORT_ONLY)]} {
  unset_dont_use $hold_cells
  repair_routed_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin \
    -extract_args [list -ext_model_file $rules]
  set_dont_use $hold_cells

  extract_parasitics -for_timing -ext_model_file $rules
  puts "route repair: after"
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -digits 4
  report_checks -path_delay min -group_path_count 3 -format end -digits 4
  report_checks -path_delay max -group_path_count 3 -format end -digits 4

  write_db $::env(STAGE_OUTPUT).odb
  write_def $::env(STAGE_OUTPUT).def
}
