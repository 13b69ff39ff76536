source [file join [file dirname [info script]] .. flow common netlist.tcl]

read_db $::env(TILE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

# settings
set settings {}
set file [open $::env(TILE_SETTINGS_FILE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(\S.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {FLOORPLAN_UTILIZATION FLOORPLAN_GROWTH MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    fail "$::env(TILE_SETTINGS_FILE) does not set $name"
    dict set settings $name 0
  }
}

# utilization of cells and taps over the core: the floorplan is sized so that the
# synthesized cells fill target / (1 + growth) of it, and growth must not pass the target
set target [expr {100.0 * [dict get $settings FLOORPLAN_UTILIZATION]}]
set growth [dict get $settings FLOORPLAN_GROWTH]
set low [expr {$target / (1.0 + $growth) - 2.0}]
set high [expr {$target + 3.0}]
if {abs($target - 58.0) > 0.01} {
  fail [format "utilization target in the settings is %.1f%%, the specification's is 58%%" $target]
}
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    fail "macro [$inst getName] in a tile that has none, with no halo planned"
    continue
  }
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  # centres, because a globally placed cell may still overhang the core edge
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$inst isPlaced] && ($x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax])} {
    fail "[$inst getName] lies outside the core, in the die margin kept for pins and the top's grid"
  }
}
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %.1f to %.1f%%" $utilization $low $high]
} else {
  pass [format "utilization %.1f%% within %.1f to %.1f%%, no macro, every cell inside the core" $utilization $low $high]
}

# pins: north edge, M5
set die [$block getDieArea]
set pin_layer M5
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_layer || [$box yMax] != [$die yMax]} {
        incr misplaced
        if {$misplaced <= 5} {
          fail "pin [$bterm getName] on [[$box getTechLayer] getName] at y [expr {double([$box yMax]) / $dbu}], not on $pin_layer at the north edge"
        }
      }
    }
  }
}
if {!$misplaced} {
  pass "[llength [$block getBTerms]] pins, every signal pin on $pin_layer at the north edge"
}

# routing layers
set top_layer [dict get $settings MAX_ROUTING_LAYER]
if {$top_layer ne $pin_layer} {
  fail "MAX_ROUTING_LAYER is $top_layer, the tile routes up to $pin_layer"
}
# wires and vias above the pin layer, read from the database written as DEF
set limit [[$tech findLayer $pin_layer] getRoutingLevel]
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
    lappend high_layers [$layer getName]
  }
}
set def_file [file join [pwd] build check_floorplan_[pid].def]
file mkdir [file dirname $def_file]
write_def $def_file
set above 0
set in_nets 0
set file [open $def_file]
while {[gets $file line] >= 0} {
  if {[regexp {^(SPECIAL)?NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END (SPECIAL)?NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach word [regexp -all -inline {\S+} $line] {
      if {$word in $high_layers || [regexp {^V[6-9]|^M[6-9]} $word]} {
        incr above
        break
      }
    }
  }
}
close $file
file delete $def_file
if {$above} {
  fail "$above net segments above $pin_layer"
} else {
  pass "no wire above $pin_layer"
}

# clock gate and its test enable
set gates [clock_gates $block]
if {![llength $gates]} {
  fail "no clock gate"
}
foreach gate $gates {
  set source [port_behind_buffers [[$gate findITerm SE] getNet]]
  if {$source ne "scan_en"} {
    fail "clock gate [$gate getName] takes SE from '$source', not scan_en"
  } else {
    pass "clock gate [$gate getName] ([[$gate getMaster] getName]) with SE on scan_en"
  }
}

# scan flops
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend flops $inst
  } elseif {[string match DFF* $name]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops not swapped to scan flops, e.g. [lindex $plain 0]"
} else {
  pass "[llength $flops] scan flops, none left unswapped"
}

# chain: from scan_in, each net leads through buffers to exactly one SI or to scan_out
proc chain_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    }
  }
  return $found
}

set net [[$block findBTerm scan_in] getNet]
set length 0
set seen [dict create]
set chain_end ""
while {$net ne "NULL"} {
  set loads [chain_loads $net]
  if {[llength $loads] != 1} {
    set chain_end "a net with [llength $loads] scan loads after $length flops"
    break
  }
  lassign [lindex $loads 0] kind object
  if {$kind eq "port"} {
    set chain_end $object
    break
  }
  if {[dict exists $seen [$object getName]]} {
    set chain_end "a loop at [$object getName]"
    break
  }
  dict set seen [$object getName] 1
  incr length
  set net [[$object findITerm QN] getNet]
}
if {$chain_end ne "scan_out" || $length != [llength $flops]} {
  fail "chain from scan_in passes $length of [llength $flops] scan flops and ends at $chain_end"
} else {
  pass "one chain scan_in -> $length flops -> scan_out"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failure(s) on [file tail $::env(TILE_DB)] with $::env(TILE_SETTINGS_FILE)"
  exit 1
}
puts "check_floorplan: passed on [file tail $::env(TILE_DB)] with $::env(TILE_SETTINGS_FILE)"
