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
# the cell that delays the clock of a new register that still misses setup
set eco_skew_cell BUFx4_ASAP7_75t_L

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

# The last setup misses are mended by skew: a register that still misses
# takes its clock behind a buffer of its own, which puts its capture later;
# a second round of repair then routes the new nets and mends hold. A base
# register so treated leaves its base leaf, which the frozen check's
# exceptions list. Before it, three base registers missed by up to 5.2 ps
# on a path that the new logic lengthened and that sizing could not mend.
extract_parasitics -for_timing -ext_model_file $rules
close [file tempfile misses_log]
log_begin $misses_log
report_checks -path_delay max -slack_max 0 -group_path_count 40 -endpoint_path_count 1 -format end
log_end
set channel [open $misses_log]
set skewed 0
foreach line [split [read $channel] \n] {
  if {![regexp {^(\S+)/D \(SDFH} $line -> name]} continue
  set name [string map {[ \\[ ] \\]} $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  $inst setDoNotTouch 0
  insert_buffer -buffer_cell $eco_skew_cell -load_pins [get_pins "$name/CLK"] -buffer_name clkbuf_eco_skew_$skewed \
    -net_name clknet_eco_skew_$skewed
  incr skewed
}
close $channel
file delete $misses_log
puts "repair: $skewed registers take their clock behind a buffer of their own"
if {$skewed} {
  unset_dont_use $hold_cells
  repair_routed_timing -setup_margin 15 -hold_margin $hold_margin -all_gains -extract_args [list -ext_model_file $rules]
  set_dont_use $hold_cells
}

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
