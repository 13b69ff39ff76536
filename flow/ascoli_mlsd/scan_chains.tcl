# The top's 17 scan chains, stitched by location after global placement
# (specification, table "Scan chains"):
#   chain k = 0 to 15: scan_in[k] -> tile k's own chain -> the top's core-domain
#     flops in tile k's column and row half -> scan_out[k]
#   chain 16: scan_in[16] -> every AXI-domain flop -> scan_out[16]
# scan_in[k] already reaches tile k's scan_in pin in the RTL; the tile's scan_out
# is left open there and scan_out is tied low until this stitch.
source [file join $::env(PROJECT_DIR) flow common netlist.tcl]

# the clock port behind a flop's clock pin
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [port_behind_buffers $net]
}

# serpentine order: bands of whole rows from north to south, alternating in x,
# so that a chain ends at its north-edge pin
proc serpentine {flops band} {
  set entries {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set level [expr {-([$box yMin] / $band)}]
    set key [expr {$level % 2 ? $x : -$x}]
    lappend entries [list $level $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {lindex $entry 2}]
}

# the chain's flops from start_net on; the last QN then drives out_port in place of its tie
proc link_chain {block start_net chain out_port buffer_cell location} {
  set net $start_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $qn connect $net
    }
  }

  set port [$block findBTerm $out_port]
  set sink ""
  set tied [$port getNet]
  while {1} {
    set driver [net_driver $tied]
    if {$driver eq "NULL"} {
      utl::error FLW 941 "$out_port has no driver to replace"
    }
    if {![is_buffer [$driver getInst]]} break
    set sink [[$driver getInst] findITerm A]
    set tied [$sink getNet]
  }
  set tie [$driver getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} {
    utl::error FLW 942 "$out_port is driven by [$tie getName], not a tie cell"
  }
  if {$sink eq ""} {
    # the port gets a buffer of its own, since the last QN also feeds logic
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "[string map {[ _ ] _} $out_port]buffer"]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "[string map {[ _ ] _} $out_port]buffered"]
    [$buffer findITerm Y] connect $net
    $port disconnect
    $port connect $net
  } else {
    $sink disconnect
    $sink connect $net
  }
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
}

proc stitch_top_chains {buffer_cell} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr {8 * $row_height}]

  # tiles by index, and each column's x range out to the middle of its channels
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }
  if {[dict size $tiles] != 16} {
    utl::error FLW 943 "found [dict size $tiles] tiles, expected 16"
  }
  set edges {}
  for {set column 0} {$column < 8} {incr column} {
    set box [[dict get $tiles [expr {2 * $column}]] getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
  }
  set bounds {}
  for {set column 1} {$column < 8} {incr column} {
    lappend bounds [expr {([lindex $edges [expr {$column - 1}] 1] + [lindex $edges $column 0]) / 2}]
  }

  # scan flops by chain
  set members [dict create]
  for {set chain 0} {$chain <= 16} {incr chain} {
    dict set members $chain {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [flop_clock $inst]
    if {$clock eq "s_axil_aclk"} {
      dict lappend members 16 $inst
    } elseif {$clock eq "clk"} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set column 0
      foreach bound $bounds {
        if {$x >= $bound} {incr column}
      }
      dict lappend members [expr {2 * $column + ($y >= $middle_y ? 1 : 0)}] $inst
    } else {
      utl::error FLW 944 "scan flop [$inst getName] is clocked from '$clock', neither clk nor s_axil_aclk"
    }
  }

  set total 0
  for {set chain 0} {$chain <= 16} {incr chain} {
    set flops [dict get $members $chain]
    if {$chain < 16} {
      set tile [dict get $tiles $chain]
      set tile_out [$tile findITerm scan_out]
      if {[$tile_out getNet] ne "NULL"} {
        utl::error FLW 945 "tile $chain's scan_out is already connected"
      }
      set start [odb::dbNet_create $block "scan_tile_out_$chain"]
      $tile_out connect $start
      set head "tile $chain ->"
    } else {
      if {![llength $flops]} {
        utl::error FLW 946 "no AXI-domain scan flop for chain 16"
      }
      set start [net_after_buffers [[$block findBTerm "scan_in\[16\]"] getNet]]
      set head "scan_in\[16\] ->"
    }
    set chain_flops [serpentine $flops $band]
    if {[llength $chain_flops]} {
      set box [[lindex $chain_flops end] getBBox]
      set location [list [$box xMin] [$box yMin]]
    } else {
      # a column half without top flops: the tile's chain goes straight to its port
      set box [$tile getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2}] $middle_y]
    }
    link_chain $block $start $chain_flops "scan_out\[$chain\]" $buffer_cell $location
    utl::info FLW 948 "scan chain $chain: $head [llength $chain_flops] top flops -> scan_out\[$chain\]"
    incr total [llength $chain_flops]
  }
  utl::info FLW 949 "$total top scan flops in 17 chains"
}
