set corners {SS FF}
source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement

# The SRAM clock pins leave their net while the tree is built, because the
# tree builder would give the macros a branch of their own. Each SRAM then
# gets a leaf buffer of its own beside its clock pin, driven from the net
# that feeds the nearest leaf buffer of the registers. Its clock so arrives
# with the registers that launch and capture its data, and its 25 fF pin
# loads no register leaf.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [[lindex [[$pin getNet] getBTerms] 0] getName]]
  $pin disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock port above a tree buffer, through tree buffers alone, so that no
# leaf behind a clock gate is taken
proc port_above {inst} {
  set tree_cells [concat $::clock_buffers $::clock_root_buffer]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[lsearch -exact $tree_cells [[$inst getMaster] getName]] < 0} { return {} }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq {}} { return {} }
    set inst [$driver getInst]
  }
  return {}
}

# leaf nets: a tree buffer that drives register clock pins directly
set leaves {}
foreach net [$block getNets] {
  set driver {}
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [lsearch -exact $clock_buffers [$master getName]] >= 0} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$driver ne {} && $registers} {
    lappend leaves [list $net [port_above $driver] {*}[centre [$driver getBBox]] $driver]
  }
}

foreach entry $sram_clocks {
  lassign $entry pin port
  lassign [centre [$pin getBBox]] pin_x pin_y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net root x y driver
    if {$root ne $port} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < [lindex $best 1]} { set best [list $driver $distance] }
  }
  if {$best eq {}} { error "clock: no leaf net of $port for [[$pin getInst] getName]" }
  set leaf_buffer [lindex $best 0]
  set feed [[lindex [lmap iterm [$leaf_buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  $pin connect $feed
  set sram_name [string map {\\ {} [ _ ] _ . _} [[$pin getInst] getName]]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins "[[$pin getInst] getName]/clk"] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name clkbuf_${sram_name} -net_name clknet_${sram_name}
  puts "clock: [[$pin getInst] getName] gets a leaf buffer on [$feed getName], beside [$leaf_buffer getName]"
}

# scan chains along the tree's leaves, between the ends that stitching gave them
source [file join [file dirname [info script]] scan_procs.tcl]
set flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set domain {}
foreach inst $flops {
  dict set domain $inst [clock_root [$inst findITerm CLK]]
}
set follower [synchronizer_followers $flops $domain]
set followers [dict values $follower]
set die [$block getDieArea]
set stripe_width [expr {double([$die dx]) / $scan_stripes}]
dict for {clock bit} $scan_chains {
  set scan_in [$block findBTerm scan_in\[$bit\]]
  lassign [trace_chain [$scan_in getNet] scan_out\[$bit\]] chain first_net end
  set units {}
  foreach inst $chain {
    if {$inst in $followers} continue
    set unit [list $inst]
    while {[dict exists $follower $inst]} {
      set inst [dict get $follower $inst]
      lappend unit $inst
    }
    lappend units $unit
  }
  set from_north [expr {[[$scan_in getBBox] yMin] > [$die yMax] / 2}]
  set order [order_by_leaf $units $from_north $scan_stripes $stripe_width]
  if {[lsort $order] ne [lsort $chain]} { error "scan: chain $bit lost flops in its new order" }
  set shared 0
  foreach inst [lrange $order 1 end] previous [lrange $order 0 end-1] {
    if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} { incr shared }
  }
  set removed [restitch $order $first_net $end]
  puts "scan: chain $bit on $clock, [llength $order] flops, [expr {[llength $order] - 1 - $shared}] links between leaves, $removed buffers removed"
}

# timing with the tree: the port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SLICE_SDC)

foreach clock {core_clk media_clk} {
  foreach corner $corners {
    report_clock_skew -clock $clock -corner $corner -digits 1
    report_clock_latency -clock $clock -corner $corner -digits 1
  }
}
foreach entry $sram_clocks {
  set name "[[[lindex $entry 0] getInst] getName]/clk"
  foreach corner $corners {
    puts "clock: arrival at $name, $corner"
    report_arrival -scene $corner -digits 1 [get_pins $name]
  }
}

set delayed [delay_scan_links $flops $hold_margin $scan_delay_cells]
puts "scan: $delayed delay cells on scan links"

# delay cells for the repair's hold fixes
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach clock {core_clk media_clk} {
  report_clock_skew -clock $clock -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
