source $::env(TOP_FLOW)/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TOP_VIEWS)/media_slice.lef
read_verilog $::env(TOP_NETLIST)
link_design media_top
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {round(double($value) / $step) * $step} }
proc snap_up {value step} { expr {ceil(double($value) / $step - 1e-9) * $step} }
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# slices, north row u_slice0 to u_slice3 and south row u_slice4 to u_slice7
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend slices [$inst getName] }
}
set slices [lsort -dictionary $slices]
set north [lrange $slices 0 3]
set south [lrange $slices 4 7]
set master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [microns [$master getWidth]]
set slice_height [microns [$master getHeight]]

# die
# The spine is sized by its horizontal wiring. Each completion lane gathers all
# eight 148-bit slice buses at its registers at the west end, so up to 1,230
# wires cross it beside the request bus, which takes 56 um at 22 wires per um.
# Slice origins lie on 0.432 um, a multiple of both the site and the M5 pitch,
# which keeps every slice pin on a routing track of the top.
set column_grid 0.432
set channel 10
set strip [snap 5 $row_height]
set spine [snap 56 $row_height]
set columns [list 0]
for {set column 1} {$column < 4} {incr column} {
    lappend columns [snap_up [expr {[lindex $columns end] + $slice_width + $channel}] $column_grid]
}
set die_width [snap_up [expr {[lindex $columns end] + $slice_width}] $site_width]
set die_height [expr {2 * $strip + 2 * $slice_height + $spine}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source $::env(TOP_FLOW)/settings.tcl

# the north row faces the spine with its spine edge, the south row is mirrored onto it
set south_y $strip
set north_y [expr {$strip + $slice_height + $spine}]
foreach x $columns upper $north lower $south {
    place_macro -macro_name $upper -location [list $x $north_y] -orientation R0 -exact
    place_macro -macro_name $lower -location [list $x $south_y] -orientation MX -exact
}
foreach name $slices { [$block findInst $name] setPlacementStatus FIRM }

# rows, taps and endcaps
# Row pieces in the channels are narrower than a tap interval and are dropped,
# which leaves the channels to the wiring.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2 -row_min_width 14

write_db $::env(TOP_OUT)/2_1_floorplan.odb
write_def $::env(TOP_OUT)/2_1_floorplan.def
