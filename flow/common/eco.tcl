# timing repair on the routed design, with the flow's extraction for each corner
source $::env(SCRIPTS_DIR)/load.tcl
set eco_buffers [expr {![info exists ::env(ECO_BUFFERS)] || $::env(ECO_BUFFERS)}]
if {$eco_buffers} {
  # the resizer needs the design read from DEF (eco_def.tcl), since from the
  # .odb the global router's callbacks crash on its first change; DEF carries
  # no global connection rules, so every supply pin is checked at the end
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
    read_lef $lef
  }
  read_def $::env(RESULTS_DIR)/5_route.def
  read_sdc $::env(RESULTS_DIR)/5_route.sdc
} else {
  # Vt swaps alone (odb swapMaster) run on the routed database itself: read
  # back from DEF, it had lost its global connection rules, and 259,782 of
  # 323,532 supply pins stayed on no net to the final GDS
  load_design 5_route.odb 5_route.sdc
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The Vt swaps below work on the flow's extraction. With an extraction read,
# the resizer follows global routes for the nets it changes, which do not
# exist here, and crashes in grt::GRouteDbCbk, so its buffering (ECO_BUFFERS=1)
# works from placement estimates with its margins.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]

source $::env(PROJECT_DIR)/flow/common/timing_queries.tcl
proc report_eco_slack {stage} {
  foreach corner {slow fast} {
    utl::report [format "eco %s %s: setup wns %.1f, hold wns %.1f" $stage $corner \
      [worst_path_slack $corner max] [worst_path_slack $corner min]]
  }
}

# each signal net's pins, cells and places, to find the nets the repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]:[[$inst getMaster] getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  return [lsort $pins]
}
proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

report_eco_slack "before, extracted"

# Timing by Vt swaps on the extraction. A swap keeps the cell's footprint and
# pins, so the wires and the extraction stay valid and nothing is routed again.
# (The resizer's own Vt swap crashed here, in the global router's callback,
# with no global route loaded.)
# Setup: each cell of a path short of ECO_SETUP_MARGIN at either corner goes
# one flavor faster (RVT to LVT; LVT to SLVT with ECO_VT_SLVT=1), unless its
# worst hold slack (over both corners) is under ECO_VT_HOLD_GUARD.
# Hold: each cell of a path short of ECO_HOLD_MARGIN at either corner goes
# one flavor slower (SLVT to LVT, LVT to RVT), unless its worst setup slack
# is under ECO_SETUP_MARGIN plus ECO_VT_SETUP_GUARD.
# Both passes read both corners in the flow's constraints, which hold every
# path that sign-off's func and shift modes and the flat check time: scan_en is
# free (the flat check's shift mode), every port's minimum delay is that of
# both modes or 30 ps tighter, and the maximum delays are func's, far inside
# shift's half period. The fifth pass read hold at the fast corner alone and
# left a 17.2 ps miss at SS from scan_en to three AXI registers.

# a cell's worst slack through its outputs, over both corners, in ps
proc inst_worst_slack {inst min_max} {
  set worst 1e30
  set iter [$inst pin_iterator]
  while {[$iter has_next]} {
    set pin [$iter next]
    if {![$pin is_driver]} continue
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  $iter finish
  return $worst
}
proc eco_vt_pass {check margin_ps max_paths guard_ps} {
  set db [ord::get_db]
  if {$check eq "setup"} {
    set path_delay max; set other min
    set next [dict create R L]
    if {[info exists ::env(ECO_VT_SLVT)] && $::env(ECO_VT_SLVT)} {
      dict set next L SL
    }
  } else {
    set path_delay min; set other max
    set next [dict create SL L L R]
  }
  # the paths' cells first, at both corners: a later search frees these path ends
  set candidates {}
  foreach scene {slow fast} {
    foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count $max_paths \
        -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack] {
      # the pins run from the endpoint back through the clock network: stop at
      # the data path's start, so that no clock cell is swapped
      set start [[[$path_end path] start_path] pin]
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && ![$pin is_top_level_port]} {
          set name [get_full_name $inst]
          if {![dict exists $candidates $name]} {
            dict set candidates $name $inst
          }
        }
        if {$pin eq $start} break
      }
    }
  }
  set swapped 0
  dict for {name inst} $candidates {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    set split [vt_split [$cell name]]
    if {$split eq {}} continue
    lassign $split base flavor
    # a clock gate ends its enable's path, but it drives a branch of the tree
    if {[string match ICG* $base]} continue
    if {![dict exists $next $flavor]} continue
    set master [$db findMaster ${base}_ASAP7_75t_[dict get $next $flavor]]
    if {$master eq "NULL"} continue
    # a driver made faster for its slew stays so
    if {$check eq "hold" && [dict exists $::eco_slew_all [get_full_name $inst]]} continue
    # a cell whose own worst path has met the margin by earlier swaps stays
    if {[inst_worst_slack $inst $path_delay] >= $margin_ps} continue
    if {[inst_worst_slack $inst $other] < $guard_ps} continue
    [sta::sta_to_db_inst $inst] swapMaster $master
    incr swapped
  }
  return $swapped
}
proc eco_vt_swap {check margin_ps guard_ps} {
  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    set count [eco_vt_pass $check $margin_ps 500 $guard_ps]
    utl::report "eco: $check round $round, $count cells swapped on paths under $margin_ps ps"
    incr total $count
    if {$count == 0} break
  }
  utl::report "eco: $check, $total cells swapped in all"
  report_eco_slack "after the $check Vt swaps, extracted"
}
# Slew: the driver of each pin over its limit at the slow corner goes one
# flavor faster, unless its worst hold slack is under ECO_VT_HOLD_GUARD; the
# limit is each pin's own, scaled by 1 - ECO_SLEW_SWAP_MARGIN/100. The fourth
# pass signed off with two pins at 330 and 324 ps against 320, at the end of
# long wires that global route had estimated under 256 ps. The hold pass then
# leaves these drivers.
set ::eco_slew_drivers {}
set ::eco_slew_all {}
# pins whose slew at the slow corner is over (1 - margin/100) of their limit,
# from the worst 2000
source $::env(PROJECT_DIR)/flow/common/slew_report.tcl
proc slew_violators {margin_percent} {
  with_output_to_variable text {
    report_check_types -max_slew -max_count 2000 -scenes slow -no_line_splits
  }
  return [slew_report_pins $text $margin_percent]
}
proc eco_slew_pass {margin_percent guard_ps} {
  set db [ord::get_db]
  set next [dict create R L L SL]
  set swapped 0
  set left 0
  foreach name [slew_violators $margin_percent] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # a top-level port: its driver is outside
      incr left
      continue
    }
    set driver ""
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      incr left
      continue
    }
    set inst [get_cells -of_objects $driver]
    set full [get_full_name $inst]
    set split [vt_split [get_property $inst ref_name]]
    if {$split eq {} || [dict exists $::eco_slew_drivers $full]} {
      incr left
      continue
    }
    lassign $split base flavor
    if {[string match ICG* $base] || ![dict exists $next $flavor]} {
      incr left
      continue
    }
    set master [$db findMaster ${base}_ASAP7_75t_[dict get $next $flavor]]
    if {$master eq "NULL" || [inst_worst_slack $inst min] < $guard_ps} {
      incr left
      continue
    }
    [sta::sta_to_db_inst $inst] swapMaster $master
    dict set ::eco_slew_drivers $full 1
    dict set ::eco_slew_all $full 1
    incr swapped
  }
  utl::report "eco: slew, $swapped drivers swapped, $left pins over their limit left to other rounds or none"
  return $swapped
}
proc eco_slew_swap {margin_percent guard_ps} {
  set total 0
  for {set round 1} {$round <= 2} {incr round} {
    # a driver swapped in round 1 may go one flavor further in round 2
    set ::eco_slew_drivers {}
    set count [eco_slew_pass $margin_percent $guard_ps]
    incr total $count
    if {$count == 0} break
  }
  set over [llength [slew_violators 0]]
  utl::report "eco: slew, $total swaps in all; $over pins over the Liberty limits after them"
}
# AXI root on the extraction
# The tree stage aimed the AXI root's SLVT chain (axi_root_delay_*) at the core
# flops; its chain has no faster flavour to trim with, so the ECO leaves it and
# reports where it landed. The offset at SS, TT and FF is measured against its
# bound after the swaps, in a session with all three corners (axi_offset.tcl).
source /opt/signoff/sdc.tcl
proc axi_root_gap {corner} {
  return [expr {[mean_clock_arrival s_axil_aclk $corner] - [mean_clock_arrival clk $corner]}]
}
proc report_axi_root {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^axi_root_delay_[0-9]+$} [$inst getName]]} {
      dict incr chain [[$inst getMaster] getName]
    }
  }
  if {![dict size $chain]} {
    utl::error FLW 936 "eco: no AXI root chain (axi_root_delay_*) in the design"
  }
  utl::report [format "eco: AXI root, AXI flops %+.1f ps from the core flops at SS (%+.1f at FF), mean arrival; chain %s" \
    [axi_root_gap slow] [axi_root_gap fast] $chain]
}

if {$::env(ECO_SETUP_SEQUENCE) eq "vt_extracted"} {
  report_axi_root
  if {[info exists ::env(ECO_SLEW_SWAP_MARGIN)]} {
    eco_slew_swap $::env(ECO_SLEW_SWAP_MARGIN) $::env(ECO_VT_HOLD_GUARD)
  }
  eco_vt_swap setup $::env(ECO_SETUP_MARGIN) $::env(ECO_VT_HOLD_GUARD)
  eco_vt_swap hold $::env(ECO_HOLD_MARGIN) [expr {$::env(ECO_SETUP_MARGIN) + $::env(ECO_VT_SETUP_GUARD)}]

  # what the swaps could not repair is named here, not only at sign-off
  foreach corner {slow fast} {
    foreach {min_max check} {max setup min hold} {
      set slack [worst_path_slack $corner $min_max]
      if {$slack < 0} {
        utl::warn FLW 938 [format "eco: %s slack %.1f ps at %s after the swaps" $check $slack $corner]
        report_checks -path_delay $min_max -scenes $corner -format end -group_path_count 10
      }
    }
  }
}

# Without buffers (ECO_BUFFERS=0) the swaps are the whole ECO: no cell moves
# and no net is routed again.
# every cell's supply pins on a net
proc check_supply_pins {block} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 932 "eco: $open supply pins are on no net"
  }
  utl::report "eco: every supply pin is on a net"
}
if {!$eco_buffers} {
  # the routed database leaves fill and some cells to the final stage's
  # global_connect, whose rules the database carries
  global_connect
  check_supply_pins $block
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  exit
}

estimate_parasitics -placement
report_eco_slack "before, estimated"
set before [signal_nets $block]
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] "[[$inst getMaster] getName]@[join [$inst getLocation] ,]"
}

# global routing is redone whole after the repair, and nets that the repair
# leaves alone keep their wires
remove_fillers
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
if {$::env(ECO_SETUP_SEQUENCE) ne "vt_extracted"} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Only new and resized cells move: the first ECO legalized around every cell
# and its router stopped at 62 violations on M1 and M2 next to moved cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $placed_before $name] ne "[[$inst getMaster] getName]@[join [$inst getLocation] ,]"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
utl::report "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# new, moved and reconnected nets lose their wires and are routed again
set touched 0
dict for {name pins} [signal_nets $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::report "eco: $touched nets to route again"
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supply_pins $block
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
