# horizontal routing across vertical cuts of the spine, against its tracks (design review R11)
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# the spine lies between the two rows of tiles
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
if {$north_bottom <= $south_top} {
  puts "FAIL spine_tracks: no spine between the tile rows"
  exit 1
}
set spine [expr {($north_bottom - $south_top) / double($microns)}]

# horizontal wire segments on each layer that cross each cut
set die_width [[$block getDieArea] xMax]
set cuts {}
foreach fraction {0.125 0.25 0.375 0.5 0.625 0.75 0.875} {
  lappend cuts [expr {round($fraction * $die_width)}]
}
set layers {M2 M4 M6}
set counts {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $layers} continue
    if {[$shape yMin] < $south_top || [$shape yMax] > $north_bottom} continue
    foreach cut $cuts {
      if {[$shape xMin] < $cut && [$shape xMax] > $cut} {
        dict incr counts "$layer,$cut"
      }
    }
  }
}

puts [format "spine_tracks: spine %.3f um high between the tile rows" $spine]
foreach layer $layers {
  set tracks [expr {int($spine * $microns / [[[ord::get_db_tech] findLayer $layer] getPitch])}]
  set line [format "spine_tracks: %s, %d tracks:" $layer $tracks]
  foreach cut $cuts {
    set used [expr {[dict exists $counts "$layer,$cut"] ? [dict get $counts "$layer,$cut"] : 0}]
    append line [format " x=%.0f %d (%.0f%%)" [expr {$cut / double($microns)}] $used [expr {100.0 * $used / $tracks}]]
  }
  puts $line
}
