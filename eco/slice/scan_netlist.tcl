# The synthesized netlist of revision final, its flops swapped to scan flops,
# stitched into the base slice's chains: every flop that the base layout has
# keeps its place in its chain, flops that final drops are passed over, and
# the new flops of each clock form one run after the last start_gap flop of
# that clock's chain. The run is put in order by place once the ECO has
# placed it.
source [file join [file dirname [info script]] ../../flow/slice/load.tcl]
source [file join [file dirname [info script]] ../../flow/slice/scan_procs.tcl]
source $::env(BASE_CHAINS)

set flops {}
set domain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict set domain [$inst getName] [clock_root [$inst findITerm CLK]]
  dict set flops [$inst getName] $inst
}

set in_base {}
dict for {bit names} $base_chains {
  foreach name $names { dict set in_base $name $bit }
}
set dropped 0
dict for {bit names} $base_chains {
  foreach name $names { if {![dict exists $flops $name]} { incr dropped } }
}

dict for {clock bit} $scan_chains {
  set chain {}
  set last_start_gap -1
  foreach name [dict get $base_chains $bit] {
    if {![dict exists $flops $name]} continue
    if {[dict get $domain $name] ne $clock} { error "scan: $name was on the $clock chain and is now on [dict get $domain $name]" }
    if {[string match u_start_gap.* $name]} { set last_start_gap [llength $chain] }
    lappend chain $name
  }
  set new {}
  foreach name [lsort [dict keys $flops]] {
    if {[dict get $domain $name] eq $clock && ![dict exists $in_base $name]} { lappend new $name }
  }
  set at [expr {$last_start_gap < 0 ? [llength $chain] : $last_start_gap + 1}]
  set chain [linsert $chain $at {*}$new]

  set scan_in [$block findBTerm scan_in\[$bit\]]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$bit]
    $scan_in connect $previous
  }
  foreach name $chain {
    set inst [dict get $flops $name]
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $inst]
  }
  set scan_out [$block findBTerm scan_out\[$bit\]]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set inst [[lindex [$old getITerms] 0] getInst]
    set next [expr {[is_repeater $inst] ? [input_of $inst] : "NULL"}]
    if {![is_repeater $inst] && ![string match TIE* [[$inst getMaster] getName]]} break
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $next
    if {$old ne "NULL" && [llength [$old getITerms]] > 1} break
  }
  puts "scan: chain $bit on $clock, [llength $chain] flops, [llength $new] new after position $at"
}
set unchained 0
dict for {name clock} $domain {
  if {![dict exists $scan_chains $clock]} { incr unchained }
}
if {$unchained} { error "scan: $unchained scan flops are on no chain's clock" }
puts "scan: $dropped flops of the base chains are not in revision final"

# Synthesis names gates by number in both revisions, so a new gate could take
# the name of a base gate that the ECO removes and pass for that base cell,
# locked at a place off the site grid. The numbered gates get a prefix.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^_[0-9]+_$} $name]} {
    $inst rename "eco$name"
    incr renamed
  }
}
puts "scan: $renamed numbered gates renamed"
write_verilog $::env(STAGE_OUTPUT)
