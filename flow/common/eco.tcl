# timing repair on the routed design, read from DEF, with its own extraction for each corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_route.def
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# placement estimates
# With an extraction read (read_spef), the resizer follows global routes for
# the nets it changes, which do not exist here, and crashes in
# grt::GRouteDbCbk, so the repair works from estimates with its margins, and
# the extraction is only reported.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]

proc report_eco_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::report [format "eco %s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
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

# Setup on the extraction: each cell of a path short of ECO_SETUP_MARGIN at
# the slow corner goes from RVT to LVT. A Vt swap keeps the cell's footprint
# and pins, so the wires and the extraction stay valid.
# (The resizer's own Vt swap crashed here, in the global router's callback,
# with no global route loaded.)
proc eco_vt_swap {margin_ps max_paths} {
  set swapped 0
  set db [ord::get_db]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $max_paths \
      -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      set cell [$inst liberty_cell]
      if {$cell eq "NULL" || ![regexp {^(.*)_ASAP7_75t_R$} [$cell name] -> base]} continue
      set master [$db findMaster ${base}_ASAP7_75t_L]
      if {$master eq "NULL"} continue
      [sta::sta_to_db_inst $inst] swapMaster $master
      incr swapped
    }
  }
  utl::report "eco: $swapped cells swapped from RVT to LVT on paths under $margin_ps ps"
}
if {$::env(ECO_SETUP_SEQUENCE) eq "vt_extracted"} {
  eco_vt_swap $::env(ECO_SETUP_MARGIN) 500
  report_eco_slack "after the Vt swaps, extracted"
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
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
