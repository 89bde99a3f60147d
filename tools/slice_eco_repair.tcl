# Revision final: setup and hold repair of the ECO on the extracted layout.
# Every base cell is locked in its place; the clock tree, the registers and
# the macros are kept as they are, base logic and its buffers may be sized
# where they stand (with the buffers held too, setup stayed 6.2 ps short),
# and new cells go into free sites;
# repair_routed_timing routes and extracts again after each round.
set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] ../flow/slice/load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set rules $platform_dir/rcx_patterns.rules
# the cell that delays the clock of a register that still misses setup, its
# delay in ps as routed at SS, and the most such cells on one clock pin
set eco_skew_cell BUFx4_ASAP7_75t_L
set eco_skew_delay 20
set eco_skew_stages 3
# slew at a register clock pin at SS, in ps, above which it takes a new leaf
set eco_clock_slew 58
set eco_split_reach 10

set channel [open $::env(NEW_CELLS)]
set new {}
foreach name [split [string trim [read $channel]] \n] { dict set new $name 1 }
close $channel

set held {}
set held_place {}
foreach inst [$block getInsts] {
  if {[dict exists $new [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} continue
  dict set held [$inst getName] [$inst getPlacementStatus]
  dict set held_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  $inst setPlacementStatus LOCKED
  # the tree, its registers and the macros stay as they are; base logic may
  # change its size where it stands
  if {[regexp {^(SDFH|DFF|ICG|fakeram|TAP)} [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "repair: [dict size $held] base cells held, [dict size $new] ECO cells free"

# The port nets and the cells on them stay as they are, so that a repair on a
# port's path lies behind its first cell: the port nets get their base wires
# back after repair. Repair had put hold buffers and drivers on 38 port nets.
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
  incr port_nets
}
puts "repair: $port_nets port nets and their cells kept"

# New cells that repair moves stay off the port nets' wires, as in the ECO's
# placement: two new flops legalised under such a wire shorted into it once
# the base wires were back.
source [file join [file dirname [info script]] ../eco/slice/port_blockages.tcl]
set blockages [block_port_wires]


extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Area is cheap here against the clock: at laypnr's default price the first
# repair stopped at -64.6 ps with 2,912 um2 of room left (RSZ-9933).
set_opt_config -area_per_period 20

# setup is aimed 15 ps above zero: the views' extraction read the first routed
# ECO 13 ps worse than this repair did
unset_dont_use $hold_cells
repair_routed_timing -setup_margin 15 -hold_margin $hold_margin -all_gains -extract_args [list -ext_model_file $rules]
set_dont_use $hold_cells

# Register clock pins whose slew is over $eco_clock_slew ps at SS move to a
# new leaf buffer among them, fed from the net that feeds their leaf: at the
# far end of one leaf of a new tree, a register had 83 ps at SS and 71 ps at
# TT, against sign-off's 60 at TT.
extract_parasitics -for_timing -ext_model_file $rules
set slow {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  if {[get_property [get_pins "[$inst getName]/CLK"] slew_max_rise] <= $eco_clock_slew} continue
  set driver {}
  foreach iterm [[$pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq {} || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  dict lappend slow [$driver getName] $inst
}
# the slow pins of one leaf form groups of pins within $eco_split_reach um of
# the group's first pin, each group on a buffer of its own: one buffer for all
# ten pins of the first such leaf left its farthest pin at 66 ps at TT
set split 0
set groups {}
dict for {driver_name sinks} $slow {
  set driver_groups {}
  foreach inst $sinks {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set placed 0
    for {set g 0} {$g < [llength $driver_groups]} {incr g} {
      lassign [lindex $driver_groups $g] gx gy members
      if {abs($gx - $x) + abs($gy - $y) <= $eco_split_reach * $dbu} {
        lset driver_groups $g [list $gx $gy [concat $members [list $inst]]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend driver_groups [list $x $y [list $inst]] }
  }
  foreach group $driver_groups { lappend groups [list $driver_name [lindex $group 2]] }
}
foreach group $groups {
  lassign $group driver_name sinks
  set driver [$block findInst $driver_name]
  set feed [[$driver findITerm A] getNet]
  set sum_x 0; set sum_y 0
  foreach inst $sinks {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_eco_split_$split]
  set net [odb::dbNet_create $block clknet_eco_split_$split]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  foreach inst $sinks {
    set pin [$inst findITerm CLK]
    $inst setDoNotTouch 0
    $pin disconnect
    $pin connect $net
  }
  incr split
}
# a new leaf buffer whose registers all moved to split buffers goes, and the
# net that fed it is routed again by the next repair round
set emptied {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_eco_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] > 1} continue
  set feed [[$inst findITerm A] getNet]
  lappend emptied [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {[$feed getWire] ne "NULL"} { odb::dbWire_destroy [$feed getWire] }
}
puts "repair: [llength $emptied] new leaf buffers left without registers removed: $emptied"
if {$split} { detailed_placement }
puts "repair: [llength [concat {*}[dict values $slow]]] register clock pins over $eco_clock_slew ps move to $split new leaf buffers"

# The last setup misses are mended by skew: a register that still misses
# takes its clock behind a buffer of its own, which puts its capture later;
# a second round of repair then routes the new nets and mends hold. A base
# register so treated leaves its base leaf, which the frozen check's
# exceptions list. Before it, three base registers missed by up to 5.2 ps
# on a path that the new logic lengthened and that sizing could not mend.
# A new clock gate whose enable still misses is treated so too, with its
# registers: hung early for its late registers, a key gate's enable from
# the base decode missed by 15.8 ps.
extract_parasitics -for_timing -ext_model_file $rules
close [file tempfile misses_log]
log_begin $misses_log
report_checks -path_delay max -slack_max 0 -group_path_count 40 -endpoint_path_count 1 -format end
log_end
set channel [open $misses_log]
set skewed 0
foreach line [split [read $channel] \n] {
  if {![regexp {^(\S+)/(?:D \(SDFH|ENA \(ICG)\S*\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> name slack]} continue
  set name [string map {[ \\[ ] \\]} $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[string match ICG* [[$inst getMaster] getName]] && [dict exists $held $name]} continue
  $inst setDoNotTouch 0
  set stages [expr {min($eco_skew_stages, int(ceil((5.0 - $slack) / $eco_skew_delay)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $eco_skew_cell -load_pins [get_pins "$name/CLK"] -buffer_name clkbuf_eco_skew_${skewed}_$stage \
      -net_name clknet_eco_skew_${skewed}_$stage
  }
  incr skewed
}
close $channel
file delete $misses_log
puts "repair: $skewed registers and new clock gates take their clock behind a buffer of their own"
if {$skewed || $split} {
  unset_dont_use $hold_cells
  repair_routed_timing -setup_margin 15 -hold_margin $hold_margin -all_gains -extract_args [list -ext_model_file $rules]
  set_dont_use $hold_cells
}

unblock $blockages
set moved 0
dict for {name status} $held {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "repair: base cell $name removed" }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $held_place $name]} { incr moved }
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
}
if {$moved} { error "repair: $moved base cells moved" }

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $held [$inst getName]] && ![dict exists $new [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} { incr added }
}
puts "repair: $added cells added by repair"

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
