# the top's grid built again with its M9 straps at an offset of 4 um, where
# each VDD pad lands on one strap of its net
read_db $::env(TAPCELL_DB)

rename add_pdn_stripe flow_add_pdn_stripe
proc add_pdn_stripe {args} {
  set layer [lsearch -exact $args -layer]
  set offset [lsearch -exact $args -offset]
  if {[lindex $args $layer+1] eq "M9" && $offset >= 0} {
    lset args $offset+1 4
  }
  flow_add_pdn_stripe {*}$args
}

source $::env(PDN_TCL)
pdngen
write_db $::env(BAD_DB)
