source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# window, references and enable from the spine registers
set spine_inputs [get_ports {win_samples[*] win_right_valid[*] ref_levels[*] clk_en}]
set_input_delay {*}$outside -max [expr {0.60 * $clock_period}] $spine_inputs
set_input_delay {*}$outside -min 30 $spine_inputs

# decisions to the match register
set_output_delay {*}$outside -max [expr {0.70 * $clock_period}] [get_ports {dec_symbols[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dec_symbols[*]}]

# scan
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max [expr {0.50 * $clock_period}] $scan_inputs
set_input_delay {*}$outside -min 30 $scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $clock_period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
