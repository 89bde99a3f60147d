# The scan chains of the routed base slice, flop by flop from each scan input
# to its scan output, written as a Tcl file for the netlist of revision final.
set ::clock_tree_built 1
source [file join [file dirname [info script]] ../../flow/slice/load.tcl]
source [file join [file dirname [info script]] ../../flow/slice/scan_procs.tcl]

set out [open $::env(STAGE_OUTPUT) w]
puts $out "# scan chains of the routed base slice, written by eco/slice/chains.tcl"
dict for {clock bit} $scan_chains {
  set start [[$block findBTerm scan_in\[$bit\]] getNet]
  lassign [trace_chain $start scan_out\[$bit\]] chain first_net end
  puts $out "dict set base_chains $bit [list [lmap inst $chain {$inst getName}]]"
  puts "chains: chain $bit on $clock, [llength $chain] flops"
}
close $out
