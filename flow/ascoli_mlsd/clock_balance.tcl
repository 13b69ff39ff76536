# The AXI tree gets a matching delay at its root (specification, "Clock trees").
# The tree builder balances each clock alone, so the AXI domain's few hundred
# flops come out far earlier than the core tree, which reaches across the die
# and into the tiles. A chain of buffers between the s_axil_aclk pin and the
# root of its tree brings the mean arrival of the AXI flops to that of the
# top's core flops, at the slow corner, before timing repair.
# The chain is of the core tree's flavour (SLVT, the flavour of CTS_BUF_LIST),
# so that its delay scales across corners as the tree's buffers do. Release
# 1.0 built it of LVT buffers and trimmed it by flavour at SS alone, and its
# AXI flops came out 2.8 ps from the core flops at SS and 40.2 ps ahead at FF.
# An SLVT chain has no faster flavour to trim with, and a slower one would mix
# flavours again, so the chain is aimed here, by count and then by the size
# of its buffers, and the ECO only measures it (axi_offset.tcl).

# mean arrival of each clock's top flops at a corner, in ps
proc clock_means {{corner slow}} {
  estimate_parasitics -placement
  return [list [mean_clock_arrival clk $corner] [mean_clock_arrival s_axil_aclk $corner]]
}

# AXI flops' mean arrival less the aim, at the slow corner
proc axi_aim_gap {offset_ps} {
  lassign [clock_means] core axi
  return [expr {$axi - ($core - $offset_ps)}]
}

proc report_axi_root {id what offset_ps} {
  lassign [clock_means slow] core axi
  lassign [clock_means fast] fast_core fast_axi
  utl::info FLW $id [format "%s: core flops %.1f ps, AXI flops %.1f ps (slow mean, %+.1f ps from the aim %.1f ps below the core); at fast %.1f and %.1f ps (%+.1f ps)" \
    $what $core $axi [expr {$axi - ($core - $offset_ps)}] $offset_ps $fast_core $fast_axi [expr {$fast_axi - $fast_core}]]
}

# The chain aims offset_ps below the core tree's placement estimate: the
# routed shift that the fifth pass measured with an SLVT chain of the same
# buffer, balanced to 1.2 ps on estimates (AXI 475.5 against core 474.3 ps)
# and 29.3 ps late on its routed tree (455.9 against 426.6 ps), a shift of
# 28.1 ps, since the core tree's long wires come out faster once routed and
# the chain's cells don't. Buffers are added while the AXI flops are earlier
# than the aim, and the last one stays only if it brings them nearer. Then
# each buffer from the tail up takes the size of trim_cells that brings the
# AXI flops nearest the aim, a few ps a step.
proc balance_axi_root {buffer_cell trim_cells offset_ps {limit 40}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $buffer_cell]
  set port [$block findBTerm s_axil_aclk]
  set root [$port getNet]

  # the chain stands in the spine's top row, below the pin
  set box [$port getBBox]
  set top_row 0
  foreach row [$block getRows] {
    set top_row [expr {max($top_row, [[$row getBBox] yMin])}]
  }
  set location [list [expr {([$box xMin] + [$box xMax]) / 2}] $top_row]

  report_axi_root 950 "before the AXI root chain" $offset_ps
  set gap [axi_aim_gap $offset_ps]
  if {$gap >= 0} {
    utl::error FLW 962 [format "the AXI flops are %.1f ps later than the aim without a chain" $gap]
  }

  # the tree's own root moves behind the chain: root -> buffer 1 -> ... -> buffer n -> tail
  set tail [odb::dbNet_create $block "s_axil_aclk_delayed"]
  $tail setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $tail
  }
  set chain {}
  set links {}
  set feed $root
  while {$gap < 0 && [llength $chain] < $limit} {
    set count [expr {[llength $chain] + 1}]
    if {$count > 1} {
      # the last buffer so far now drives a link to the new one
      set link [odb::dbNet_create $block "axi_root_link_$count"]
      $link setSigType CLOCK
      [$last findITerm Y] disconnect
      [$last findITerm Y] connect $link
      lappend links $link
      set feed $link
    }
    set last [odb::dbInst_create $block $master "axi_root_delay_$count"]
    $last setLocation {*}$location
    $last setPlacementStatus PLACED
    [$last findITerm A] connect $feed
    [$last findITerm Y] connect $tail
    lappend chain $last
    set previous $gap
    set gap [axi_aim_gap $offset_ps]
  }
  if {$gap < 0} {
    utl::error FLW 963 [format "the AXI flops are still %.1f ps earlier than the aim after %d buffers" [expr {-$gap}] $limit]
  }
  # the last buffer goes again if the AXI flops were nearer the aim without it
  if {[llength $chain] > 1 && abs($previous) < abs($gap)} {
    set last [lindex $chain end-1]
    set link [lindex $links end]
    [$last findITerm Y] disconnect
    [[lindex $chain end] findITerm A] disconnect
    [[lindex $chain end] findITerm Y] disconnect
    odb::dbInst_destroy [lindex $chain end]
    odb::dbNet_destroy $link
    [$last findITerm Y] connect $tail
    set chain [lrange $chain 0 end-1]
    set gap [axi_aim_gap $offset_ps]
  }
  report_axi_root 951 "[llength $chain] $buffer_cell in the AXI root" $offset_ps

  # trim by size within the flavour, from the tail up
  set trims 0
  foreach inst [lreverse $chain] {
    if {abs($gap) < 0.5} break
    set best [$inst getMaster]
    set best_gap $gap
    foreach cell $trim_cells {
      set other [$db findMaster $cell]
      if {$other eq "NULL"} {
        utl::error FLW 964 "no master $cell for the AXI root's trim"
      }
      if {$other eq [$inst getMaster]} continue
      $inst swapMaster $other
      set trial [axi_aim_gap $offset_ps]
      if {abs($trial) < abs($best_gap)} {
        set best $other
        set best_gap $trial
      }
    }
    $inst swapMaster $best
    if {$best_gap != $gap} {
      incr trims
    }
    set gap $best_gap
  }
  set sizes {}
  foreach inst $chain {
    dict incr sizes [[$inst getMaster] getName]
  }
  report_axi_root 966 "AXI root after $trims size trims, [llength $chain] buffers ($sizes)" $offset_ps
}

# A register far from its leaf buffer joins the nearest leaf buffer of the
# same tree. The fourth pass's tree gave clkbuf_leaf_129_clk_regs five
# registers over 90 um, and sign-off read 71.9 ps of clock slew at TT on the
# farthest (at most 60 ps, specification "Clock trees"); every other leaf
# reached its registers within 59 um. All leaf buffers of a tree stand at the
# same depth, so the move keeps the register's latency within a few ps.
proc leaf_buffers {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> root]} {
      dict lappend leaves $root $inst
    }
  }
  return $leaves
}
proc pin_distance {iterm inst} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {(abs($x - $cx) + abs($y - $cy)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}
proc reattach_far_sinks {max_um} {
  set block [ord::get_db_block]
  set moved 0
  dict for {root leaves} [leaf_buffers $block] {
    foreach leaf $leaves {
      set net [[$leaf findITerm Y] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {$sink eq $leaf || ![$iterm isInputSignal]} continue
        # registers only: a buffer or gate below a leaf, and a tile, whose
        # leaf buffers the tree builder places by the tile's own latency, stay
        set master [$sink getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set distance [pin_distance $iterm $leaf]
        if {$distance <= $max_um} continue
        set best ""
        set best_distance $distance
        foreach other $leaves {
          if {$other eq $leaf} continue
          set other_distance [pin_distance $iterm $other]
          if {$other_distance < $best_distance} {
            set best $other
            set best_distance $other_distance
          }
        }
        if {$best eq ""} {
          utl::warn FLW 953 [format "%s is %.1f um from %s and no leaf of %s is nearer" \
            [$sink getName] $distance [$leaf getName] $root]
          continue
        }
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        utl::info FLW 954 [format "%s moved from %s (%.1f um) to %s (%.1f um)" \
          [$sink getName] [$leaf getName] $distance [$best getName] $best_distance]
        incr moved
      }
    }
  }
  utl::info FLW 955 "$moved registers moved to a nearer leaf buffer (over $max_um um from their own)"
  return $moved
}
