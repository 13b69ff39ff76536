# port budgets count from the mean arrival of each clock at the top's own registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival s_axil_aclk]

# stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core_clock -max 360 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs

# trigger
set trigger_outputs [get_ports {trig_flag trig_index[*]}]
set_output_delay {*}$core_clock -max 450 $trigger_outputs
set_output_delay {*}$core_clock -min 0 $trigger_outputs

# core reset
set_input_delay {*}$core_clock -max [expr {$clk_period / 2}] [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# axi4-lite
set axi_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axi_clock -max 900 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 900 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# axi reset
set_input_delay {*}$axi_clock -max [expr {$axi_period / 2}] [get_ports s_axil_aresetn]
set_input_delay {*}$axi_clock -min 0 [get_ports s_axil_aresetn]

# scan, chains 0 to 15 on the core clock and chain 16 on the axi clock
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max [expr {$clk_period / 2}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max [expr {$clk_period / 2}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$axi_clock -max [expr {$axi_period / 2}] [get_ports {scan_in[16]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$axi_clock -max [expr {$axi_period / 2}] [get_ports {scan_out[16]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[16]}]
