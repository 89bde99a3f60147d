source [file join [file dirname [info script]] load.tcl]

proc driver_of {net} {
  if {$net eq "NULL"} { return {} }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [driver_of $net] kind source
    if {$kind eq "port"} { return $source }
    if {$kind ne "pin"} { return {} }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [input_of $inst]
    } else {
      return {}
    }
  }
  return {}
}

# the scan flops in the fan-in of a data pin, a few gates deep
proc source_flops {pin} {
  set found {}
  set nets [list [$pin getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      lassign [driver_of $net] kind source
      if {$kind ne "pin"} continue
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {$inst ni $found} { lappend found $inst }
      } elseif {![string match {DFF*} $master] && ![string match ICG* $master]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
        }
      }
    }
    set nets $next
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict set domain $inst [clock_root [$inst findITerm CLK]]
  dict set sources $inst [source_flops [$inst findITerm D]]
  lappend flops $inst
}

# synchronizer first stages: one flop of another domain and nothing else in
# their fan-in; each is followed in its chain by the one flop that reads it
# alone, so that no chain ends on a first stage and it feeds only the next
set first {}
set follower {}
dict for {inst found} $sources {
  if {[llength $found] != 1 || [dict get $domain $found] eq [dict get $domain $inst]} continue
  dict set first $inst 1
}
dict for {inst found} $sources {
  if {[llength $found] == 1 && [dict exists $first $found] && [dict get $domain $found] eq [dict get $domain $inst]} {
    dict set follower $found $inst
  }
}
set followers [dict values $follower]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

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
