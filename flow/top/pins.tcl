set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {value} { expr {double($value) / $::dbu} }

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend slices $inst }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

# host pins on the west edge at the spine, which lies between the two rows
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst $slices {
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
}
set host_margin 3
set west_pins [get_ports {host_* core_clk core_rst_n scan_en test_mode scan_in[16] scan_out[16]}]
set_io_pin_constraint -pin_names $west_pins \
    -region left:[expr {[microns $spine_bottom] + $host_margin}]-[expr {[microns $spine_top] - $host_margin}]

# media pins and scan chains in front of their slices
# Each slice's two scan chains leave by its own media edge, since a chain from
# the east end would otherwise cross the die within the core period.
foreach inst $slices {
    regexp {media(\d+)_clk} [[[$inst findITerm media_clk] getNet] getName] -> n
    set chains [list [expr {2 * $n}] [expr {2 * $n + 1}]]
    set slice_pins [get_ports [list media${n}_* scan_in\[[lindex $chains 0]\] scan_in\[[lindex $chains 1]\] scan_out\[[lindex $chains 0]\] scan_out\[[lindex $chains 1]\]]]
    set box [$inst getBBox]
    set edge [expr {[$box yMin] > $middle ? "top" : "bottom"}]
    set_io_pin_constraint -pin_names $slice_pins -region $edge:[microns [$box xMin]]-[microns [$box xMax]]
}

# No pin stands where a supply strap on a pin layer reaches the die edge,
# because the strap's end leaves no room to reach the pin.
set pin_layers {left {M4 M6} top {M5 M7} bottom {M5 M7}}
set strap_clearance 0.3
set exclusions {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set edges {}
            if {[$box xMin] <= [$die xMin]} { lappend edges left [$box yMin] [$box yMax] [$die yMax] }
            if {[$box yMax] >= [$die yMax]} { lappend edges top [$box xMin] [$box xMax] [$die xMax] }
            if {[$box yMin] <= [$die yMin]} { lappend edges bottom [$box xMin] [$box xMax] [$die xMax] }
            foreach {edge low high limit} $edges {
                if {$layer ni [dict get $pin_layers $edge]} continue
                set low [expr {max(0.0, [microns $low] - $strap_clearance)}]
                set high [expr {min([microns $limit], [microns $high] + $strap_clearance)}]
                lappend exclusions $edge:[format %.3f $low]-[format %.3f $high]
            }
        }
    }
}
set options {}
foreach range [lsort -unique $exclusions] { lappend options -exclude $range }
puts "pins: [llength [lsort -unique $exclusions]] strap ends kept clear"
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks {*}$options
