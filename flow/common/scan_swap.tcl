source [file join [file dirname [info script]] netlist.tcl]

# DFFHQN* to SDFH* of the same drive and Vt, with SE on the scan enable and SI left for the stitch
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
      lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    }
  }

  foreach flop $flops {
    lassign $flop inst scan_name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
  }
  utl::info FLW 910 "[llength $flops] flops swapped to scan flops"

  set left [lmap inst [$block getInsts] {expr {[string match DFF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
  if {[llength $left]} {
    utl::error FLW 911 "[llength $left] flops have no scan twin: [lrange $left 0 9]"
  }
}

# the test enable of every clock gate must come from the scan enable port
proc check_clock_gate_enable {enable_port} {
  set block [ord::get_db_block]
  set gates [clock_gates $block]
  if {![llength $gates]} {
    utl::error FLW 912 "no clock gate in the design"
  }
  foreach gate $gates {
    set source [port_behind_buffers [[$gate findITerm SE] getNet]]
    if {$source ne $enable_port} {
      utl::error FLW 913 "clock gate [$gate getName] has SE from '$source', not $enable_port"
    }
  }
  utl::info FLW 914 "[llength $gates] clock gate(s) with SE on $enable_port"
}
