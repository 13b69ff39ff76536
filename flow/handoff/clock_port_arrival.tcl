# Arrival at a clock port, its driving cell's share, late and early in ps.
# The timer's arrival property leaves out clock arrivals, so it is read off
# the capture clock of the worst paths into the clock's registers: a setup
# check captures with the early arrival and a hold check with the late one.
# The search is filtered, so it must come after every pin property query of
# the session.
proc clock_port_arrival {clock port work} {
  set found {}
  set name [string map {[ \\[ ] \\]} $port]
  foreach {path_delay side} {max early min late} {
    set report [file join $work .clock_paths_[pid]_$clock.rpt]
    report_checks -path_delay $path_delay -format full_clock_expanded -group_path_count 20 -endpoint_path_count 1 \
      -to [all_registers -data_pins] -path_group $clock -digits 4 > $report
    set file [open $report]
    set text [read $file]
    close $file
    file delete $report
    foreach path_text [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
      set capture [lindex [split [string map [list "data arrival time" \x02] $path_text] \x02] 1]
      if {[regexp -line "^\\s*(\\S+)\\s+\\S+ \\^ $name \\(in\\)\$" $capture -> delay]} {
        dict set found $side $delay
        break
      }
    }
    if {![dict exists $found $side]} {
      error "no $side arrival of $port in the worst paths into the registers of $clock"
    }
  }
  return [list [dict get $found late] [dict get $found early]]
}
