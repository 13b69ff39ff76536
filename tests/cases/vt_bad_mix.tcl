# a small block with too much SLVT and too little RVT, padded with fill and
# tap cells that would hide both if they were counted as RVT
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip vt_bad_mix]
foreach {master count} {INVx1_ASAP7_75t_SL 30 NAND2x1_ASAP7_75t_L 50 NOR2x1_ASAP7_75t_R 20
                        FILLER_ASAP7_75t_R 100 DECAPx2_ASAP7_75t_R 40 TAPCELL_ASAP7_75t_R 10} {
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block [$db findMaster $master] ${master}_$index
  }
}
write_db $::env(VT_DB)
