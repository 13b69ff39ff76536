# The AXI tree gets a matching delay at its root (specification, "Clock trees").
# The tree builder balances each clock alone, so the AXI domain's few hundred
# flops come out far earlier than the core tree, which reaches across the die
# and into the tiles. A chain of buffers between the s_axil_aclk pin and the
# root of its tree brings the mean arrival of the AXI flops to that of the
# top's core flops, at the slow corner, before timing repair.
# The chain is LVT, so that the ECO can move the AXI tree either way by Vt
# swaps once the design is extracted (eco.tcl).

# mean arrival of each clock's top flops at the slow corner, in ps
proc clock_means {} {
  estimate_parasitics -placement
  return [list [mean_clock_arrival clk slow] [mean_clock_arrival s_axil_aclk slow]]
}

# The chain aims offset_ps below the core tree's placement estimate. The fifth
# pass balanced to 1.2 ps on estimates and its routed tree had the AXI flops
# 29.3 ps late at SS (455.9 against 426.6 ps, flow extraction), since the core
# tree's long wires come out faster once routed and the chain's cells don't.
proc balance_axi_root {buffer_cell {offset_ps 0.0} {tolerance 10.0} {limit 40}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set port [$block findBTerm s_axil_aclk]
  set root [$port getNet]

  # the chain stands in the spine's top row, below the pin
  set box [$port getBBox]
  set top_row 0
  foreach row [$block getRows] {
    set top_row [expr {max($top_row, [[$row getBBox] yMin])}]
  }
  set location [list [expr {([$box xMin] + [$box xMax]) / 2}] $top_row]

  lassign [clock_means] core axi
  utl::info FLW 950 [format "before the AXI root chain: core flops %.1f ps, AXI flops %.1f ps (slow mean), aim %.1f ps below the core" \
    $core $axi $offset_ps]
  set core [expr {$core - $offset_ps}]
  if {$core - $axi <= $tolerance} {
    return
  }

  # the tree's own root moves behind the chain: root -> buffer 1 -> ... -> buffer n -> tail
  set tail [odb::dbNet_create $block "s_axil_aclk_delayed"]
  $tail setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $tail
  }
  set count 0
  set feed $root
  while {$core - $axi > $tolerance && $count < $limit} {
    incr count
    if {$count > 1} {
      # the last buffer so far now drives a link to the new one
      set link [odb::dbNet_create $block "axi_root_link_$count"]
      $link setSigType CLOCK
      [$last findITerm Y] disconnect
      [$last findITerm Y] connect $link
      set feed $link
    }
    set last [odb::dbInst_create $block $master "axi_root_delay_$count"]
    $last setLocation {*}$location
    $last setPlacementStatus PLACED
    [$last findITerm A] connect $feed
    [$last findITerm Y] connect $tail
    lassign [clock_means] core axi
    set core [expr {$core - $offset_ps}]
  }
  utl::info FLW 951 [format "%d %s in the AXI root: core flops %.1f ps, AXI flops %.1f ps (slow mean)" \
    $count $buffer_cell [expr {$core + $offset_ps}] $axi]
  if {$core - $axi > $tolerance} {
    utl::warn FLW 952 [format "the AXI tree is still %.1f ps early after %d buffers" [expr {$core - $axi}] $count]
  }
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
