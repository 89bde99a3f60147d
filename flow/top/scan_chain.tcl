source $::env(TOP_FLOW)/libraries.tcl
read_db $::env(TOP_OUT)/3_3_detail_place.odb
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW)/settings.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the clock port behind a register, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq {}} { return {} }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# the top's scan flops, split at the middle of the spine
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set stripe [expr {round($scan_stripe_width * $dbu)}]
set north {}
set south {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ne $scan_clock} { error "scan: [$inst getName] is clocked by '$port'" }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= $middle} {
    lappend north [list [expr {$x / $stripe}] $y $inst]
  } else {
    lappend south [list [expr {$x / $stripe}] $y $inst]
  }
}

# The chain starts and ends at the west edge: east along the northern half of
# the spine and back west along the southern half, up and down in turn within
# each stripe.
proc order {members eastward} {
  set stripes [dict create]
  foreach member $members { dict lappend stripes [lindex $member 0] $member }
  set keys [lsort -integer [dict keys $stripes]]
  if {!$eastward} { set keys [lreverse $keys] }
  set result {}
  set turn 0
  foreach key $keys {
    set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -integer $direction -index 1 [dict get $stripes $key]] {
      lappend result [lindex $member 2]
    }
    incr turn
  }
  return $result
}
set chain [concat [order $north 1] [order $south 0]]

# scan_in to the first flop, each flop to the next, the last to scan_out
set scan_in [$block findBTerm scan_in\[$scan_bit\]]
set previous [$scan_in getNet]
if {$previous eq "NULL"} {
  set previous [odb::dbNet_create $block scan_in_$scan_bit]
  $scan_in connect $previous
}
foreach inst $chain {
  set pin [$inst findITerm SI]
  $pin disconnect
  $pin connect $previous
  set output [$inst findITerm QN]
  set previous [$output getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$inst getName]_scan]
    $output connect $previous
  }
}

# the last flop takes the place of the RTL's tie behind the port buffer
set scan_out [$block findBTerm scan_out\[$scan_bit\]]
set port_buffer {}
foreach iterm [[$scan_out getNet] getITerms] {
  if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set port_buffer [$iterm getInst] }
}
if {$port_buffer eq {}} { error "scan: scan_out\[$scan_bit\] has no port buffer" }
set input [$port_buffer findITerm A]
set tie_net [$input getNet]
$input disconnect
$input connect $previous
foreach iterm [$tie_net getITerms] {
  if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
}
if {![llength [$tie_net getITerms]]} { odb::dbNet_destroy $tie_net }
puts "scan: chain $scan_bit on $scan_clock, [llength $chain] flops"

# port buffers for the chain's input and for test_mode, which the repair
# passed over: the first had no load until now, and the second is held by case
# analysis in both modes
foreach port [list scan_in\[$scan_bit\] test_mode] {
  set name [string map {[ {} ] {}} $port]
  insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${name}_port -net_name ${name}_buffered
}
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

write_db $::env(TOP_OUT)/3_4_scan_chain.odb
write_def $::env(TOP_OUT)/3_4_scan_chain.def
