source [file join [file dirname [info script]] load.tcl]

proc snap {value step} { expr {round(double($value) / $step) * $step} }
proc snap_down {value step} { expr {floor(double($value) / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil(double($value) / $step - 1e-9) * $step} }
proc microns {value} { expr {double($value) / $::dbu} }

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# cell area of the scan netlist: each flop counts as its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set libs [[ord::get_db] getLibs]
proc find_master {name} {
  foreach lib $::libs {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} { return $master }
  }
  return NULL
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size flavour]} {
    set twin [find_master SDFHx${size}_$flavour]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline: near square, so that the cells fill core_utilization of what the
# macros and the keep-out leave free
if {[info exists outline]} {
  lassign $outline die_width die_height
} else {
  set side [expr {sqrt(($cell_area / $core_utilization + $macro_area) / (1.0 - $keepout_share))}]
  set die_width [snap $side $site_width]
  set die_height [snap $side $row_height]
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# monitor keep-out in the north-east corner
set keepout_width [snap_up [expr {sqrt($keepout_share) * $die_width}] $site_width]
set keepout_height [snap_up [expr {sqrt($keepout_share) * $die_height}] $row_height]
set keepout [list [expr {$die_width - $keepout_width}] [expr {$die_height - $keepout_height}] $die_width $die_height]
lassign $keepout keepout_x keepout_y

# macros, found by their masters
set buffer {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend buffer $inst }
    fakeram_256x64 { lappend tables $inst }
  }
}
set tables [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tables]

proc place_at {inst x y orient} {
  $inst setOrient $orient
  set box [$inst getBBox]
  set origin [$inst getOrigin]
  set dx [expr {round($x * $::dbu) - [$box xMin]}]
  set dy [expr {round($y * $::dbu) - [$box yMin]}]
  $inst setOrigin [expr {[lindex $origin 0] + $dx}] [expr {[lindex $origin 1] + $dy}]
  $inst setPlacementStatus FIRM
}

# The macros' pins are M4 squares on a 0.288 um pitch, which the router
# reaches only where each lies on an M4 track. The macro is moved to the next
# track in the given direction.
proc align_pins {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} break
  }
  set box [$iterm getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set dy {}
  foreach track [$grid getGridY] {
    set offset [expr {$track - $centre}]
    if {$offset * $direction >= 0 && ($dy eq {} || abs($offset) < abs($dy))} { set dy $offset }
  }
  set origin [$inst getOrigin]
  $inst setPlacementStatus PLACED
  $inst setOrigin [lindex $origin 0] [expr {[lindex $origin 1] + $dy}]
  $inst setPlacementStatus FIRM
}

# read-modify-write buffer: west edge, top against the north edge, pins east
set buffer_master [[lindex $buffer 0] getMaster]
set buffer_height [microns [$buffer_master getHeight]]
set buffer_width [microns [$buffer_master getWidth]]
place_at [lindex $buffer 0] 0 [expr {$die_height - $buffer_height}] MY
align_pins [lindex $buffer 0] -1
set buffer_east $buffer_width

# table SRAMs above the spine strip in two facing columns
set table_master [[lindex $tables 0] getMaster]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]

# the lookup channel is sized by the cells of the module that holds the SRAMs
set names [lmap inst $tables {$inst getName}]
set prefix [lindex [split [lindex $names 0] .] 0]
foreach name $names {
  if {[lindex [split $name .] 0] ne $prefix} { set prefix {} }
}
set lookup_area 0.0
if {$prefix ne {}} {
  foreach inst [$block getInsts] {
    if {[string match $prefix.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set master [$inst getMaster]
      set lookup_area [expr {$lookup_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}

set channel_length [expr {2 * $table_height}]
set channel [expr {2 * $macro_halo + max($lookup_channel_least, $lookup_area / ($lookup_channel_density * $channel_length))}]
set table_south [snap_up $spine_strip $row_height]

# MY on the west and R0 on the east face the pins across a channel, west of
# the keep-out. A quarter turn is never used, because the fins and gates of a
# macro must run the same way as the die's.
set east_x [snap_down [expr {$keepout_x - $macro_halo - $table_width}] $site_width]
set west_x [snap_down [expr {$east_x - $channel - $table_width}] $site_width]
set upper_south [snap_up [expr {$table_south + $table_height + $macro_halo}] $row_height]
foreach inst $tables column {0 1 0 1} row {0 0 1 1} {
  set y [expr {$row == 0 ? $table_south : $upper_south}]
  if {$column == 0} {
    place_at $inst $west_x $y MY
  } else {
    place_at $inst $east_x $y R0
  }
  align_pins $inst 1
}

# keep-out: no rows, a hard placement blockage, routing blockages on M1 to M4
# The row below is cut as well, because its upper rail would lie half inside.
# The rows stop one site short of the keep-out, because a rail that ends
# 18 nm from the blockage's corner breaks the M2 end-of-line keep-out rule.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] < $keepout_y - 1e-6 || [microns [$box xMax]] <= $keepout_x + 1e-6} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {int(round(($keepout_x - [microns [lindex $origin 0]]) / $site_width)) - 1}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}
# No row stands along the south and north edges. The rails on the die's edge
# lie under the pins, which keep the supply vias away, so a row there draws
# its current along up to 60 um of bare rail (21 mV, 3% of the supply).
set die_top [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $die_top} { odb::dbRow_destroy $row }
}

set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

source [file join [file dirname [info script]] pins.tcl]

# taps, with the rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

puts [format "floorplan: die %.3f x %.3f um, keep-out %.3f x %.3f um at (%.3f, %.3f)" \
  $die_width $die_height $keepout_width $keepout_height $keepout_x $keepout_y]
puts "floorplan: scan netlist cell area [format %.1f $cell_area] um2, $flop_count flops, macros [format %.1f $macro_area] um2"
set free [expr {$die_width * $die_height - $macro_area - $keepout_width * $keepout_height}]
puts "floorplan: starting utilization [format %.4f [expr {$cell_area / $free}]]"
puts "floorplan: lookup cells [format %.1f $lookup_area] um2 under '$prefix', channel [format %.2f $channel] um"

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
