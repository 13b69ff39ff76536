# metric bit 0 of step 5 fed from step 3 instead of step 4, as a register moved
# back across a stage would leave it
suppress_msg 1212
foreach library $::env(TRELLIS_LIBS) {
  read_liberty $library
}
read_verilog $::env(TRELLIS_NETLIST)
link_design mlsd_tile

proc metric_flop {stage} {
  foreach instance [get_cells *] {
    if {[string match "step\\\[$stage\\\].u_acs.metric_q\\\[0\\\]*" [get_full_name $instance]]} {
      return $instance
    }
  }
  error "no metric bit 0 of step $stage in $::env(TRELLIS_NETLIST)"
}

proc output_net {instance} {
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      $pins finish
      return [$pin net]
    }
  }
  $pins finish
  error "[get_full_name $instance] drives no net"
}

set data [[metric_flop 5] find_pin D]
disconnect_pin [$data net] $data
connect_pin [output_net [metric_flop 3]] $data
write_verilog $::env(BAD_NETLIST)
