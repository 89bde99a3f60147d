set corners {slow fast}
source $::env(TOP_FLOW)/libraries.tcl
read_db $::env(TOP_OUT)/3_4_scan_chain.odb
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW)/settings.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# core_clk: the slices are sinks that carry their own insertion delay, from
# the max_clock_tree_path of their Liberty, so the top's registers are built
# to arrive with the slices' port registers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# Each media clock has one sink, its slice's media_clk pin, and the tree
# builder leaves such a net unbuffered. It gets a buffer beside the slice pin,
# which carries the clock across the media strip.
foreach slice [lsort -dictionary [lmap cell [get_cells -filter "ref_name == media_slice" *] {get_full_name $cell}]] {
  set pin [get_pins $slice/media_clk]
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net -filter "direction == output"]]} continue
  set port [get_full_name [get_ports -of_objects $net]]
  insert_buffer -net $net -buffer_cell BUFx8_ASAP7_75t_L -buffer_name clkbuf_$port -net_name clknet_$port
  puts "clock: $port buffered into $slice"
}

# the chain along the tree's leaves, east along the northern half of the
# spine and back west along the southern half, between the same ends
source [file join [file dirname [info script]] .. slice scan_procs.tcl]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_in [$block findBTerm scan_in\[$scan_bit\]]
lassign [trace_chain [$scan_in getNet] scan_out\[$scan_bit\]] chain first_net end
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set north {}
set south {}
foreach inst $chain {
  if {[lindex [location $inst] 1] >= $middle} { lappend north [list $inst] } else { lappend south [list $inst] }
}
set stripe [expr {round($scan_stripe_width * $dbu)}]
set stripes [expr {([$die dx] + $stripe - 1) / $stripe}]
set order [concat [order_by_leaf $north 0 $stripes $stripe] [order_by_leaf $south 0 $stripes $stripe 1]]
if {[lsort $order] ne [lsort $chain]} { error "scan: the chain lost flops in its new order" }
set shared 0
foreach inst [lrange $order 1 end] previous [lrange $order 0 end-1] {
  if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} { incr shared }
}
set removed [restitch $order $first_net $end]
puts "scan: chain $scan_bit, [llength $order] flops, [expr {[llength $order] - 1 - $shared}] links between leaves, $removed buffers removed"

# timing with the tree: the port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(TOP_SDC)

foreach clock [concat core_clk [lmap n {0 1 2 3 4 5 6 7} {string cat media $n _clk}]] {
  foreach corner $corners {
    report_clock_skew -clock $clock -corner $corner -digits 1
    report_clock_latency -clock $clock -corner $corner -digits 1
  }
}
foreach corner $corners {
  foreach slice {u_slice0 u_slice3 u_slice4 u_slice7} {
    puts "clock: arrival at $slice/core_clk, $corner"
    report_arrival -scene $corner -digits 1 [get_pins $slice/core_clk]
  }
}

set delayed [delay_scan_links $order $hold_margin $scan_delay_cells]
puts "scan: $delayed delay cells on scan links"

repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -clock core_clk -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(TOP_OUT)/4_1_clock_tree.odb
write_def $::env(TOP_OUT)/4_1_clock_tree.def
