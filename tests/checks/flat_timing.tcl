set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set checks $::env(FLAT_CHECKS)
set label "$mode $corner"

# every input before anything is read
set inputs [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $::env(FLAT_BLOCK_SDC) $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF)]
set missing {}
foreach path $inputs {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  puts "flat timing $label: FAIL, missing input [join $missing {, }]"
  exit 1
}

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# the top's own nets, then each copy of the block under its instance
set block $::env(FLAT_BLOCK)
set copies {}
foreach cell [get_cells -hierarchical -filter "ref_name == $block"] {
  lappend copies [get_full_name $cell]
}
if {[llength $copies] == 0} {
  puts "flat timing $label: FAIL, no instance of $block in $::env(FLAT_TOP)"
  exit 1
}
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(FLAT_BLOCK_SPEF)
}

# The port budgets are set against the mean clock arrival at the registers, so
# the constraints are read once the trees carry their parasitics.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The block's derates of its own library cells (the SRAMs, which have a typical
# view only) are in its constraints alone, so they are taken from there.
set channel [open $::env(FLAT_BLOCK_SDC)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    eval $line
  }
}
close $channel

# The summary lists the nets that no SPEF reached; a copy whose names did not
# match would otherwise be timed with no wire load.
with_output_to_variable summary { report_parasitic_annotation }
puts $summary
if {![regexp {Found (\d+) unannotated drivers} $summary -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $summary -> partial]} {
  puts "flat timing $label: FAIL, the parasitic annotation summary could not be read"
  exit 1
}

set failed 0
foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set slack [worst_slack -$delay]
  set endpoints [sta::endpoint_violation_count $delay]
  report_checks -path_delay $delay -group_path_count 3 -fields {slew cap} -digits 1
  puts [format "flat timing %s %s: worst slack %.1f ps, %d endpoints below zero, %d %s copies, %d drivers without parasitics, %d partly without" \
    $label $check $slack $endpoints [llength $copies] $block $unannotated $partial]
  if {$slack < 0 || $endpoints > 0} {
    set failed 1
  }
}
if {$unannotated > 0} {
  set failed 1
}
puts "flat timing $label: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
