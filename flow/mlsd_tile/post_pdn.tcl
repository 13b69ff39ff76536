# The tile's supply pins: a pad on its M5 strap at each point where the top's
# via stacks land, not the whole straps.
# The points are the tile's feed points for its own drop analysis
# (signoff/mlsd_tile.power.toml, written by scripts/tile_power_sources.tcl from
# the top's grid and checked against it by make check-tile-power-sources).
# So the tile's own run counts the drop from these pads to its cells, and the
# top's run the drop from the bumps to the same pads, where the top's analysis
# draws the tile's current (design review R10). With the whole straps as pins,
# the top's analysis drew each tile's current at the middle of every strap,
# between two stacks, and counted the strap's drop from the stacks to that
# middle, which is the tile's part.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]
set sources_file $::env(TILE_POWER_SOURCES)
set pad_layer [$tech findLayer M5]
# along the strap: room for the top's stack of three rows of cuts, and an M6
# landing of at most 0.64 um across (M6.W.2)
set pad_length 0.4

set file [open $sources_file]
set text [read $file]
close $file

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 940 "no net $net_name"
  }
  if {![regexp -line "^sources\\.$net_name = (.*)\$" $text -> list]} {
    utl::error FLW 941 "$sources_file gives no sources.$net_name"
  }
  set points [regexp -all -inline {\["M5", ([0-9.]+), ([0-9.]+)\]} $list]
  if {![llength $points]} {
    utl::error FLW 942 "$sources_file: sources.$net_name has no M5 point"
  }

  # the net's M5 straps
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $pad_layer} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    utl::error FLW 943 "net $net_name has no block pin"
  }
  foreach old [$net getBTerms] {
    foreach pin [$old getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create $bterm]
  set pads 0
  foreach {-> x y} $points {
    set px [expr {round($x * $microns)}]
    set py [expr {round($y * $microns)}]
    set found ""
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
        set found $strap
        break
      }
    }
    if {$found eq ""} {
      utl::error FLW 944 "$net_name feed point ($x, $y) lies on none of its M5 straps"
    }
    lassign $found x0 y0 x1 y1
    set half [expr {round($pad_length * $microns / 2)}]
    if {$py - $half < $y0 || $py + $half > $y1} {
      utl::error FLW 945 "$net_name feed point ($x, $y) is within [expr {$pad_length / 2}] um of its strap's end"
    }
    odb::dbBox_create $pin $pad_layer $x0 [expr {$py - $half}] $x1 [expr {$py + $half}]
    incr pads
  }
  $pin setPlacementStatus FIRM
  utl::info FLW 946 "$net_name: $pads supply pin pads on M5 from $sources_file"
}
