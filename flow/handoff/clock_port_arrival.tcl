# Arrival at a clock port, its driving cell's share, late and early in ps.
# The timer's arrival property leaves out clock arrivals, so it is read off
# the worst register to register paths of the clock: the launch clock's (in)
# line is the late one and the capture clock's the early one. The search is
# filtered, so it must come after every pin property query of the session.
proc clock_port_arrival {clock port work} {
  set report [file join $work .clock_paths_$clock.rpt]
  report_checks -path_delay max -format full_clock_expanded -group_path_count 20 -endpoint_path_count 1 \
    -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_group $clock -digits 4 > $report
  set file [open $report]
  set text [read $file]
  close $file
  file delete $report
  set found {}
  set name [string map {[ \\[ ] \\]} $port]
  foreach path_text [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
    set parts [split [string map [list "data arrival time" \x02] $path_text] \x02]
    foreach part [lrange $parts 0 1] side {late early} {
      if {![dict exists $found $side] && [regexp -line "^\\s*(\\S+)\\s+\\S+ \\^ $name \\(in\\)\$" $part -> delay]} {
        dict set found $side $delay
      }
    }
  }
  foreach side {late early} {
    if {![dict exists $found $side]} {
      error "no $side arrival of $port in the worst paths of $clock"
    }
  }
  return [list [dict get $found late] [dict get $found early]]
}
