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
set file [open $lib]
set text [read $file]
close $file
set limited 0
set out {}
set pin ""
foreach line [split $text "\n"] {
  lappend out $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    if {$pin ni {clk VDD VSS}} {
      lappend out "${indent}max_transition : $tile_input_max_transition;"
      incr limited
    }
    set pin ""
  } elseif {$pin ne "" && [regexp {direction :} $line]} {
    set pin ""
  }
}
if {$limited == 0} {
  utl::error FLW 933 "no input pin of $lib got a maximum transition"
}
set file [open $lib w]
puts -nonewline $file [join $out "\n"]
close $file
utl::info FLW 934 "$limited inputs of mlsd_tile_$corner.lib limited to $tile_input_max_transition ps"
utl::info FLW 930 "mlsd_tile_$corner.lib written from $stage"
