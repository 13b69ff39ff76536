set sdc [lindex $argv 0]
set file [open $sdc]
set text [read $file]
close $file

# no file sourced, no variable left to substitute
set failures {}
set line_number 0
foreach line [split $text "\n"] {
  incr line_number
  if {[regexp {^\s*source\M} $line]} {
    lappend failures "line $line_number sources a file: $line"
  }
  set bare $line
  while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
  if {[string first "\$" $bare] >= 0} {
    lappend failures "line $line_number holds a variable: $line"
  }
}

# clocks and port delays as numbers
set clocks [regexp -all -line {^create_clock } $text]
set inputs [regexp -all -line {^set_input_delay [0-9.-]+ } $text]
set outputs [regexp -all -line {^set_output_delay [0-9.-]+ } $text]
if {$clocks == 0 || $inputs == 0 || $outputs == 0} {
  lappend failures "$clocks clocks, $inputs input delays and $outputs output delays given as numbers"
}

foreach failure [lrange $failures 0 9] {
  puts "FAIL sdc_check [file tail $sdc]: $failure"
}
if {[llength $failures]} {
  puts "sdc_check: [file tail $sdc]: FAIL, [llength $failures] faults"
  exit 1
}
puts "sdc_check: [file tail $sdc]: $clocks clocks, $inputs input and $outputs output delays, no file sourced, no variable"
