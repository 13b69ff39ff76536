set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_WORK)
file mkdir $work

# An ICG whose test enable is held at 1 passes no rising edge in the timer, so
# shift mode would find no clocked register to measure the port budgets from.
# The clock gates get the Liberty copy that sign-off times them with, which
# drops the condition on their falling arc.
proc timer_view {lib work} {
  if {[file extension $lib] eq ".gz"} {
    return $lib
  }
  set file [open $lib]
  set text [read $file]
  close $file
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    return $lib
  }
  set copy [file join $work [file tail $lib]]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# Both corners are loaded, so that the port budgets count from one register
# nearest the mean arrival at both. Sign-off, one corner to a session, may
# choose a neighbour of it at each corner.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(HANDOFF_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner [timer_view $lib $work]
  }
}
read_db $::env(HANDOFF_DB)
foreach corner {slow fast} {
  set spef $::env(HANDOFF_[string toupper $corner]_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source constraints/${design}_${mode}.sdc
set_propagated_clock [all_clocks]

set sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $sdc

puts "sdc: $design $mode written to $sdc"
