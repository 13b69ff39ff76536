# scan_en held at 1 in shift, as sign-off's own shift mode does: the tile's clock
# gate then passes no edge in OpenSTA and every tile flop is unclocked
set_case_analysis 1 [get_ports scan_en]
