read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  puts "FAIL top_grid: $message"
  incr ::failures
}

# bump centres, as scripts/top_power_sources.tcl places them
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set die [$block getDieArea]
set width [expr {[$die dx] / $microns}]
set height [expr {[$die dy] / $microns}]
set columns [expr {int(floor(($width - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($height - $pad) / $pitch)) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]

# every pad over two M9 straps of its net
foreach net_name {VDD VSS} parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2 / $microns}] \
        [expr {[$box yMin] / $microns}] [expr {[$box yMax] / $microns}]]
    }
  }
  set bumps 0
  set short {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {($column + $row) % 2 != $parity} continue
      incr bumps
      set bx [expr {$x0 + $column * $pitch}]
      set by [expr {$y0 + $row * $pitch}]
      set under 0
      foreach strap $straps {
        lassign $strap x y_low y_high
        if {abs($x - $bx) <= $pad / 2 && $by > $y_low && $by < $y_high} {
          incr under
        }
      }
      if {$under < 2} {
        lappend short [format "(%.3f, %.3f) over %d" $bx $by $under]
      }
    }
  }
  if {[llength $short]} {
    fail "$net_name: [llength $short] of $bumps pads over fewer than two of its M9 straps, first at [lindex $short 0]"
  } else {
    puts "top_grid: $net_name: each of $bumps pads over two or more of its [llength $straps] M9 straps"
  }
}

# M6 landings of the stacks, across the layer
set m6 [$tech findLayer M6]
set landings {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M6"} continue
        if {[$m6 getDirection] eq "HORIZONTAL"} {
          set across [expr {[$shape yMax] - [$shape yMin]}]
        } else {
          set across [expr {[$shape xMax] - [$shape xMin]}]
        }
        dict incr landings [format %.3f [expr {$across / $microns}]]
      }
    }
  }
}
puts "top_grid: M6 landings across the layer, um and count: [lsort -real -stride 2 $landings]"

# drop with the tiles' current alone
# The top's own cells are not placed yet, so every instance but the tiles is
# removed and each tile draws the given power at its supply pins.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
set tile_watts [expr {$::env(GRID_TILE_POWER) / 1000.0}]
set tiles 0
foreach inst [$block getInsts] {
  set_pdnsim_inst_power -inst [$inst getName] -power $tile_watts
  incr tiles
}

# The kit gives no sheet resistance, so each metal takes the platform's
# resistance per um at its minimum width, M8 and M9 that of M7, and each cut
# the platform's via resistance.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

set supply $::env(GRID_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set sources_file [open $::env(GRID_SOURCES)]
set sources_text [read $sources_file]
close $sources_file

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {![regexp -line "^sources\\.$net_name = (.*)\$" $sources_text -> points]} {
    fail "$net_name: no feed points in $::env(GRID_SOURCES)"
    continue
  }
  set points [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points]

  # the block's pins become a 0.4 um square at each feed point
  set bterms [$net getBTerms]
  if {![llength $bterms]} {
    fail "$net_name: no block pin"
    continue
  }
  foreach bterm $bterms {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex $bterms 0]]
  foreach {match layer x y} $points {
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {int(($x - 0.2) * $microns)}] [expr {int(($y - 0.2) * $microns)}] \
      [expr {int(($x + 0.2) * $microns)}] [expr {int(($y + 0.2) * $microns)}]
  }
  $pin setPlacementStatus FIRM

  set voltages [file join $::env(GRID_OUT) $net_name.voltage.csv]
  analyze_power_grid -net $net_name -voltage_file $voltages

  set file [open $voltages]
  gets $file
  set worst -1.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s (%s, %s)" [string map {\\ {}} $instance] $x $y]
    }
  }
  close $file
  if {$worst < 0} {
    fail "$net_name: no node in $voltages"
    continue
  }
  set percent [expr {100.0 * $worst / $supply}]
  set message [format "%s: %d tiles at %s mW, %d feed points, worst drop %.2f mV (%.2f%%) at %s" \
    $net_name $tiles $::env(GRID_TILE_POWER) [expr {[llength $points] / 4}] [expr {1000 * $worst}] $percent $where]
  if {$percent > $::env(GRID_LIMIT)} {
    fail "$message, over $::env(GRID_LIMIT)%"
  } else {
    puts "top_grid: $message"
  }
}

if {$failures} {
  puts "top_grid: $failures failure(s)"
  exit 1
}
puts "top_grid: PASS"
