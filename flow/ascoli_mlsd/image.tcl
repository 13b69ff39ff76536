# layout picture of a database, drawn by klayout from a DEF of it
read_db $::env(TOP_DB)
set stem [file rootname $::env(TOP_IMAGE)]
write_def $stem.def

# clock nets, drawn above the other signals
set clocks [open $stem.clocks w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $clocks [$net getName]
  }
}
close $clocks

set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
exec klayout -zz -rd def_file=$stem.def -rd clock_file=$stem.clocks -rd lefs=[join $lefs ,] \
    -rd image=$::env(TOP_IMAGE) -r $::env(PROJECT_DIR)/flow/ascoli_mlsd/image.py
file delete $stem.def $stem.clocks
