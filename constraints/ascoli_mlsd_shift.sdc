# scan_en is high while the chains shift
set_case_analysis 1 [get_ports scan_en]

set clk_period 10000
set axi_period 10000
source constraints/ascoli_mlsd_clocks.sdc

# every port gets half the shift period against the clock of its own logic
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival s_axil_aclk]
set budget [expr {$clk_period / 2}]

# core clock ports
set core_inputs {s_axis_tdata[*] s_axis_tvalid rst_n scan_en}
set core_outputs {trig_flag trig_index[*]}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max $budget [get_ports $core_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_inputs]
set_output_delay {*}$core_clock -max $budget [get_ports $core_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_outputs]

# axi clock ports
set axi_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready s_axil_aresetn scan_in[16]}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid scan_out[16]}]
set_input_delay {*}$axi_clock -max $budget $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max $budget $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs
