source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement
set digits 1

# worst slack by clock
foreach clock {core_clk media_clk} {
  set path [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
  set slack [expr {[llength $path] ? [format %.1f [expr {[$path slack] * 1e12}]] : "none"}]
  puts "report: worst setup slack $clock $slack ps"
}
report_tns
report_worst_slack -max
report_worst_slack -min

# match-and-issue decision into the pending table, by group of registers
foreach pattern $match_issue_registers {
  set pending [get_cells $pattern]
  if {![llength $pending]} {
    puts "report: no register matches $pattern"
    continue
  }
  set ends [get_pins -of_objects $pending -filter "direction == input"]
  set path [lindex [find_timing_paths -path_group core_clk -to $ends -path_delay max -group_path_count 1] 0]
  puts "report: match-and-issue into $pattern worst slack [format %.1f [expr {[$path slack] * 1e12}]] ps at [get_full_name [$path endpoint]] ([llength $pending] cells)"
  report_checks -path_group core_clk -to $ends -path_delay max -format full -digits $digits -fields {fanout capacitance}
}

# worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits $digits
report_checks -path_delay max -group_path_count 1 -format full -digits $digits -fields {fanout capacitance}

# cells
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[string match SDFH* $name]} { dict incr counts scan_flops }
    if {[string match DFF* $name]} { dict incr counts other_flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  }
}
dict for {kind count} $counts { puts "report: $kind $count" }
puts "report: SLVT share [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]%"
report_design_area
check_setup -verbose

if {[info exists ::env(SLICE_HOOKS)]} {
  source $::env(SLICE_HOOKS)
  after_report
}
