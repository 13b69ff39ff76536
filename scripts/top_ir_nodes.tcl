# worst static drop of the top over its grid nodes, cells and tile supply pins,
# from sign-off's node voltages, leaving out the one node at each tile's centre
# where sign-off puts the whole tile's current
# usage: tclsh scripts/top_ir_nodes.tcl IR_DIR SUPPLY_VOLTS LIMIT_PCT TILE_PATTERN
lassign $argv ir_dir supply limit pattern
set failures 0

foreach net {VDD VSS} {
  set path [file join $ir_dir $net.voltage.csv]
  if {![file readable $path]} {
    puts "FAIL top_ir_nodes: $path is missing"
    exit 1
  }
  set file [open $path]
  set header [split [gets $file] ,]
  if {$header ne {Instance Terminal Layer {X location} {Y location} Voltage}} {
    puts "FAIL top_ir_nodes: $path has the header '[join $header ,]'"
    exit 1
  }

  set nodes 0
  set tiles 0
  set worst -1.0
  set where ""
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      puts "FAIL top_ir_nodes: $path: unparsed line '$line'"
      exit 1
    }
    lassign $fields instance terminal layer x y volts
    if {[regexp -- $pattern $instance]} {
      incr tiles
      continue
    }
    incr nodes
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance $layer ($x, $y)"
    }
  }
  close $file
  if {!$nodes} {
    puts "FAIL top_ir_nodes: $path has no node outside the tiles"
    exit 1
  }

  set percent [expr {100.0 * $worst / $supply}]
  puts [format "top_ir_nodes: %s: %d nodes, worst drop %.2f mV (%.2f%%) at %s; %d tile centre nodes left out" \
    $net $nodes [expr {1000 * $worst}] $percent $where $tiles]
  if {$percent > $limit} {
    puts [format "FAIL top_ir_nodes: %s drops %.2f%%, over %.1f%%" $net $percent $limit]
    incr failures
  }
}
if {$failures} {
  exit 1
}
puts "top_ir_nodes: PASS"
