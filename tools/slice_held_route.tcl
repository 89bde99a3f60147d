# Routing with the port nets held on their base wires: the nets that cross
# them are routed again around them.
set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] ../eco/slice/held_nets.tcl]
load_slice_def [file join [file dirname [info script]] ../flow/slice]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set channel [open $::env(HELD_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set channel [open $::env(SHUT_IN_PINS)]
set pins [split [string trim [read $channel]] \n]
close $channel
# within two tracks of M2 of a pin that they shut in
set released [shut_in_nets $names $pins 72]
puts "held: [llength $pins] pins shut in by held wires, [llength $released] nets released: $released"
hold_nets [lmap name $names {expr {$name in $released ? [continue] : $name}}] $::env(STAGE_OUTPUT).held

global_route -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt -verbose
detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1
set faults [check_wiring]
write_def $::env(STAGE_OUTPUT).special.def

set channel [open $::env(STAGE_OUTPUT).drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "held: $violations router violations, $faults wiring faults"
if {$violations || $faults} { error "held: the route does not close" }
