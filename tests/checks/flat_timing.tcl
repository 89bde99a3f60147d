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

# The budgets count from the mean clock arrival at the top's own registers, as
# in the top's sign-off, where the copies are macros. The constraints' helper
# is loaded here and held to those registers, and the constraints are then
# read without loading it again.
set channel [open $::env(FLAT_SDC)]
set top_lines [split [read $channel] \n]
close $channel
set helper [lsearch -regexp -inline $top_lines {^\s*source\s}]
if {$helper ne ""} {
  eval $helper
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
} else {
  namespace eval ::clock_arrival {}
}
proc ::clock_arrival::latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::all_latencies $skip] {
    dict for {pin corners} $pins {
      set name [sta::get_full_name $pin]
      if {[lsearch -exact $::copies [lindex [split $name /] 0]] < 0} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}
set top_sdc [file tempfile top_sdc_path flat.sdc]
puts $top_sdc [join [lsearch -all -inline -not -regexp $top_lines {^\s*source\s}] \n]
close $top_sdc
read_sdc $top_sdc_path
file delete $top_sdc_path
set_propagated_clock [all_clocks]

# The block's derates of its own library cells (the SRAMs, which have a typical
# view only) are in its constraints alone, so they are taken from there.
set channel [open $::env(FLAT_BLOCK_SDC)]
set block_lines [split [read $channel] \n]
close $channel
foreach line $block_lines {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    eval $line
  }
}

# The block's crossing bounds between its core and media clocks. Every path
# between core_clk and a media clock of the top lies inside one copy, so the
# bounds are set once for each media clock of the top.
set crossings 0
foreach clock [get_clocks -quiet media*] {
  set name [get_name $clock]
  foreach line $block_lines {
    if {[regexp {^\s*set_(max_delay|false_path)\s.*get_clocks media_clk} $line]} {
      eval [string map [list {get_clocks media_clk} "get_clocks $name"] $line]
      incr crossings
    }
  }
}
if {[llength [get_clocks -quiet media*]] > 0 && $crossings == 0} {
  puts "flat timing $label: FAIL, no crossing bound of the block was applied"
  exit 1
}

# The summary lists the nets that no SPEF reached; a copy whose names did not
# match would otherwise be timed with no wire load.
# A driver whose net has no load, such as an unused adder output, has no
# parasitics in any SPEF and is counted apart.
with_output_to_variable summary { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $summary -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $summary -> partial]} {
  puts "flat timing $label: FAIL, the parasitic annotation summary could not be read"
  exit 1
}
set unannotated 0
set unloaded 0
set section {}
foreach line [split $summary \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "whole" : "partial"}]
  } elseif {$section eq "whole" && [regexp {^\s+(\S+)$} $line -> name]} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
      puts "flat timing $label: FAIL, the unannotated driver $name was not found"
      exit 1
    }
    set net [get_nets -quiet -of_objects $pins]
    set leaves [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
    if {$leaves > 1} {
      incr unannotated
      if {$unannotated <= 20} { puts "unannotated driver with loads: $name" }
    } else {
      incr unloaded
    }
  }
}
if {$unannotated + $unloaded != $listed} {
  puts "flat timing $label: FAIL, $listed unannotated drivers listed, [expr {$unannotated + $unloaded}] read"
  exit 1
}
puts "flat timing $label: $unloaded unannotated drivers have no load"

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
