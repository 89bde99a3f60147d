# One corner a session, with the slices' view of that corner, as for the
# hand-off views.
set view_corner $::env(VIEW_CORNER)
set corners [list [dict get {SS slow TT typical FF fast} $view_corner]]
set ::clock_tree_built 1
source $::env(TOP_FLOW)/libraries.tcl
read_db $::env(TOP_BUDGET_DB)
source $::env(TOP_FLOW)/settings.tcl

set out $::env(TOP_BUDGET_OUT)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# the slice's mean register arrival behind its clock pins, and what its worst
# path of each port group takes at the pin, from its own layout
set channel [open $::env(TOP_BUDGET_SLICE_PORTS)]
foreach line [split [read $channel] \n] {
  switch [lindex $line 0] {
    mean { dict set slice_mean [lindex $line 1] [lindex $line 2] }
    port { dict set slice_port [lindex $line 1] [lindex $line 2] [lrange $line 3 4] }
  }
}
close $channel

set core_period 941.0
set media_period 1250.0
set core_setup_uncertainty 28.0
set media_setup_uncertainty 38.0
set hold_uncertainty 10.0
set media_outside 500.0
set top_mean [mean_clock_arrival core_clk]

proc clock_mid {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc clock_early {pin} { get_property $pin arrival_min_rise }
proc clock_late {pin} { get_property $pin arrival_max_rise }

proc clock_pin_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || ![get_property $cell is_sequential]} { return "" }
  get_pins -of_objects $cell -filter "is_clock"
}

# one line of the table, kept for the summary
proc row {slice class pin delay top_delay offset slice_delay} {
  global table rows pin_rows
  set slice_delay [format %.1f $slice_delay]
  puts $table [join [list $slice $class $pin $delay $top_delay $offset $slice_delay] ,]
  dict lappend rows [list $class $delay] [list $slice $top_delay $slice_delay]
  dict lappend pin_rows [list $class [regsub {\[\d+\]$} $pin {}] $delay] [list $slice $top_delay $slice_delay]
}

proc point_at {end name} {
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq $name} { return $point }
  }
  error "no point at $name"
}

# Each line is one slice pin at this corner: the data delay on the top's side
# and the port delay that the slice would need to see exactly the top's share.
# Spine delays count from the slice's mean register arrival, media delays from
# its media_clk pin, early or late as the check takes it. Inputs count from the
# launch register's clock pin (clock-to-output included) or the 500 ps mark at
# the die port, outputs to the capture register's data pin or the die port.
set rows {}
set pin_rows {}
set clocks {}
set table [open $out.csv w]
puts $table "slice,class,pin,path,top_delay,clock_offset,slice_delay"

set spine_inputs {req_valid req_opcode* req_tag* req_addr* req_data* req_last cpl_grant}
set spine_outputs {req_credit cpl_req cpl_valid cpl_tag* cpl_status* cpl_data* cpl_last}
set media_inputs {media_out_ready media_in_valid media_in_data*}
set media_outputs {media_out_valid media_out_data*}

foreach slice [lsort -dictionary [lmap cell [get_cells -filter "ref_name == media_slice" *] {get_full_name $cell}]] {
  set core_pin [clock_mid [get_pins $slice/core_clk]]
  set media_pin [get_pins $slice/media_clk]
  set core_reference [expr {$core_pin + [dict get $slice_mean core_clk]}]
  lappend clocks [format "%-8s %10.1f %10.1f %10.1f %10.1f %10.1f" $slice $top_mean $core_pin $core_reference \
    [clock_early $media_pin] [clock_late $media_pin]]

  # spine inputs, from the top's launch register to the slice pin
  foreach delay {max min} {
    set pins [get_pins [lmap pin $spine_inputs {string cat $slice/ $pin}]]
    foreach end [find_timing_paths -to $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      set arrival [get_property $end arrival]
      set launch [clock_pin_of [get_property $end startpoint]]
      if {$launch eq ""} {
        set top_delay NA
        set offset NA
      } else {
        set launch_arrival [get_property $launch [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
        set top_delay [format %.1f [expr {$arrival - $launch_arrival}]]
        set offset [format %.1f [expr {[clock_mid $launch] - $core_reference}]]
      }
      row $slice spine_in [file tail $pin] $delay $top_delay $offset [expr {$arrival - $core_reference}]
    }
  }

  # spine outputs, from the slice pin to the top's capture register
  foreach pin [get_pins [lmap pin $spine_outputs {string cat $slice/ $pin}]] {
    set name [get_full_name $pin]
    foreach delay {max min} {
      set end [lindex [find_timing_paths -from $pin -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      if {$end eq ""} continue
      set point [point_at $end $name]
      set top_delay [format %.1f [expr {[get_property $end arrival] - [get_property $point arrival]}]]
      set capture [get_property $end endpoint_clock_pin]
      set offset [expr {$capture eq "" ? "NA" : [format %.1f [expr {[clock_mid $capture] - $core_reference}]]}]
      if {$delay eq "max"} {
        set equivalent [expr {$core_period - $core_setup_uncertainty + $core_reference - [get_property $point required]}]
      } else {
        set equivalent [expr {$hold_uncertainty + $core_reference - [get_property $point required]}]
      }
      row $slice spine_out [file tail $name] $delay $top_delay $offset $equivalent
    }
  }

  # media inputs, from the 500 ps mark at the die port to the slice pin
  foreach {delay outside reference} [list max $media_outside [clock_early $media_pin] min 0.0 [clock_late $media_pin]] {
    set pins [get_pins [lmap pin $media_inputs {string cat $slice/ $pin}]]
    foreach end [find_timing_paths -to $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      set arrival [get_property $end arrival]
      row $slice media_in [file tail $pin] $delay [format %.1f [expr {$arrival - $outside}]] \
        [format %.1f [expr {-$reference}]] [expr {$arrival - $reference}]
    }
  }

  # media outputs, from the slice pin to the die port
  foreach pin [get_pins [lmap pin $media_outputs {string cat $slice/ $pin}]] {
    set name [get_full_name $pin]
    foreach delay {max min} {
      set end [lindex [find_timing_paths -from $pin -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      if {$end eq ""} continue
      set point [point_at $end $name]
      set top_delay [format %.1f [expr {[get_property $end arrival] - [get_property $point arrival]}]]
      if {$delay eq "max"} {
        set reference [clock_late $media_pin]
        set equivalent [expr {$media_period - $media_setup_uncertainty + $reference - [get_property $point required]}]
      } else {
        set reference [clock_early $media_pin]
        set equivalent [expr {$hold_uncertainty + $reference - [get_property $point required]}]
      }
      row $slice media_out [file tail $name] $delay $top_delay [format %.1f [expr {-$reference}]] $equivalent
    }
  }
}
close $table

# Worst and median over the pins of each class, per slice and over all
# eight. The worst is the latest for max paths and the earliest for min.
set summary [open $out.txt w]
puts $summary [format "%-8s %10s %10s %10s %10s %10s" slice top_mean core_pin core_ref media_early media_late]
puts $summary [join $clocks \n]\n
puts $summary [format "%-9s %-4s %-8s %10s %10s %10s %10s" class path slice top_worst top_median slice_worst slice_median]
dict for {key values} $rows {
  lassign $key class delay
  set order [expr {$delay eq "max" ? "-decreasing" : "-increasing"}]
  foreach slice [concat [lsort -unique [lmap value $values {lindex $value 0}]] all] {
    set picked [expr {$slice eq "all" ? $values : [lsearch -all -inline -index 0 $values $slice]}]
    set columns {}
    foreach index {1 2} {
      set numbers [lsort -real $order [lsearch -all -inline -not [lmap value $picked {lindex $value $index}] NA]]
      lappend columns [lindex $numbers 0] [lindex $numbers [expr {[llength $numbers] / 2}]]
    }
    puts $summary [format "%-9s %-4s %-8s %10s %10s %10s %10s" $class $delay $slice {*}$columns]
  }
}

# Each group over all slices: the worst pin of the top and of the slice, and
# the time that neither level uses between them. For an output the slice's
# figure is the time at which it leaves the pin, and the top's is the output
# delay that would hold exactly its path.
puts $summary "\n[format "%-16s %-4s %10s %10s %10s %10s %10s" group path top_worst top_median slice_slack slice_time leftover]"
foreach {class group_names} {
  spine_in {req_valid req_opcode req_last req_tag req_addr req_data cpl_grant}
  spine_out {req_credit cpl_req cpl_valid cpl_data cpl_tag cpl_status cpl_last}
  media_in {media_in_data media_in_valid media_out_ready}
  media_out {media_out_valid media_out_data}
} {
  set period [expr {[string match spine* $class] ? $core_period - $core_setup_uncertainty : $media_period - $media_setup_uncertainty}]
  foreach group $group_names {
    foreach delay {max min} {
      set order [expr {$delay eq "max" ? "-decreasing" : "-increasing"}]
      set numbers [lsort -real $order [lmap value [dict get $pin_rows [list $class $group $delay]] {lindex $value 2}]]
      set worst [lindex $numbers 0]
      lassign [dict get $slice_port $group $delay] slack slice
      switch $class,$delay {
        spine_in,max - media_in,max { set leftover [expr {$slice - $worst}] }
        spine_in,min - media_in,min { set leftover [expr {$worst - $slice}] }
        spine_out,max - media_out,max { set leftover [expr {$period - $worst - $slice}] }
        default { set leftover [expr {$slice + $worst - $hold_uncertainty}] }
      }
      puts $summary [format "%-16s %-4s %10.1f %10.1f %10.1f %10.1f %10.1f" $group $delay $worst \
        [lindex $numbers [expr {[llength $numbers] / 2}]] $slack $slice $leftover]
    }
  }
}
close $summary
