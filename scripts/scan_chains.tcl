set top $::env(SCAN_TOP)
set out_dir $::env(SCAN_OUT_DIR)
set clock_ports $::env(SCAN_CLOCKS)
file mkdir $out_dir

suppress_msg 1212
foreach lib $::env(SCAN_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $top

proc cell_name {pin} {
  return [get_name [[$pin instance] cell]]
}

proc instance_pin {instance name} {
  set pins [$instance pin_iterator]
  set found NULL
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin port_name] eq $name} {
      set found $pin
    }
  }
  $pins finish
  return $found
}

# Every place the value on a driver's net goes on the chain, through buffers and
# inverters: {port PIN inverted} or {flop SI_PIN inverted}. Functional loads and
# other ports are left.
proc chain_steps {driver inverted} {
  set steps {}
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin eq $driver || ![$pin is_load]} continue
    if {[$pin is_top_level_port]} {
      if {[string match scan_out* [get_full_name $pin]]} {
        lappend steps [list port $pin $inverted]
      }
      continue
    }
    if {![$pin is_leaf]} continue
    set cell [cell_name $pin]
    set port [$pin port_name]
    if {[regexp {^(BUF|HB)} $cell] && $port eq "A"} {
      lappend steps {*}[chain_steps [instance_pin [$pin instance] Y] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $cell] && $port eq "A"} {
      lappend steps {*}[chain_steps [instance_pin [$pin instance] Y] [expr {!$inverted}]]
    } elseif {[string match SDFH* $cell] && $port eq "SI"} {
      lappend steps [list flop $pin $inverted]
    }
  }
  $pins finish
  return $steps
}

# scan ports by bit
set scan_inputs {}
set scan_outputs {}
foreach port [get_ports scan_in*] {
  lappend scan_inputs [get_full_name $port]
}
foreach port [get_ports scan_out*] {
  lappend scan_outputs [get_full_name $port]
}
set scan_inputs [lsort -dictionary $scan_inputs]
if {![llength $scan_inputs]} {
  puts "scan_chains: $top has no scan input port"
  exit 1
}

set failures 0
set on_chain [dict create]
set chains {}
foreach input $scan_inputs {
  set output [string map {scan_in scan_out} $input]
  set driver [sta::get_port_pin [get_ports $input]]
  set inverted 0
  set length 0
  set end ""
  while {1} {
    set steps [chain_steps $driver $inverted]
    if {[llength $steps] != 1} {
      set end "[llength $steps] chain loads after [get_full_name $driver]"
      break
    }
    lassign [lindex $steps 0] kind pin inverted
    if {$kind eq "port"} {
      set end [get_full_name $pin]
      break
    }
    set flop [$pin instance]
    set name [get_full_name $flop]
    if {[dict exists $on_chain $name]} {
      set end "a second visit to $name"
      break
    }
    dict set on_chain $name $input
    incr length
    set inverted [expr {!$inverted}]
    set driver [instance_pin $flop QN]
  }
  if {$end ne $output} {
    puts "FAIL $input: $length flops, then $end, not $output"
    incr failures
  } else {
    puts [format "ok   %-12s -> %5d flops -> %-13s %s" $input $length $output [expr {$inverted ? "inverted" : "upright"}]]
  }
  lappend chains [list $input $output $length $inverted]
}

# every scan flop on exactly one chain
set flops 0
set missed {}
foreach instance [sta::network_leaf_instances] {
  if {[string match SDFH* [get_name [$instance cell]]]} {
    incr flops
    if {![dict exists $on_chain [get_full_name $instance]]} {
      lappend missed [get_full_name $instance]
    }
  }
}
if {[llength $missed]} {
  puts "FAIL [llength $missed] of $flops scan flops are on no chain, e.g. [lindex $missed 0]"
  incr failures
} else {
  puts "ok   all $flops scan flops of $top lie on the [llength $chains] chain(s)"
}
if {$failures} {
  puts "scan_chains: $failures failure(s) in $top"
  exit 1
}

# chain table for the bench
set file [open [file join $out_dir scan_chains.vh] w]
set longest 0
set lengths {}
set inverts {}
set ports {}
foreach chain $chains {
  lassign $chain input output length inverted
  set longest [expr {max($longest, $length)}]
  set bit [expr {[regexp {\[(\d+)\]$} $input -> index] ? $index : 0}]
  set lengths [linsert $lengths 0 "32'd$length"]
  set inverts [linsert $inverts 0 "1'b$inverted"]
  set ports [linsert $ports 0 "32'd$bit"]
}
puts $file "localparam integer CHAINS = [llength $chains];"
puts $file "localparam integer SCAN_WIDTH = [llength $scan_inputs];"
puts $file "localparam integer LONGEST = $longest;"
puts $file "localparam \[32*CHAINS-1:0\] CHAIN_LENGTH = {[join $lengths {, }]};"
puts $file "localparam \[CHAINS-1:0\] CHAIN_INVERTS = {[join $inverts {, }]};"
puts $file "localparam \[32*CHAINS-1:0\] CHAIN_PORT = {[join $ports {, }]};"
close $file

# the design as the bench instantiates it: clocks on the shift clock, scan_en high,
# scan ports on the bench's vectors, every other input low
set connections {}
set buses [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set base [regsub {\[\d+\]$} $name {}]
  dict lappend buses $base [list $name [get_property $port direction]]
}
dict for {base bits} $buses {
  set direction [lindex $bits 0 1]
  set width [llength $bits]
  if {$base in $clock_ports} {
    lappend connections ".$base\(shift_clock)"
  } elseif {$base eq "scan_en"} {
    lappend connections ".$base\(1'b1)"
  } elseif {$base eq "scan_in"} {
    lappend connections ".$base\(scan_in)"
  } elseif {$base eq "scan_out"} {
    lappend connections ".$base\(scan_out)"
  } elseif {$direction eq "input"} {
    lappend connections ".$base\({$width{1'b0}})"
  } else {
    lappend connections ".$base\()"
  }
}
set file [open [file join $out_dir scan_design.vh] w]
puts $file "$top dut (\n    [join $connections ",\n    "]\n);"
close $file
puts "scan_chains: [llength $chains] chain(s), longest $longest flops, written to $out_dir"
