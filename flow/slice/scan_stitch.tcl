source [file join [file dirname [info script]] load.tcl]

source [file join [file dirname [info script]] scan_procs.tcl]

set flops {}
set domain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict set domain $inst [clock_root [$inst findITerm CLK]]
  lappend flops $inst
}
set follower [synchronizer_followers $flops $domain]
set followers [dict values $follower]

# order by location: stripes from west to east, up and down in turn, so that
# a chain starts and ends at the edge that holds its scan pins
set die [$block getDieArea]
set stripe_width [expr {double([$die dx]) / $scan_stripes}]
dict for {clock bit} $scan_chains {
  set scan_in [$block findBTerm scan_in\[$bit\]]
  set from_north [expr {[[$scan_in getBBox] yMin] > [$die yMax] / 2}]
  set stripes [lrepeat $scan_stripes {}]
  foreach inst $flops {
    if {[dict get $domain $inst] ne $clock || $inst in $followers} continue
    lassign [location $inst] x y
    set stripe [expr {min($scan_stripes - 1, int($x / $stripe_width))}]
    lset stripes $stripe [concat [lindex $stripes $stripe] [list [list $y $x $inst]]]
  }
  set chain {}
  foreach members $stripes index [lsearch -all $stripes *] {
    set order [expr {($index + $from_north) % 2 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -real $order -index 0 $members] {
      set inst [lindex $member 2]
      lappend chain $inst
      while {[dict exists $follower $inst]} {
        set inst [dict get $follower $inst]
        lappend chain $inst
      }
    }
  }

  # scan_in to the first flop, each flop to the next, the last to scan_out
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$bit]
    $scan_in connect $previous
  }
  foreach inst $chain {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $inst]
  }
  set scan_out [$block findBTerm scan_out\[$bit\]]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous

  # the RTL's tie of the scan output goes, with what drove it
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set inst [[lindex [$old getITerms] 0] getInst]
    set next [expr {[is_repeater $inst] ? [input_of $inst] : "NULL"}]
    if {![is_repeater $inst] && ![string match TIE* [[$inst getMaster] getName]]} break
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $next
    if {$old ne "NULL" && [llength [$old getITerms]] > 1} break
  }
  puts "scan: chain $bit on $clock, [llength $chain] flops"
}

set unchained 0
foreach inst $flops {
  if {![dict exists $scan_chains [dict get $domain $inst]]} { incr unchained }
}
if {$unchained} {
  error "scan: $unchained scan flops are on no chain's clock"
}
puts "scan: [dict size $follower] synchronizer first stages kept ahead of their second stage"

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog -remove_cells $tap_cell $::env(STAGE_OUTPUT).v
