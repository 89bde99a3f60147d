# spine pins along the south edge, media pins along the north edge, on the
# vertical tracks of pin_layer that the supply straps leave free

set tech [ord::get_db_tech]
set layer [$tech findLayer $pin_layer]
set track_grid [$block findTrackGrid $layer]
set track_xs [lmap x [$track_grid getGridX] {expr {double($x) / $dbu}}]
set clearance [expr {[microns [$layer getWidth]] / 2.0 + [microns [$layer getSpacing]]}]

# tracks that the straps of the same layer leave free
dict with m5_strap {
  set strap_edges {}
  for {set x $offset} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    lappend strap_edges [list $x [expr {$x + $width}]]
    set second [expr {$x + $width + $spacing}]
    lappend strap_edges [list $second [expr {$second + $width}]]
  }
}
set free_xs {}
foreach x $track_xs {
  set clear 1
  foreach edge $strap_edges {
    lassign $edge low high
    if {$x > $low - $clearance && $x < $high + $clearance} { set clear 0; break }
  }
  if {$clear} { lappend free_xs $x }
}

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend group [$bterm getName] }
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

# spread the ports evenly over the free tracks between two x positions
proc spread {ports low high y} {
  set slots {}
  foreach x $::free_xs {
    if {$x >= $low && $x <= $high} { lappend slots $x }
  }
  set count [llength $ports]
  if {$count > [llength $slots] / 2} {
    error "pins: [llength $slots] tracks between $low and $high um hold no $count pins"
  }
  set step [expr {double([llength $slots] - 1) / max(1, $count - 1)}]
  foreach port $ports index [lsearch -all $ports *] {
    set x [lindex $slots [expr {int(round($index * $step))}]]
    place_pin -pin_name $port -layer $::pin_layer -location [list $x $y] -force_to_die_boundary
  }
}

# spine edge: the data buses to the west, under the buffer's column
set spine_pins [ports_matching $spine_ports]
spread $spine_pins 1.0 [expr {$die_width - 1.0}] 0

# media edge: from the buffer's east edge to short of the keep-out
set media_pins [ports_matching $media_ports]
spread $media_pins $buffer_east [expr {$keepout_x - $media_pin_margin}] $die_height

set placed [llength [concat $spine_pins $media_pins]]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: $placed of [llength [$block getBTerms]] ports have a place"
}
