# The router moves the wires of nets that it does not route where it mends
# markers, the port nets' too, and with them the wire that the slice's
# abstract adds to each pin. Once the ECO is routed and repaired, the port
# nets get their base wires back as special wire, which no router moves, while
# the nets that cross them are routed again; the DEF then gets their plain
# wiring back (eco/slice/splice_def.py). Nets can be made special only in a
# design read from DEF.

# the held stages load the slice as flow/slice/load.tcl does, but
# from the DEF that STAGE_INPUT names
proc load_slice_def {flow} {
  rename ::read_db ::read_db_file
  proc ::read_db {path} { read_def $path }
  uplevel #0 [list source $flow/load.tcl]
  rename ::read_db {}
  rename ::read_db_file ::read_db
}

# The held nets whose wires lie within $margin of a pin that the held wires
# shut in, from the router's earlier tries: they are routed with the rest.
proc shut_in_nets {names pins margin} {
  set shape [odb::dbShape]
  set found {}
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term
    set iterm [[$::block findInst $inst_name] findITerm $term]
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $margin}]; set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]; set y1 [expr {[$box yMax] + $margin}]
    foreach name $names {
      set iterator [odb::dbWireShapeItr]
      $iterator begin [[$::block findNet $name] getWire]
      while {[$iterator next $shape]} {
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          lappend found $name
          break
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc hold_nets {names file} {
  set shape [odb::dbShape]
  set shapes 0
  set channel [open $file w]
  foreach name $names {
    set net [$::block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "held nets: $name has no wire" }
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
    puts $channel $name
  }
  close $channel
  puts "held: [llength $names] nets, $shapes shapes as special wire"
}
