proc limit_input_transitions {lib limit} {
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
        lappend out "${indent}max_transition : $limit;"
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
  utl::info FLW 934 "$limited inputs of [file tail $lib] limited to $limit ps"
}
