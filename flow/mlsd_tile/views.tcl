read_db $::env(TILE_DB)
set views $::env(TILE_VIEWS)

# abstract
if {![info exists ::env(TILE_CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $views/mlsd_tile.lef
  exit
}

# timing model of one corner, from an SDC without the clock port's driving cell,
# because write_timing_model counts that cell into every arc
set corner $::env(TILE_CORNER)
foreach lib $::env(TILE_LIBS) {
  read_liberty $lib
}
source flow/mlsd_tile/views_sdc.tcl
source $::env(PROJECT_DIR)/flow/common/wire_rc.tcl

set stage [file rootname [file tail $::env(TILE_DB)]]
set spef [file rootname $::env(TILE_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {![string match {[123]_*} $stage]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set lib $views/mlsd_tile_$corner.lib
write_timing_model -library_name mlsd_tile_$corner $lib

# Each signal input gets the maximum transition that the view was written for
# (views_sdc.tcl), which write_timing_model leaves out: the top's repair and
# sign-off then hold the tiles' inputs to it. The clock and supply pins get none.
source $::env(PROJECT_DIR)/flow/mlsd_tile/liberty_limits.tcl
limit_input_transitions $lib $tile_input_max_transition
utl::info FLW 930 "mlsd_tile_$corner.lib written from $stage"
