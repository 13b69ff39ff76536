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
# horizontal segments are runs between successive points of one path on one layer
proc count_segment {layer x0 y0 x1 y1} {
  upvar counts counts cuts cuts layers layers south_top south_top north_bottom north_bottom
  if {$layer ni $layers || $y0 != $y1 || $y0 < $south_top || $y0 > $north_bottom} return
  set low [expr {min($x0, $x1)}]
  set high [expr {max($x0, $x1)}]
  foreach cut $cuts {
    if {$low < $cut && $high > $cut} {
      dict incr counts "$layer,$cut"
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        count_segment $layer {*}$last {*}$point
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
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
