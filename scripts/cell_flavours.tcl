# The kit ships Verilog models for its RVT cells only. Each LVT or SLVT cell
# named becomes a module of that name around the RVT model of the same
# function, which is read in place from the kit.

set model_dir [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
set output [lindex $argv 0]

# cells asked for
set wanted {}
set arguments [lrange $argv 1 end]
for {set i 0} {$i < [llength $arguments]} {incr i} {
  set word [lindex $arguments $i]
  if {$word eq "-netlist"} {
    set file [open [lindex $arguments [incr i]]]
    set text [read $file]
    close $file
    foreach {match cell} [regexp -all -inline {\m(\w+_ASAP7_75t_(?:L|SL))\s+\S+\s*\(} $text] {
      dict set wanted $cell 1
    }
  } else {
    dict set wanted $word 1
  }
}

# ports of the RVT models
set ports {}
foreach path [glob -directory $model_dir *_RVT_*.v] {
  set file [open $path]
  set text [read $file]
  close $file
  foreach chunk [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp {module\s+(\w+_ASAP7_75t_R)\s*\(} $chunk -> name]} continue
    set directions {}
    foreach {line direction names} [regexp -all -inline -line {^\s*(input|output)\s+([^;]+);} $chunk] {
      foreach pin [split [string map {" " "" "\t" ""} $names] ,] {
        lappend directions $direction $pin
      }
    }
    dict set ports $name $directions
  }
}

set file [open $output w]
foreach cell [lsort [dict keys $wanted]] {
  regexp {^(\w+_ASAP7_75t_)(?:L|SL)$} $cell -> stem
  set model ${stem}R
  if {![dict exists $ports $model]} {
    close $file
    file delete $output
    puts stderr "cell_flavours: no RVT model $model for $cell in $model_dir"
    exit 1
  }
  set directions [dict get $ports $model]
  set names [lmap {direction pin} $directions {set pin}]
  puts $file "module $cell ([join $names {, }]);"
  foreach {direction pin} $directions {
    puts $file "  $direction $pin;"
  }
  puts $file "  $model rvt ([join [lmap pin $names {string cat .$pin ($pin)}] {, }]);"
  puts $file "endmodule\n"
}
close $file
puts "cell_flavours: [dict size $wanted] LVT and SLVT cells around their RVT models in $output"
