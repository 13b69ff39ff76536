# The AXI tree gets a matching delay at its root (specification, "Clock trees").
# The tree builder balances each clock alone, so the AXI domain's few hundred
# flops come out far earlier than the core tree, which reaches across the die
# and into the tiles. A chain of buffers between the s_axil_aclk pin and the
# root of its tree brings the mean arrival of the AXI flops to that of the
# top's core flops, before timing repair.
# The chain is of the core tree's flavour (SLVT), so that its delay scales
# across corners as the tree's buffers do: release 1.0's LVT chain, trimmed by
# flavour at SS alone, left the AXI flops 2.8 ps from the core flops at SS and
# 40.2 ps ahead at FF. On this placement's estimates a chain's delay at FF was
# 0.583 of its delay at SS with BUFx2_ASAP7_75t_SL, 0.643 with BUFx8, 0.668
# with BUFx12f and 0.677 with BUFx24, against 0.660 for the core flops' mean
# arrival, so the chain is of the larger buffers. An SLVT chain has no faster
# flavour to trim with, and a slower one would mix flavours again, so the
# chain is aimed here, by count and then by the size of its buffers, and the
# ECO only measures it (axi_offset.tcl).

# mean arrival of each clock's top flops at both corners, in ps
proc clock_means {} {
  estimate_parasitics -placement
  set means {}
  foreach clock {clk s_axil_aclk} {
    lassign [::clock_arrival::measure $clock] name pins corners
    foreach corner {slow fast} {
      dict set means $clock $corner [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return $means
}

# The AXI flops' offset from the core flops that routing is expected to give
# at each corner: the estimate's offset plus the shift from the tree stage to
# the routed extraction, which the core tree's long wires make (they come out
# faster once routed, and the chain's cells don't).
proc predicted_offsets {shifts} {
  set means [clock_means]
  set offsets {}
  foreach corner {slow fast} {
    dict set offsets $corner [expr {[dict get $means s_axil_aclk $corner] - [dict get $means clk $corner] \
      + [dict get $shifts $corner]}]
  }
  return $offsets
}
proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]
}

proc report_axi_root {id what shifts} {
  set means [clock_means]
  set line $what
  foreach corner {slow fast} {
    set core [dict get $means clk $corner]
    set axi [dict get $means s_axil_aclk $corner]
    append line [format "; %s: core flops %.1f ps, AXI flops %.1f ps, %+.1f ps, %+.1f ps once routed" \
      $corner $core $axi [expr {$axi - $core}] [expr {$axi - $core + [dict get $shifts $corner]}]]
  }
  utl::info FLW $id $line
}

# Buffers are added at the root while they bring the worst predicted offset
# of the two corners down, and the last one goes again if it did not. Then
# each of the last trim_depth buffers takes the size of trim_cells that gives
# the smallest worst offset, a few ps a step.
proc balance_axi_root {buffer_cell trim_cells trim_depth shifts {limit 40}} {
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

  report_axi_root 950 "before the AXI root chain" $shifts
  set offsets [predicted_offsets $shifts]
  if {[dict get $offsets slow] >= 0 || [dict get $offsets fast] >= 0} {
    utl::error FLW 962 "the AXI flops are later than the core flops without a chain: $offsets"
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
  set worst [worst_offset $offsets]
  while {[llength $chain] < $limit} {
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
    set trial [worst_offset [predicted_offsets $shifts]]
    if {$trial >= $worst} break
    set worst $trial
  }
  if {[llength $chain] == $limit} {
    utl::error FLW 963 "the AXI root chain reached $limit buffers"
  }

  # the last buffer goes again: it did not bring the worst offset down
  if {[llength $chain] > 1} {
    set last [lindex $chain end-1]
    [$last findITerm Y] disconnect
    [[lindex $chain end] findITerm A] disconnect
    [[lindex $chain end] findITerm Y] disconnect
    odb::dbInst_destroy [lindex $chain end]
    odb::dbNet_destroy [lindex $links end]
    [$last findITerm Y] connect $tail
    set chain [lrange $chain 0 end-1]
  }
  report_axi_root 951 "[llength $chain] $buffer_cell in the AXI root" $shifts

  # trim by size within the flavour, from the tail up
  set trims 0
  foreach inst [lrange [lreverse $chain] 0 [expr {$trim_depth - 1}]] {
    set best [$inst getMaster]
    set best_worst $worst
    foreach cell $trim_cells {
      set other [$db findMaster $cell]
      if {$other eq "NULL"} {
        utl::error FLW 964 "no master $cell for the AXI root's trim"
      }
      if {$other eq [$inst getMaster]} continue
      $inst swapMaster $other
      set trial [worst_offset [predicted_offsets $shifts]]
      if {$trial < $best_worst} {
        set best $other
        set best_worst $trial
      }
    }
    $inst swapMaster $best
    if {$best_worst < $worst} {
      incr trims
    }
    set worst $best_worst
  }
  set sizes {}
  foreach inst $chain {
    dict incr sizes [[$inst getMaster] getName]
  }
  report_axi_root 966 "AXI root after $trims size trims, [llength $chain] buffers ($sizes)" $shifts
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
