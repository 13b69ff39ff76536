# layout picture of a database, drawn by klayout from a DEF of it
read_db $::env(TOP_DB)
set def [file rootname $::env(TOP_IMAGE)].def
write_def $def

set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
exec klayout -zz -rd def_file=$def -rd lefs=[join $lefs ,] -rd image=$::env(TOP_IMAGE) \
    -r $::env(PROJECT_DIR)/flow/ascoli_mlsd/image.py
