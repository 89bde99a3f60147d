# Revision final as a functional ECO on the routed base slice, in laypnr.
# The base cells stay where they are: update_netlist brings in what the new
# netlist changes (its registers, their fan-in cones, clock gates and scan
# links) and gives each new cell a place near its pins; the legaliser then
# puts the new cells into the free sites around those places while every
# base cell is locked (the open-site mode of the reference on physical ECO
# modes). The layout is then routed again as the base flow routes it.
set corners {SS FF}
set ::clock_tree_built 1
set flow [file join [file dirname [info script]] ../flow/slice]
source $flow/load.tcl
source $flow/scan_procs.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
# target density of the new cells' spreading
set eco_density 0.65
# delay of one BUFx4 stage ahead of a gate on placement estimates, in ps
set eco_gate_stage 25
# Delay stages set by measurement where the estimates miss. Routed and
# extracted with the stages that the estimates chose (rounds gate 1, the rest
# 0), the registers' median arrival at SS was 242 ps for the base registers,
# 196 ps below the buffer of the new registers without a gate, 267 ps below
# the rounds gate and 228 ps below the key gates; with two stages for the
# first and none for the second, 258 and 267 ps, and setup went from -15.0 to
# -45.8 ps. The estimates' choice stands.
set eco_gate_stages {clkbuf_eco_free 0 u_start_gap.u_rounds_gate.u_icg 1}
# the cell of the new clock gates and of their branch buffer, as in the base tree
set eco_gate_cell ICGx8DC_ASAP7_75t_L
# most new registers on one new leaf buffer behind a base gate
set eco_leaf_sinks 16
set eco_branch_cell BUFx12f_ASAP7_75t_L
# how much later than placement estimates the routed new gate trees came out, in ps
set eco_clock_bias 40
# setup aimed at in the ECO's repair, in ps: sign-off's extraction read the
# first routed ECO 13 ps worse than the flow's
set eco_setup_margin 15
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set base_status {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}
set base_masters {}
foreach inst [$block getInsts] { dict set base_masters [$inst getName] [[$inst getMaster] getName] }

remove_fillers
# The pins of each net before the change: a net whose pins the change leaves
# alone keeps its base wires, so that its delay stays as signed off and the
# wires that the slice's abstract shows at its pins stay too.
proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {list PIN [$bterm getName]}]]
}
set base_net_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set base_net_pins [$net getName] [net_pins $net] }
}
global_route -start_incremental
set changed [update_netlist $::env(ECO_NETLIST)]
puts "eco: update_netlist changed $changed nets"

# census of the change
set new_cells {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_status $name]} {
    lappend new_cells $inst
  } elseif {[dict get $base_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
dict for {name status} $base_status {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: [llength $new_cells] cells added, $removed removed, $resized changed their cell"

# Open sites: every base cell is locked while the new ones are spread and
# legalised. Spread by the placer with an eye on routes, the changed nets asked
# 538,060 global-route tracks, with an overflow of 106; legalised straight from
# the places that update_netlist gives, they asked 637,542 (base 484,732), with
# an overflow of 5,527 and a tenth of the die above what detailed routing fills.
# New cells stay off the port nets' wires on M1 and M2 while they are placed.
# The ECO gives the port nets their base wires back once it has routed and
# repaired, so that the abstract's pins stay as in base, and a new flop under
# such a wire shorted its M2 obstruction into it (86 shorts). The blockages
# lie over base cells, so they go before each check of the placement.
source [file join [file dirname [info script]] ../eco/slice/port_blockages.tcl]

set base_place {}
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    dict set base_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
set blockages [block_port_wires]
puts "eco: [llength $blockages] placement blockages on the port nets' wires"
global_placement -incremental -routability_driven -density $eco_density
detailed_placement
unblock $blockages
check_placement -verbose

# where the new cells went
set xs {}; set ys {}
foreach inst $new_cells {
  lassign [location $inst] x y
  lappend xs [expr {$x / double($dbu)}]
  lappend ys [expr {$y / double($dbu)}]
}
set xs [lsort -real $xs]; set ys [lsort -real $ys]
set n [llength $xs]
if {$n} {
  puts [format "eco: new cells x %.1f to %.1f um (10th to 90th percentile %.1f to %.1f), y %.1f to %.1f um (%.1f to %.1f)" \
    [lindex $xs 0] [lindex $xs end] [lindex $xs [expr {$n / 10}]] [lindex $xs [expr {9 * $n / 10}]] \
    [lindex $ys 0] [lindex $ys end] [lindex $ys [expr {$n / 10}]] [lindex $ys [expr {9 * $n / 10}]]]
}

# Clock. The base tree keeps its cells and, but for one net, its wires, so
# that the base registers keep their arrivals: the port budgets count from the
# mean arrival of the registers.
#  - The new clock gates get the base gates' cell, and each gets a tree of its
#    own; so do the new registers without a gate, below one new buffer.
#  - These trees hang on one branch buffer among them, whose input takes one
#    pin on a net of the base tree, chosen so that the latest tree meets the
#    base registers' mean arrival; earlier trees get delay buffers ahead of
#    their gate.
proc clock_input {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { set pin [$inst findITerm A] }
  return $pin
}
proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} { return $master }
  }
  error "eco: no cell $name"
}
proc root_above {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[lsearch -exact [concat $::clock_buffers $::clock_root_buffer] [[$inst getMaster] getName]] < 0} { return {} }
    set net [input_of $inst]
    if {$net eq "NULL"} { return {} }
    lassign [driver_of $net] kind source
    if {$kind eq "port"} { return $source }
    if {$kind ne "pin"} { return {} }
    set inst [$source getInst]
  }
  return {}
}
set leaves {}
foreach net [$block getNets] {
  lassign [driver_of $net] kind source
  if {$kind ne "pin"} continue
  set driver [$source getInst]
  if {![dict exists $base_status [$driver getName]] || [lsearch -exact $clock_buffers [[$driver getMaster] getName]] < 0} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr sinks }
  }
  if {!$sinks} continue
  set root [root_above $driver]
  if {$root ne {}} { dict lappend leaves $root [list $net {*}[location $driver]] }
}
set new_gates {}
foreach inst $new_cells {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $new_gates} { lappend new_gates $inst }
}
set free {}
foreach inst $new_cells {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  lassign [driver_of [$pin getNet]] kind source
  if {$kind ne "pin"} continue
  if {[root_above [$source getInst]] eq "core_clk"} { lappend free $inst }
}
puts "eco: [llength $free] new registers on the core clock without a gate"

# New registers behind a base gate stay on its subtree, but on leaf buffers of
# their own, fed from the net that feeds their base leaf: 42 of them on one
# base leaf of 28 gave its registers a clock slew of 105 ps at SS (82 ps at
# TT, against sign-off's limit of 60).
set gated_groups {}
foreach inst $new_cells {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $free} continue
  lassign [driver_of [[$inst findITerm CLK] getNet]] kind source
  if {$kind ne "pin"} continue
  set driver [$source getInst]
  if {![dict exists $base_status [$driver getName]] || [lsearch -exact $clock_buffers [[$driver getMaster] getName]] < 0} continue
  # a base leaf below a new gate is built again with that gate's tree
  lassign [driver_of [input_of $driver]] above_kind above
  if {$above_kind eq "pin" && ![dict exists $base_status [[$above getInst] getName]]} continue
  dict lappend gated_groups [$driver getName] $inst
}
set gated_leaves 0
dict for {driver_name sinks} $gated_groups {
  set driver [$block findInst $driver_name]
  set feed [input_of $driver]
  set sorted [lsort -integer -index 1 [lmap inst $sinks {list $inst [lindex [location $inst] 0]}]]
  set chunks [expr {([llength $sorted] + $eco_leaf_sinks - 1) / $eco_leaf_sinks}]
  set size [expr {([llength $sorted] + $chunks - 1) / $chunks}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lmap entry [lrange $sorted $first [expr {$first + $size - 1}]] {lindex $entry 0}]
    set sum_x 0; set sum_y 0
    foreach inst $group { lassign [location $inst] x y; incr sum_x $x; incr sum_y $y }
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_eco_leaf_$gated_leaves]
    set net [odb::dbNet_create $block clknet_eco_leaf_$gated_leaves]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    foreach inst $group {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect $net
    }
    lappend new_cells $buffer
    incr gated_leaves
  }
}
puts "eco: new registers behind base gates on [dict size $gated_groups] base leaves now hang on $gated_leaves leaf buffers of their own"

# Every new gate gets a tree of its own. update_netlist put one new gate
# ahead of base tree buffers whose registers it now gates; its registers came
# out 176 to 293 ps, so those buffers go and the tree is built again.
set gated_nets {}
set replaced {}
foreach gate $new_gates {
  $gate swapMaster [find_master $eco_gate_cell]
  set gated [[$gate findITerm GCLK] getNet]
  lappend gated_nets $gated
  set nets [list $gated]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $load] && [dict exists $base_place [$load getName]]} {
        lappend replaced [$load getName]
        dict unset base_place [$load getName]
        $load setPlacementStatus PLACED
        lappend nets [output_of $load]
      }
    }
  }
}
puts "eco: [llength $new_gates] new clock gates get a tree each; [llength $replaced] base tree buffers below them are built again: $replaced"

# The new registers without a gate get a tree of their own as well, below one
# new buffer that stands in the branch as a gate does: on the base leaves
# beside their neighbours, they put up to 11 new sinks on a leaf (59 leaves
# for 222 registers), and a base register there came 25 ps later than in base.
if {[llength $free]} {
  set sum_x 0; set sum_y 0
  foreach inst $free { lassign [location $inst] x y; incr sum_x $x; incr sum_y $y }
  set free_root [odb::dbInst_create $block [find_master $eco_branch_cell] clkbuf_eco_free]
  set free_net [odb::dbNet_create $block clknet_eco_free]
  $free_net setSigType CLOCK
  $free_root setLocation [expr {$sum_x / [llength $free]}] [expr {$sum_y / [llength $free]}]
  $free_root setPlacementStatus PLACED
  [$free_root findITerm A] connect [[[lindex $free 0] findITerm CLK] getNet]
  [$free_root findITerm Y] connect $free_net
  foreach inst $free {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $free_net
  }
  lappend gated_nets $free_net
  lappend new_gates $free_root
}
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
}
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $base_status [$inst getName]] ? [continue] : $inst}}]

if {[llength $new_gates]} {
  # The gates hang on one branch buffer among them, whose input takes one pin
  # on a net of the base tree. Started at the clock port instead, the branch
  # loaded the port's driver and put the whole base tree 13 ps later; a gate
  # on a base net each put seven pins on one net and its registers 12 ps late.
  proc new_buffer {name cell x y input} {
    set buffer [odb::dbInst_create $::block [find_master $cell] $name]
    set net [odb::dbNet_create $::block clknet_[string range $name 7 end]]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    return $net
  }
  set sum_x 0; set sum_y 0
  foreach gate $new_gates { lassign [location $gate] x y; incr sum_x $x; incr sum_y $y }
  set branch_x [expr {$sum_x / [llength $new_gates]}]
  set branch_y [expr {$sum_y / [llength $new_gates]}]
  set first_feed [[clock_input [lindex $new_gates 0]] getNet]
  set branch_net [new_buffer clkbuf_eco_gates $eco_branch_cell $branch_x $branch_y $first_feed]
  foreach gate $new_gates {
    set pin [clock_input $gate]
    $pin disconnect
    $pin connect $branch_net
  }
  lappend new_cells [$block findInst clkbuf_eco_gates]

  # arrivals on placement estimates, which read the routed new trees
  # $eco_clock_bias ps early: the mean over the base registers, and the mean
  # of each gate's registers below the branch's input
  proc gate_of {pin gates} {
    set net [$pin getNet]
    for {set up 0} {$up < 8} {incr up} {
      lassign [driver_of $net] kind above
      if {$kind ne "pin"} { return {} }
      if {[$above getInst] in $gates} { return [$above getInst] }
      if {![is_repeater [$above getInst]]} { return {} }
      set net [input_of [$above getInst]]
    }
    return {}
  }
  proc gate_arrivals {gates} {
    estimate_parasitics -placement
    set base_sum 0.0; set base_count 0
    set sums {}
    foreach inst [$::block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set pin [$inst findITerm CLK]
      if {[clock_root $pin] ne "core_clk"} continue
      set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      if {[dict exists $::base_status [$inst getName]]} {
        set base_sum [expr {$base_sum + $arrival}]; incr base_count
        continue
      }
      set gate [gate_of $pin $gates]
      if {$gate ne {}} { dict lappend sums [$gate getName] $arrival }
    }
    set means {}
    dict for {name list} $sums {
      dict set means $name [expr {[tcl::mathop::+ {*}$list] / [llength $list] + $::eco_clock_bias}]
    }
    return [list [expr {$base_sum / $base_count}] $means]
  }
  lassign [gate_arrivals $new_gates] target means
  set branch_in [get_property [get_pins clkbuf_eco_gates/A] arrival_max_rise]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set want [expr {$target - ($latest - $branch_in)}]
  set best {}
  set earliest {}
  foreach net [$block getNets] {
    lassign [driver_of $net] kind source
    if {$kind ne "pin"} continue
    set driver [$source getInst]
    if {![dict exists $base_place [$driver getName]]} continue
    if {[lsearch -exact [concat $clock_buffers $clock_root_buffer] [[$driver getMaster] getName]] < 0} continue
    if {[root_above $driver] ne "core_clk"} continue
    set arrival [get_property [get_pins "[$driver getName]/[[$source getMTerm] getName]"] arrival_max_rise]
    if {$earliest eq {} || $arrival < [lindex $earliest 2]} { set earliest [list $net 0 $arrival] }
    if {$arrival > $want + 10} continue
    lassign [location $driver] dx dy
    set cost [expr {abs($arrival - $want) + 0.5 * (abs($dx - $branch_x) + abs($dy - $branch_y)) / double($dbu)}]
    if {$best eq {} || $cost < [lindex $best 1]} { set best [list $net $cost $arrival] }
  }
  # with no base net early enough, the earliest one, and the new trees late
  if {$best eq {}} {
    set best $earliest
    puts [format "eco: no base clock net is early enough; the new gates come %.0f ps late" [expr {[lindex $best 2] - $want}]]
  }
  [[$block findInst clkbuf_eco_gates] findITerm A] disconnect
  [[$block findInst clkbuf_eco_gates] findITerm A] connect [lindex $best 0]
  puts [format "eco: new gates on a branch buffer fed from %s (%.0f ps) for %.0f ps; base mean %.0f ps" \
    [[lindex $best 0] getName] [lindex $best 2] $want $target]

  # a gate whose registers still come early gets delay buffers of its own
  lassign [gate_arrivals $new_gates] target means
  set stage_cell BUFx4_ASAP7_75t_L
  set index 0
  foreach gate $new_gates {
    if {![dict exists $means [$gate getName]]} continue
    set early [expr {$target - [dict get $means [$gate getName]]}]
    set stages [expr {max(0, min(3, int(round($early / $eco_gate_stage))))}]
    if {[dict exists $eco_gate_stages [$gate getName]]} { set stages [dict get $eco_gate_stages [$gate getName]] }
    lassign [location $gate] x y
    for {set k 0} {$k < $stages} {incr k} {
      set pin [clock_input $gate]
      set net [new_buffer clkbuf_eco_delay_$index $stage_cell $x $y [$pin getNet]]
      $pin disconnect
      $pin connect $net
      lappend new_cells [$block findInst clkbuf_eco_delay_$index]
      incr index
    }
    puts [format "eco: clock gate %s: registers %.0f ps early, %d delay buffers" [$gate getName] $early $stages]
  }
}

# the new tree buffers into free sites, the base cells still locked
set blockages [block_port_wires]
detailed_placement
unblock $blockages

# every base cell where it was, then free again
set moved 0
set lost {}
dict for {name place} $base_place {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { lappend lost $name; continue }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    if {$moved < 10} { puts "eco: moved $name [[$inst getMaster] getName] from $place to [$inst getLocation] [$inst getOrient]" }
    incr moved
  }
  $inst setPlacementStatus [dict get $base_status $name]
}
if {[llength $lost]} { error "eco: [llength $lost] base cells were removed after the netlist update: [lrange $lost 0 9]" }
if {$moved} { error "eco: $moved base cells moved" }
puts "eco: no base cell moved"
check_placement -verbose

# the run of new flops in each chain, in order by place: from the flop
# ahead of the run, each next one the nearest of those left
dict for {clock bit} $scan_chains {
  set start [[$block findBTerm scan_in\[$bit\]] getNet]
  lassign [trace_chain $start scan_out\[$bit\]] chain first_net end
  set run {}
  set before {}
  set after {}
  foreach inst $chain {
    if {[dict exists $base_status [$inst getName]]} {
      if {[llength $run]} { set after $inst; break }
      set before $inst
    } else {
      lappend run $inst
    }
  }
  if {![llength $run]} continue
  set run_first_net [[[lindex $run 0] findITerm SI] getNet]
  set run_end [expr {$after eq {} ? $end : [$after findITerm SI]}]
  set left $run
  set order {}
  set here [expr {$before eq {} ? [location [lindex $run 0]] : [location $before]}]
  while {[llength $left]} {
    set best -1
    set best_distance 0
    foreach inst $left index [lsearch -all $left *] {
      lassign [location $inst] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best < 0 || $distance < $best_distance} { set best $index; set best_distance $distance }
    }
    set inst [lindex $left $best]
    lappend order $inst
    set here [location $inst]
    set left [lreplace $left $best $best]
  }
  restitch $order $run_first_net $run_end
  puts "eco: chain $bit, [llength $order] new flops in order by place"
}

if {[info exists ::env(ECO_STOP_PLACED)]} {
  estimate_parasitics -placement
  report_clock_skew -clock core_clk -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_db $::env(STAGE_OUTPUT).placed.odb
  exit
}

# Repair before routing, on placement estimates, with every base cell kept as
# it is and in its place: new nets get buffers and new cells their size. Hold
# waits for the extracted layout: repaired here as well, on the estimates'
# clock, it padded paths that the routed clock did not need padded (an input
# path kept 51 ps of hold slack at FF and missed setup by 11.5 ps).
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach inst [$block getInsts] {
  if {[dict exists $base_place [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
set blockages [block_port_wires]
detailed_placement
unblock $blockages
check_placement -verbose
set moved 0
dict for {name place} $base_place {
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} { incr moved }
  $inst setDoNotTouch 0
  $inst setPlacementStatus [dict get $base_status $name]
}
if {$moved} { error "eco: $moved base cells moved in repair" }
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Route what changed: the nets whose pins changed lose their wires and are
# routed again, globally in the incremental session that opened before the
# change, then in detail; every other net keeps its base wires. Routed whole
# instead, the slice kept its pins but 282 of the 765 pins of its abstract
# came out with other wire stubs, and the top's clock arrivals moved.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $base_net_pins $name] && [dict get $base_net_pins $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets are new or have other pins and are routed again"
global_route -end_incremental -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt -verbose
detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1
check_wiring

# the cells that the ECO brought in, for the repair that follows
set out [open $::env(STAGE_OUTPUT).new_cells w]
foreach inst [$block getInsts] {
  if {![dict exists $base_status [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    puts $out [$inst getName]
  }
}
close $out

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
