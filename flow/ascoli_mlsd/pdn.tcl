# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails, M5 and M8 straps, and M9 straps, which carry the block's supply pins
# The first routing passes stacked the rails straight up to M9, which put a
# 1.6 um via column through M3 to M8 on every rail at every M9 strap, and left
# 27,000 router violations, mostly M2 end-of-line at the cells beside them.
# Narrow M5 straps take the rails up as in the tile, and M8 straps join them
# to M9. The kit's spacing rules above M6 break pdngen's default via arrays,
# so every connection to M8 or M9 gets a cut pitch wide enough for V8.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.216 -pitch 5.4 -offset 1.35
# M8 and M9 straps at 2 um, the kit's widest (M8.W.5, M9.W.5). M9, 0.4 ohm a
# square at sign-off, runs every 10 um for each net, placed so that every
# 16 um bump pad of the 40 um array (scripts/top_power_sources.tcl) lands on
# two straps of its net, 2.5 um and 7.5 um from its centre: at an offset of
# 4 um the VDD pads landed on one strap, and the tiles' drop on VDD at the
# floorplan was 2.8 times that on VSS.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10 -offset 2
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10 -offset 1.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# A stack from M5 to a wide M8 strap put an M6 landing as tall as the strap
# under it, and M6 may be at most 0.64 um across its direction (M6.W.2, 1,527
# places in the first routed top). Three rows of cuts give 0.26 to 0.28 um.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 3 -max_columns 3
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M8 straps over each tile, stacked down onto its M5 straps
# VDD and VSS stand half a pitch apart, centred at half the tile's height
# modulo that half pitch from the tile's lower edge (pdngen centres the first
# strap, VSS here, at the offset from it, in either orientation), so that the
# stacks land at the same tile-local points in the mirrored north row as in the
# south row, and one set of feed points serves the tile's own drop analysis
# (design review R10). scripts/tile_power_sources.tcl fails if they do not.
set tile_master [[ord::get_db] findMaster mlsd_tile]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set tile_height [expr {[$tile_master getHeight] / double($microns)}]
# At a 20 um pitch the tile's own run, fed at the stacks, dropped 1.61% on VDD
# against its 1% share, worst 18 um beyond the last strap at the spine edge.
set m8_pitch 10.0
set m8_width 2.0
set m8_offset [expr {fmod($tile_height / 2, $m8_pitch / 2)}]
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mlsd_tile \
    -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid tiles -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset $m8_offset
# The tile's supply pins are pads of 0.4 um on its M5 straps at these stacks'
# points (flow/mlsd_tile/post_pdn.tcl), so the stacks are small there too.
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.114 -max_rows 3 -max_columns 3
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch 0.114
