# leakage recovery on the routed design, by Vt swaps alone
source $::env(SCRIPTS_DIR)/load.tcl

# The tile's slow timing view is written with its data inputs at one
# transition and no driving cell (views_sdc.tcl). With LEAKAGE_INPUT_TRANSITION
# the ports are timed the same way, so that the port guard below sees the shift
# the view will show: with the flow's BUFx4 drivers it read 13.8 ps where the
# view moved 25.3 ps. A driving cell overrides a transition, so the flow's SDC
# is read without those of the data inputs.
if {[info exists ::env(LEAKAGE_INPUT_TRANSITION)]} {
  rename set_driving_cell leakage_set_driving_cell
  proc set_driving_cell {args} {
    set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni $data_inputs} {
        return [leakage_set_driving_cell {*}$args]
      }
    }
  }
}
load_design 5_route.odb 5_route.sdc
if {[info exists ::env(LEAKAGE_INPUT_TRANSITION)]} {
  rename set_driving_cell {}
  rename leakage_set_driving_cell set_driving_cell
  set_input_transition $::env(LEAKAGE_INPUT_TRANSITION) [all_inputs -no_clocks]
}
set_propagated_clock [all_clocks]

# A swap keeps the footprint, the pins and every wire, so the closed
# database's extraction stays valid for both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEAKAGE_SPEF)
}
set db [ord::get_db]
set block [ord::get_db_block]
set slow_scene [sta::find_scene slow]

set setup_guard $::env(LEAKAGE_SETUP_GUARD)
set hold_guard $::env(LEAKAGE_HOLD_GUARD)
set slew_margin [expr {[info exists ::env(LEAKAGE_SLEW_MARGIN)] ? $::env(LEAKAGE_SLEW_MARGIN) : 0}]
set port_shift [expr {[info exists ::env(LEAKAGE_PORT_SHIFT)] ? $::env(LEAKAGE_PORT_SHIFT) : ""}]
set batch_size 100
set next_flavor [dict create SL L L R]

source $::env(PROJECT_DIR)/flow/common/timing_queries.tcl
proc report_leakage_slack {stage} {
  foreach corner {slow fast} {
    utl::report [format "leakage %s %s: setup wns %.1f, hold wns %.1f" $stage $corner \
      [worst_path_slack $corner max] [worst_path_slack $corner min]]
  }
}

# standard cells by flavor, without fill, tap, decap and hardened blocks
proc vt_mix {block} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    set split [vt_split [$master getName]]
    if {$split ne {}} {
      dict incr counts [lindex $split 1]
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [format "SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%) of %d cells" \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] $total]
}

# leakage of the whole design at the slow corner, in uW
proc design_leakage {scene} {
  return [expr {1e6 * [lindex [sta::design_power $scene] 2]}]
}

# a cell's worst setup slack through its outputs, over both corners, in ps
proc inst_setup_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# each arc's slowest delay over both corners and edges, in ps
proc arc_delays {inst} {
  set delays {}
  foreach edge [sta::instance_edges $inst] {
    set rise [sta::edge_property $edge delay_max_rise]
    set fall [sta::edge_property $edge delay_max_fall]
    dict set delays "[get_full_name [$edge from_pin]] [get_full_name [$edge to_pin]]" [expr {max($rise, $fall)}]
  }
  return $delays
}

# Candidates: cells with a slower flavor of the same base cell. The clock
# network, clock gates and every cell with a pin on a clock net stay, which
# leaves the registers and the tree as they are.
proc on_clock {inst} {
  if {[string match ICG* [get_property $inst ref_name]]} {
    return 1
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      return 1
    }
  }
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The delay a candidate's slowest arc gains on a trial swap is the slack it
# uses. Leakage comes from one swap of every candidate at once, because the
# first power query after any swap recomputes the whole design's activity
# (11 s a query on the tile).
proc score_candidates {skip} {
  global db next_flavor slow_scene
  set candidates {}
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[dict exists $skip $name]} continue
    set split [vt_split [get_property $inst ref_name]]
    if {$split eq {}} continue
    lassign $split base flavor
    if {![dict exists $next_flavor $flavor]} continue
    set master [$db findMaster ${base}_ASAP7_75t_[dict get $next_flavor $flavor]]
    if {$master eq "NULL" || [on_clock $inst] || [dict exists $::port_cells $name]} continue
    set db_inst [sta::sta_to_db_inst $inst]
    lappend candidates [list $inst $name $db_inst [$db_inst getMaster] $master]
  }

  set used {}
  foreach candidate $candidates {
    lassign $candidate inst name db_inst old master
    set delays [arc_delays $inst]
    $db_inst swapMaster $master
    set increase 0.0
    dict for {arc delay} [arc_delays $inst] {
      if {[dict exists $delays $arc]} {
        set increase [expr {max($increase, $delay - [dict get $delays $arc])}]
      }
    }
    $db_inst swapMaster $old
    dict set used $name $increase
  }

  set leakage {}
  foreach candidate $candidates {
    lassign $candidate inst name
    dict set leakage $name [lindex [sta::instance_power $inst $slow_scene] 2]
  }
  foreach candidate $candidates {
    lassign $candidate inst name db_inst old master
    $db_inst swapMaster $master
  }
  foreach candidate $candidates {
    lassign $candidate inst name
    dict set leakage $name [expr {[dict get $leakage $name] - [lindex [sta::instance_power $inst $slow_scene] 2]}]
  }
  set scored {}
  foreach candidate $candidates {
    lassign $candidate inst name db_inst old master
    $db_inst swapMaster $old
    set gain [dict get $leakage $name]
    if {$gain <= 0} continue
    # a floor of 0.1 ps keeps cells with no measurable delay change in order
    set increase [dict get $used $name]
    lappend scored [list $inst $name $master [expr {$gain / max($increase, 0.1)}] $increase]
  }
  return [lsort -real -decreasing -index 3 $scored]
}

# Guards. An endpoint under a guard before recovery keeps its own slack as its
# floor, so that paths sign-off does not time (scan_en in the flow's
# constraints) set no floor for the others.
proc guarded_ends {scene min_max guard} {
  return [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $guard -sort_by_slack]
}
proc endpoint_floors {} {
  global setup_guard hold_guard
  set floors {}
  foreach scene {slow fast} {
    foreach {min_max guard} [list max $setup_guard min $hold_guard] {
      foreach path_end [guarded_ends $scene $min_max $guard] {
        dict set floors "$scene $min_max [get_full_name [$path_end pin]]" [sta::time_sta_ui [$path_end slack]]
      }
    }
  }
  return $floors
}

# the instances of a path's data part, from its endpoint back to its start
proc path_cells {path_end} {
  set names {}
  set start [[[$path_end path] start_path] pin]
  foreach pin [[$path_end path] pins] {
    if {![$pin is_top_level_port]} {
      lappend names [get_full_name [$pin instance]]
    }
    if {$pin eq $start} break
  }
  return $names
}

# pins over (1 - margin/100) of their slew limit at the slow corner
source $::env(PROJECT_DIR)/flow/common/slew_report.tcl
proc slew_pins {margin_percent} {
  with_output_to_variable text {
    report_check_types -max_slew -max_count 2000 -scenes slow -no_line_splits
  }
  return [slew_report_slews $text $margin_percent]
}

# each port with its setup slack, worst over both corners
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set slack [get_property $port slack_max]
    if {[string is double -strict $slack]} {
      dict set slacks [get_full_name $port] [list $port $slack]
    }
  }
  return $slacks
}

# the swapped cells to blame for every guard that breaks, or all of them
# when a guard breaks on a path that holds none of them
proc guard_breaks {swapped} {
  global setup_guard hold_guard floors slew_margin slew_before port_shift ports_before
  set blamed {}
  set unexplained 0
  foreach scene {slow fast} {
    foreach {min_max guard} [list max $setup_guard min $hold_guard] {
      foreach path_end [guarded_ends $scene $min_max $guard] {
        set key "$scene $min_max [get_full_name [$path_end pin]]"
        # An endpoint kept at its own slack may move by 0.01 ps of timer noise,
        # but never from a positive slack to a negative one.
        set floor $guard
        if {[dict exists $floors $key] && [dict get $floors $key] < $guard} {
          set own [dict get $floors $key]
          set floor [expr {$own >= 0 ? max(0.0, $own - 0.01) : $own - 0.01}]
        }
        if {[sta::time_sta_ui [$path_end slack]] >= $floor} continue
        set found 0
        foreach name [path_cells $path_end] {
          if {[dict exists $swapped $name]} {
            dict set blamed $name 1
            set found 1
          }
        }
        if {!$found} {
          incr unexplained
        }
      }
    }
  }

  # A pin near its slew limit blames the swapped cells on its net, unless it
  # was as near before: a pin already there may not get slower either, since
  # sign-off read one such pin 15 ps over its limit after the top's first try.
  dict for {name slew} [slew_pins $slew_margin] {
    if {[dict exists $slew_before $name] && $slew <= [dict get $slew_before $name]} continue
    set found 0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]]] {
      set inst_name [get_full_name [$pin instance]]
      if {[dict exists $swapped $inst_name]} {
        dict set blamed $inst_name 1
        set found 1
      }
    }
    if {!$found} {
      incr unexplained
    }
  }

  # The tile's port paths set the arcs of its timing views, which the top
  # reads, so each may lose at most LEAKAGE_PORT_SHIFT of setup slack.
  if {$port_shift ne ""} {
    dict for {name entry} $ports_before {
      lassign $entry port before
      if {[get_property $port slack_max] >= $before - $port_shift} continue
      set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      set found 0
      foreach path_end [find_timing_paths -path_delay max $direction $port -group_path_count 1 -endpoint_path_count 1] {
        foreach cell [path_cells $path_end] {
          if {[dict exists $swapped $cell]} {
            dict set blamed $cell 1
            set found 1
          }
        }
      }
      if {!$found} {
        incr unexplained
      }
    }
  }

  if {$unexplained} {
    return [dict keys $swapped]
  }
  return [dict keys $blamed]
}

# Swaps go in batches, best gain per ps first. A batch's swaps that break a
# guard are undone and tried no more, and the batch is checked again.
proc recover {candidates} {
  global batch_size setup_guard
  set kept {}
  set skipped {}
  set undone {}
  for {set start 0} {$start < [llength $candidates]} {incr start $batch_size} {
    set swapped {}
    foreach entry [lrange $candidates $start [expr {$start + $batch_size - 1}]] {
      lassign $entry inst name master priority used
      if {[inst_setup_slack $inst] - $used < $setup_guard} {
        dict set skipped $name 1
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      dict set swapped $name [list $db_inst [$db_inst getMaster]]
    }
    foreach entry [lrange $candidates $start [expr {$start + $batch_size - 1}]] {
      lassign $entry inst name master
      if {[dict exists $swapped $name]} {
        [lindex [dict get $swapped $name] 0] swapMaster $master
      }
    }
    while {[dict size $swapped]} {
      set blamed [guard_breaks $swapped]
      if {![llength $blamed]} break
      foreach name $blamed {
        lassign [dict get $swapped $name] db_inst old
        $db_inst swapMaster $old
        dict unset swapped $name
        dict set undone $name 1
      }
    }
    set kept [dict merge $kept $swapped]
  }
  return [list $kept $skipped $undone]
}

set flavors_before {}
foreach inst [$block getInsts] {
  dict set flavors_before [$inst getName] [[$inst getMaster] getName]
}
set mix_before [vt_mix $block]
set leakage_before [design_leakage $slow_scene]
report_leakage_slack "before"
utl::report "leakage before, slow corner:"
report_power -corner slow

set floors [endpoint_floors]
set slew_before [slew_pins $slew_margin]
if {$port_shift ne ""} {
  set ports_before [port_slacks]
}
utl::report [format "leakage: guards setup %s ps, hold %s ps at both corners, %d endpoints under them kept at their own slack, %d pins within %s%% of their slew limit" \
  $setup_guard $hold_guard [dict size $floors] [dict size $slew_before] $slew_margin]

# With a port guard, the cells on the ports' nets keep their flavor, because
# the top times through their drive and pin capacitance as well as their delay.
set port_cells {}
if {$port_shift ne ""} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
      dict set port_cells [get_full_name [$pin instance]] 1
    }
  }
}

# An SLVT cell that went to LVT in the first round may go on to RVT in the second.
set skip {}
for {set round 1} {$round <= 2} {incr round} {
  set candidates [score_candidates $skip]
  lassign [recover $candidates] kept skipped undone
  set skip [dict merge $skip $skipped $undone]
  utl::report [format "leakage: round %d, %d candidates, %d swapped, %d left for want of slack, %d undone by a guard" \
    $round [llength $candidates] [dict size $kept] [dict size $skipped] [dict size $undone]]
  if {![dict size $kept]} break
}

# swaps by flavor, from each cell's first master to its last
set moves {}
foreach inst [$block getInsts] {
  set first [dict get $flavors_before [$inst getName]]
  set last [[$inst getMaster] getName]
  if {$first ne $last} {
    dict incr moves "[lindex [vt_split $first] 1] to [lindex [vt_split $last] 1]"
  }
}
set leakage_after [design_leakage $slow_scene]
report_leakage_slack "after"
utl::report "leakage after, slow corner:"
report_power -corner slow
set swaps [lmap {move count} $moves {string cat $move " " $count}]
utl::report "leakage: cells swapped, [expr {[llength $swaps] ? [join $swaps ", "] : "none"}]"
utl::report "leakage: Vt mix before, $mix_before"
utl::report "leakage: Vt mix after, [vt_mix $block]"
utl::report [format "leakage: slow corner %.3f uW before, %.3f uW after, %.1f%% saved" \
  $leakage_before $leakage_after [expr {100.0 * ($leakage_before - $leakage_after) / $leakage_before}]]
if {$port_shift ne ""} {
  set shift 0.0
  dict for {name entry} $ports_before {
    lassign $entry port before
    set shift [expr {max($shift, $before - [get_property $port slack_max])}]
  }
  utl::report [format "leakage: ports lost at most %.2f ps of setup slack (allowed %s ps)" $shift $port_shift]
}

# the routed database leaves fill and some cells to global_connect
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 961 "leakage: $open supply pins are on no net"
}
# The constraints are not written back: with LEAKAGE_INPUT_TRANSITION they
# differ from the flow's, whose 5_route.sdc stays as copied.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
