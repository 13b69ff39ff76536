# Offset of the AXI flops' mean clock arrival from the top's core flops' at
# SS, TT and FF, on the routed database after the ECO, with the flow's
# extraction. The chain at the AXI root was aimed at the slow corner at the
# tree stage (clock_balance.tcl); this step stops the ECO with an error where
# the offset at any corner lies beyond AXI_BOUND ps (specification, "Clock
# trees"). The mean is that of sign-off's port budgets (mean_clock_arrival,
# midway between early and late, the tiles left out).
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib $::env(AXI_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(AXI_DB)
source $::env(AXI_LAYER_RC)
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(AXI_SPEF)
}
source /opt/signoff/sdc.tcl
read_sdc $::env(AXI_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set bound $::env(AXI_BOUND)
set misses {}
foreach corner {slow typical fast} {
  set core [mean_clock_arrival clk $corner]
  set axi [mean_clock_arrival s_axil_aclk $corner]
  set offset [expr {$axi - $core}]
  utl::report [format "axi_offset: %-7s core flops %.1f ps, AXI flops %.1f ps, offset %+.1f ps (bound %s ps)" \
    $corner $core $axi $offset $bound]
  if {abs($offset) > $bound} {
    lappend misses [format "%s %+.1f ps" $corner $offset]
  }
}
if {[llength $misses]} {
  utl::error FLW 967 "axi_offset: the AXI flops' offset from the core flops lies beyond $bound ps at [join $misses {, }]"
}
utl::report "axi_offset: within $bound ps at every corner"
