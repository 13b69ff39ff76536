set views $::env(HANDOFF_VIEWS)
file mkdir $views

# abstract of the routed level, with its supply pins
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
