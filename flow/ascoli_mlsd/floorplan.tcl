# outline from the tile
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set tile_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $tile_masters} {
        lappend tile_masters [$master getName]
    }
}
if {[llength $tile_masters] != 1} {
    utl::error FLW 900 "expected one hardened tile master, found: $tile_masters"
}
set master [[ord::get_db] findMaster [lindex $tile_masters 0]]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}

set ::floorplan(tile_master) [$master getName]
set ::floorplan(tile_width) [expr {[$master getWidth] / double($microns)}]
set ::floorplan(tile_height) [expr {[$master getHeight] / double($microns)}]
set ::floorplan(columns) 8
set row_height [expr {[$site getHeight] / double($microns)}]
set track_pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / double($microns)}]
set margin $::env(FLOORPLAN_MARGIN)

# Columns step by whole M5 tracks, so that every tile's pins land on the top's
# tracks, and the channel between them stays within its limit.
set column_pitch [expr {floor(($::floorplan(tile_width) + $::env(FLOORPLAN_CHANNEL)) / $track_pitch) * $track_pitch}]
set ::floorplan(channel) [expr {$column_pitch - $::floorplan(tile_width)}]
set tile_x [expr {ceil($margin / $track_pitch) * $track_pitch}]
set ::floorplan(south_y) [expr {ceil($margin / $row_height) * $row_height}]
for {set column 0} {$column < $::floorplan(columns)} {incr column} {
    set ::floorplan(column_x,$column) [expr {$tile_x + $column * $column_pitch}]
}

# eight columns between two edge margins, twice as wide as tall
set die_width [expr {2 * $tile_x + ($::floorplan(columns) - 1) * $column_pitch + $::floorplan(tile_width)}]
set ::floorplan(die_width) [expr {round($die_width * $microns) / double($microns)}]
set ::floorplan(die_height) [expr {round($die_width / 2 * $microns) / double($microns)}]
set ::floorplan(north_y) [expr {$::floorplan(die_height) - $::floorplan(south_y) - $::floorplan(tile_height)}]
set spine [expr {$::floorplan(north_y) - $::floorplan(south_y) - $::floorplan(tile_height)}]
if {$spine < 20} {
    utl::error FLW 901 "a spine of [format %.1f $spine] um leaves no room for the top's logic"
}

# The core reaches into the edge margin by the row halo, so that grid snapping
# keeps the tiles inside it while every row outside the spine is still cut.
set inset [expr {$margin - $::env(MACRO_ROWS_HALO_Y)}]
set ::env(DIE_AREA) "0 0 $::floorplan(die_width) $::floorplan(die_height)"
set ::env(CORE_AREA) "$inset $inset [expr {$::floorplan(die_width) - $inset}] [expr {$::floorplan(die_height) - $inset}]"
utl::info FLW 902 "tile $::floorplan(tile_width) x $::floorplan(tile_height) um, channel [format %.3f $::floorplan(channel)] um,\
    die $::floorplan(die_width) x $::floorplan(die_height) um, spine [format %.3f $spine] um high"
