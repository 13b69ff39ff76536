set views $::env(HANDOFF_VIEWS)
file mkdir $views

# abstract of the routed level, with its supply pins
if {![info exists ::env(HANDOFF_CORNER)]} {
  read_db $::env(HANDOFF_DB)
  set design [[ord::get_db_block] getName]
  set lef $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # every port and both supplies as pins, and the routing as obstructions
  set file [open $lef]
  set text [read $file]
  close $file
  set pins [regexp -all -line {^\s*PIN \S+} $text]
  set ports [llength [[ord::get_db_block] getBTerms]]
  set supplies [regexp -all -line {^\s*USE (POWER|GROUND) ;} $text]
  set layers [lsort -unique [regexp -all -inline -line {^\s*LAYER \S+ ;} [lindex [regexp -inline {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text] 1]]]
  if {$pins != $ports || $supplies != 2 || [llength $layers] == 0} {
    utl::error FLW 941 "$lef holds $pins pins for $ports ports, $supplies supply pins and obstructions on [llength $layers] layers"
  }
  utl::info FLW 942 "$lef: $pins pins, $supplies of them supplies, obstructions on [llength $layers] layers"
  exit
}

# timing model of one corner, the tiles by their views of the same corner
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]
set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# The functional constraints go in without their drivers, because
# write_timing_model would count the clock ports' driving cell into every arc.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source constraints/${design}_func.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set lib $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib
utl::info FLW 940 "${design}_$corner.lib written from [file tail $::env(HANDOFF_DB)] and [file tail $spef]"
