# tile 2c in the south row and tile 2c+1 mirrored in the north row of column c, pins toward the spine
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]
set south_y $::floorplan(south_y)
set north_y $::floorplan(north_y)
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::floorplan(tile_master)} continue
    if {![regexp {tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        utl::error FLW 904 "no tile index in [$inst getName]"
    }
    set column [expr {$index / 2}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $::floorplan(column_x,$column) $south_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $::floorplan(column_x,$column) $north_y] -orientation MX
    }
    lappend tiles $inst
}
if {[llength $tiles] != 16} {
    utl::error FLW 905 "placed [llength $tiles] tiles, expected 16"
}

# top nets cross the tiles on M6 and M7 only
# The band along the spine edge stays open so that the tile pins on M5 can be reached.
set pin_band [expr {round(1.0 * $microns)}]
foreach inst $tiles {
    set box [$inst getBBox]
    set y_low [$box yMin]
    set y_high [$box yMax]
    if {[$inst getOrient] eq "R0"} {
        set y_high [expr {$y_high - $pin_band}]
    } else {
        set y_low [expr {$y_low + $pin_band}]
    }
    foreach name {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $name] [$box xMin] $y_low [$box xMax] $y_high
    }
}

# and neither along the channels between the tiles nor along the die's edges
# The first routed top took the sample inputs down from their M7 pins to M4
# along the south edge and up a channel on M3, 4.5 kohm and 27 fF of coupling
# to the next bit over 140 um, which broke the slew limit at the input buffers
# (runs: "Top second pass"). Over the tiles on M7 the same nets have about a
# third of the resistance and bits 0.9 um apart. The band of each tile row,
# from the die's edge to the pin band at the spine, is closed below M6 over
# the whole die's width; it holds no rows.
set die [$block getDieArea]
foreach row {south north} {
    set edge_y ""
    foreach inst $tiles {
        set box [$inst getBBox]
        if {$row eq "south" && [$inst getOrient] eq "R0"} {
            set inner [expr {[$box yMax] - $pin_band}]
            set edge_y [expr {$edge_y eq "" ? $inner : min($edge_y, $inner)}]
        } elseif {$row eq "north" && [$inst getOrient] eq "MX"} {
            set inner [expr {[$box yMin] + $pin_band}]
            set edge_y [expr {$edge_y eq "" ? $inner : max($edge_y, $inner)}]
        }
    }
    if {$row eq "south"} {
        set y_low [$die yMin]
        set y_high $edge_y
    } else {
        set y_low $edge_y
        set y_high [$die yMax]
    }
    foreach name {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] $y_low [$die xMax] $y_high
    }
}

# scan flops, chains stitched later
source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl
swap_scan_flops scan_en
