set case $::env(GUARD_CASE)

switch $::env(GUARD) {
  liberty {
    source flow/mlsd_tile/liberty_limits.tcl
    set lib [file join $::env(GUARD_DIR) [file tail $case]]
    file copy -force $case $lib
    limit_input_transitions $lib 150
  }
  slew {
    source flow/common/slew_report.tcl
    set file [open $case]
    set text [read $file]
    close $file
    puts "flow_guard: pins within 5% of their limit: [slew_report_pins $text 5]"
  }
}
