# pins on M7 tracks, at the south and north edges
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set pin_layer [[ord::get_db_tech] findLayer M7]
set ::pin_tracks [lsort -integer -unique [[$block findTrackGrid $pin_layer] getGridX]]
set ::pin_size [list [expr {[$pin_layer getWidth] / double($microns)}] 0.512]
set die_width $::floorplan(die_width)

# the location is the pin's centre, half its length inside the edge
proc place_edge_pin {name x edge} {
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    set half [expr {[lindex $::pin_size 1] / 2}]
    set y [expr {$edge eq "south" ? $half : $::floorplan(die_height) - $half}]
    set index [lsearch -sorted -integer -bisect $::pin_tracks [expr {round($x * $microns)}]]
    set track [lindex $::pin_tracks [expr {max($index, 0)}]]
    place_pin -pin_name $name -layer M7 -location [list [expr {$track / double($microns)}] $y] -pin_size $::pin_size
}

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# samples in lane order, each column over its own twelve lanes
set lane_bits 84
for {set column 0} {$column < $::floorplan(columns)} {incr column} {
    set pitch [expr {$::floorplan(tile_width) / $lane_bits}]
    for {set bit 0} {$bit < $lane_bits} {incr bit} {
        set x [expr {$::floorplan(column_x,$column) + ($bit + 0.5) * $pitch}]
        place_edge_pin "s_axis_tdata\[[expr {$column * $lane_bits + $bit}]\]" $x south
    }
}

# clock and beat valid in the middle channel of the south edge
place_edge_pin clk [expr {$die_width / 2}] south
place_edge_pin s_axis_tvalid [expr {$die_width / 2 - 2}] south

# control group at the middle of the north edge
set control [concat trig_flag [bus_bits trig_index 7] rst_n s_axil_aresetn s_axil_aclk scan_en \
    {scan_in[16]} {scan_out[16]} \
    [bus_bits s_axil_awaddr 8] s_axil_awvalid s_axil_awready \
    [bus_bits s_axil_wdata 32] [bus_bits s_axil_wstrb 4] s_axil_wvalid s_axil_wready \
    [bus_bits s_axil_bresp 2] s_axil_bvalid s_axil_bready \
    [bus_bits s_axil_araddr 8] s_axil_arvalid s_axil_arready \
    [bus_bits s_axil_rdata 32] [bus_bits s_axil_rresp 2] s_axil_rvalid s_axil_rready]
set control_pitch 0.384
set x [expr {($die_width - ([llength $control] - 1) * $control_pitch) / 2}]
foreach name $control {
    place_edge_pin $name $x north
    set x [expr {$x + $control_pitch}]
}

# scan chains over their columns, at the column end away from the control group
for {set column 0} {$column < $::floorplan(columns)} {incr column} {
    set names {}
    foreach chain [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    if {$column < $::floorplan(columns) / 2} {
        set x [expr {$::floorplan(column_x,$column) + 1}]
    } else {
        set x [expr {$::floorplan(column_x,$column) + $::floorplan(tile_width) - 1 - 3 * $control_pitch}]
    }
    foreach name $names {
        place_edge_pin $name $x north
        set x [expr {$x + $control_pitch}]
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 903 "pin [$bterm getName] has no place"
    }
}
