set channel_limit 10.0
set aspect_target 2.0
set aspect_tolerance 0.05
set utilization_target 58.0
set utilization_tolerance 3.0
set columns 8
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

read_db $::env(TOP_DB)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [expr {$value / $::microns}]
}

proc label {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# outline
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set message [format "outline %.3f x %.3f um, width %.3f times the height" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect - $aspect_target) > $aspect_target * $aspect_tolerance} {
  fail "$message, not within [expr {round(100 * $aspect_tolerance)}]% of $aspect_target"
} else {
  pass "$message (target $aspect_target, within [expr {round(100 * $aspect_tolerance)}]%)"
}

# tiles by index
set tiles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    fail "hardened block [label $inst] is no tile instance"
    continue
  }
  dict set tiles $index $inst
}
set expected {}
for {set index 0} {$index < 2 * $columns} {incr index} {
  lappend expected $index
}
if {[lsort -integer [dict keys $tiles]] ne $expected} {
  fail "tiles [lsort -integer [dict keys $tiles]] placed, not 0 to [expr {2 * $columns - 1}]"
  puts "check_top_floorplan: [llength $failures] failure(s)"
  exit 1
}

# column c holds tile 2c in the south row (R0) and tile 2c+1 in the north row (MX)
set south_y [[[dict get $tiles 0] getBBox] yMin]
set north_y [[[dict get $tiles 1] getBBox] yMin]
set placement_errors 0
for {set column 0} {$column < $columns} {incr column} {
  set south [dict get $tiles [expr {2 * $column}]]
  set north [dict get $tiles [expr {2 * $column + 1}]]
  foreach {inst row y orient} [list $south south $south_y R0 $north north $north_y MX] {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient || [$box yMin] != $y || ![$inst isFixed]} {
      fail [format "%s at (%.3f, %.3f) %s %s, expected fixed in the %s row in %s" [label $inst] [um [$box xMin]] \
        [um [$box yMin]] [$inst getOrient] [string tolower [$inst getPlacementStatus]] $row $orient]
      incr placement_errors
    }
  }
  if {[[$south getBBox] xMin] != [[$north getBBox] xMin]} {
    fail [format "column %d: %s and %s start at x %.3f and %.3f um" $column [label $south] [label $north] \
      [um [[$south getBBox] xMin]] [um [[$north getBBox] xMin]]]
    incr placement_errors
  }
}
if {$north_y <= $south_y + [[[dict get $tiles 0] getBBox] getDY]} {
  fail "the north row at y [um $north_y] um does not clear the south row"
  incr placement_errors
}
if {!$placement_errors} {
  pass [format "16 tiles fixed in 8 columns, south row R0 at y %.3f um, north row MX at y %.3f um" [um $south_y] [um $north_y]]
}

# channels between neighbours in each row, west to east
foreach {row first} {south 0 north 1} {
  set widest -1e9
  set narrowest 1e9
  for {set column 0} {$column < $columns - 1} {incr column} {
    set west [[dict get $tiles [expr {2 * $column + $first}]] getBBox]
    set east [[dict get $tiles [expr {2 * $column + 2 + $first}]] getBBox]
    set channel [um [expr {[$east xMin] - [$west xMax]}]]
    set widest [expr {max($widest, $channel)}]
    set narrowest [expr {min($narrowest, $channel)}]
  }
  if {$widest > $channel_limit || $narrowest < 0} {
    fail [format "%s row channels %.3f to %.3f um, not within 0 to %.0f um" $row $narrowest $widest $channel_limit]
  } else {
    pass [format "%s row channels %.3f to %.3f um, at most %.0f um" $row $narrowest $widest $channel_limit]
  }
}

# Tile utilization from the tile's own database: standard cells over the core,
# fill and decap (both placed by the fill step) left out, taps counted.
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $::env(TILE_DB)
set tile_block [[$tile_db getChip] getBlock]
set core [$tile_block getCoreArea]
set cell_area 0.0
foreach inst [$tile_block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set tile_microns [expr {double([$tile_block getDbUnitsPerMicron])}]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set message [format "tile utilization %.1f%% in %s (%.1f of %.1f um2)" $utilization [file tail $::env(TILE_DB)] \
  [expr {$cell_area / $tile_microns ** 2}] [expr {$core_area / $tile_microns ** 2}]]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail "$message, not within $utilization_tolerance points of $utilization_target%"
} else {
  pass "$message, within $utilization_tolerance points of $utilization_target%"
}

if {[llength $failures]} {
  puts "check_top_floorplan: [llength $failures] failure(s) on [file tail $::env(TOP_DB)]"
  exit 1
}
puts "check_top_floorplan: passed on [file tail $::env(TOP_DB)]"
