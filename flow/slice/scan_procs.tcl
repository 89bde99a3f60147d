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

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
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

# Synchronizer first stages have one flop of another domain and nothing else
# in their fan-in. Each is followed in its chain by the one flop that reads it
# alone, so that no chain ends on a first stage and it feeds only the next.
# Returns the follower of each first stage.
proc synchronizer_followers {flops domain} {
  set sources {}
  foreach inst $flops {
    dict set sources $inst [source_flops [$inst findITerm D]]
  }
  set first {}
  dict for {inst found} $sources {
    if {[llength $found] != 1 || ![dict exists $domain $found]} continue
    if {[dict get $domain $found] eq [dict get $domain $inst]} continue
    dict set first $inst 1
  }
  set follower {}
  dict for {inst found} $sources {
    if {[llength $found] == 1 && [dict exists $first $found] && [dict get $domain $found] eq [dict get $domain $inst]} {
      dict set follower $found $inst
    }
  }
  return $follower
}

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

# the chain in place: from its scan input, flop by flop through QN and SI,
# past any buffers that repair put between them; returns the flops, the net
# at the first SI and the pin or port that the last QN feeds
proc trace_chain {start_net end_port} {
  set chain {}
  set net $start_net
  for {set step 0} {$step < 1000000} {incr step} {
    set frontier [list $net]
    set found {}
    set end {}
    while {[llength $frontier] && $found eq {} && $end eq {}} {
      set next {}
      foreach candidate $frontier {
        foreach bterm [$candidate getBTerms] {
          if {[$bterm getName] eq $end_port} { set end $bterm }
        }
        foreach iterm [$candidate getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            set found $inst
          } elseif {[is_repeater $inst] && [output_of $inst] ne "NULL"} {
            foreach bterm [[output_of $inst] getBTerms] {
              if {[$bterm getName] eq $end_port} { set end $iterm }
            }
            lappend next [output_of $inst]
          }
        }
      }
      set frontier $next
    }
    if {$end ne {}} { return [list $chain $first_net $end] }
    if {$found eq {}} { error "scan: chain from [$start_net getName] breaks after [llength $chain] flops" }
    if {![llength $chain]} { set first_net [[$found findITerm SI] getNet] }
    lappend chain $found
    set net [[$found findITerm QN] getNet]
  }
  error "scan: chain from [$start_net getName] does not end"
}

# Chains along the clock tree: the flops of one leaf net stay together, so
# that neighbours share their clock and skew makes no hold repair. Leaves are
# taken by their centre in stripes from west to east, up and down in turn,
# and each leaf's flops from the nearest to the last one taken. A unit is a
# flop, or a synchronizer's first stage with its follower.
proc order_by_leaf {units from_north stripes width {westward 0}} {
  set leaves {}
  foreach unit $units {
    dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set stripe_members [lrepeat $stripes {}]
  dict for {net members} $leaves {
    set x 0.0
    set y 0.0
    foreach unit $members {
      lassign [location [lindex $unit 0]] unit_x unit_y
      set x [expr {$x + $unit_x}]
      set y [expr {$y + $unit_y}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set stripe [expr {min($stripes - 1, int($x / $width))}]
    lset stripe_members $stripe [concat [lindex $stripe_members $stripe] [list [list $y $x $members]]]
  }

  set order {}
  set here {}
  if {$westward} { set stripe_members [lreverse $stripe_members] }
  foreach members $stripe_members index [lsearch -all $stripe_members *] {
    set direction [expr {($index + $from_north) % 2 ? "-decreasing" : "-increasing"}]
    foreach leaf [lsort -real $direction -index 0 $members] {
      set left [lindex $leaf 2]
      if {$here eq {}} { set here [list [lindex $leaf 1] [lindex $leaf 0]] }
      while {[llength $left]} {
        set best 0
        set best_distance {}
        foreach unit $left index [lsearch -all $left *] {
          lassign [location [lindex $unit 0]] x y
          set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
          if {$best_distance eq {} || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        set unit [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order {*}$unit
        set here [location [lindex $unit end]]
      }
    }
  }
  return $order
}

# the chain again in a new order, between the same ends; buffers that only
# served the old order go
proc restitch {chain first_net end} {
  set old_nets {}
  foreach inst $chain {
    set pin [$inst findITerm SI]
    set net [$pin getNet]
    if {$net ne "NULL" && $net ni $old_nets} { lappend old_nets $net }
    $pin disconnect
  }
  set end_net [$end getNet]
  if {$end_net ni $old_nets} { lappend old_nets $end_net }
  $end disconnect

  set previous $first_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  $end connect $previous

  set removed 0
  while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads]} continue
    lassign [driver_of $net] kind source
    if {$kind eq "pin" && [is_repeater [$source getInst]]} {
      set inst [$source getInst]
      set input [input_of $inst]
      odb::dbInst_destroy $inst
      incr removed
      if {$input ne "NULL"} { lappend old_nets $input }
    } elseif {$kind eq "pin"} {
      $source disconnect
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# A scan link that still misses hold takes one delay cell, the smallest that
# covers the miss, before the repair adds buffers to the rest. Cells are
# given with their delay at the fast corner.
proc delay_scan_links {flops margin cells} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set delayed 0
  foreach inst $flops {
    set pin [get_pins "[$inst getName]/SI"]
    set miss [expr {$margin - [get_property $pin slack_min]}]
    if {$miss <= 0} continue
    set cell [lindex $cells end-1]
    foreach {candidate delay} $cells {
      if {$delay >= $miss} {
        set cell $candidate
        break
      }
    }
    lassign [location $inst] x y
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_delay -net_name scan_delay
    incr delayed
  }
  return $delayed
}
