source [file join [file dirname [info script]] netlist.tcl]

# One chain in a U: down the west half in serpentine bands, then up the east half,
# so that it starts and ends near the scan pins on the north edge.
proc stitch_scan_chain {in_port out_port buffer_cell} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]

  set flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  if {![llength $flops]} {
    utl::error FLW 920 "no scan flops to stitch"
  }

  # bands of about the square root of the count per half, in whole rows
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band_count [expr {max(1, int(sqrt([llength $flops] / 2.0)))}]
  set band [expr {max(1, ([$core dy] / $band_count) / $row_height) * $row_height}]

  set west {}
  set east {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set level [expr {($y - [$core yMin]) / $band}]
    if {$x < $middle} {
      set key [expr {$level % 2 ? $x : -$x}]
      lappend west [list [expr {-$level}] $key $inst]
    } else {
      set key [expr {$level % 2 ? -$x : $x}]
      lappend east [list $level $key $inst]
    }
  }
  set chain {}
  foreach half [list $west $east] {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
      lappend chain [lindex $entry 2]
    }
  }

  # scan_in to the first SI, each QN to the next SI
  set net [net_after_buffers [[$block findBTerm $in_port] getNet]]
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

  # the last QN replaces the tie that held scan_out low in the RTL
  set sink [$block findBTerm $out_port]
  set sink_is_port 1
  set tied [$sink getNet]
  while {1} {
    set driver [net_driver $tied]
    if {$driver eq "NULL"} {
      utl::error FLW 921 "$out_port has no driver to replace"
    }
    if {![is_buffer [$driver getInst]]} break
    set sink [[$driver getInst] findITerm A]
    set sink_is_port 0
    set tied [$sink getNet]
  }
  set tie [$driver getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} {
    utl::error FLW 922 "$out_port is driven by [$tie getName], not a tie cell"
  }
  $sink disconnect
  if {$sink_is_port} {
    # the last QN also feeds logic, so the port gets a buffer of its own
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "${out_port}_buffer"]
    set box [[lindex $chain end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${out_port}_buffered"]
    [$buffer findITerm Y] connect $net
  }
  $sink connect $net
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }

  utl::info FLW 923 "scan chain $in_port -> [llength $chain] flops -> $out_port"
  return [llength $chain]
}
