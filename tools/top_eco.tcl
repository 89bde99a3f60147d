# Revision final at the top: the routed base top with the final slice's views.
# The top's own netlist does not change. The layout is read from the base
# top's DEF with the final slice's abstract: read from the base database
# instead, the top kept the base abstract. TOP_CHANGED_PINS lists the slice
# pins whose abstract differs between the revisions, and the top nets at
# those pins are routed again; the slice ECO holds its port nets on their
# base wires, so the list is empty. Every cell of the base top is locked and
# kept as it is, repair_routed_timing sizes and buffers only what it adds
# itself, in the free sites, and the router mends what the new abstract
# leaves. The fillers go first and come back in the finishing stage.
set corners {slow fast}
set ::clock_tree_built 1
source $::env(TOP_FLOW)/libraries.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TOP_VIEWS)/media_slice.lef
read_def $::env(TOP_BASE_DEF)
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW)/settings.tcl
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
set_global_routing_layer_adjustment M2-M7 $routing_adjustment

remove_fillers
set held {}
foreach inst [$block getInsts] {
  dict set held [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
puts "eco: [dict size $held] base cells held"

# the top nets at the slice pins whose abstract changed
set channel [open $::env(TOP_CHANGED_PINS)]
set changed_pins [split [string trim [read $channel]] \n]
close $channel
global_route -start_incremental
set rerouted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "media_slice"} continue
  foreach pin $changed_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
  }
}
puts "eco: $rerouted top nets at slice pins whose abstract changed are routed again"
global_route -end_incremental -verbose
detailed_route -verbose 1

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

unset_dont_use $hold_cells
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
set_dont_use $hold_cells

set moved 0
dict for {name state} $held {
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $state 1 end]} { incr moved }
  $inst setDoNotTouch 0
  $inst setPlacementStatus [lindex $state 0]
}
if {$moved} { error "eco: $moved base cells moved" }
extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set added [expr {[llength [$block getInsts]] - [dict size $held]}]
puts "eco: $added cells added by repair"

# written under the name that the finishing stage reads
write_db $::env(TOP_OUT)/5_2_detail_route.odb
write_def $::env(TOP_OUT)/5_2_detail_route.def
