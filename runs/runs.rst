Runs
====

Every timing figure is at the slow corner (SS, 0.63 V, 100 C) with scan flops, the clock gate, 5% derates and 27 ps setup and 8 ps hold uncertainty, as the flow reports it unless the row names sign-off. Hold before the clock tree is with ideal clocks. Areas are standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - Tile synthesis, OVERLAP 6, first RTL, all flavours, ``ABC_AREA``
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 72,260
     - 8,838.6
   * - Tile synthesis, OVERLAP 6, RVT, ``-noabc`` and ``ABC_AREA`` (chosen settings)
     - tile
     - synthesis, register to register
     - +169.3
     - 0
     - 
     - 
     - 
     - 73,633
     - 8,897.1
   * - Tile OVERLAP sweep (``tile_synthesis_overlap``)
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 35,180 to 78,952
     - 
   * - Tile, OVERLAP 6, compare after add
     - tile
     - detailed placement
     - +6.1
     - 0
     - +19.3
     - 
     - 
     - 76,924
     - 9,393.2
   * - Tile run 4, OVERLAP 4 (commit b62c914)
     - tile
     - detailed placement
     - -9.5
     - -43.3
     - +19.3
     - 
     - 
     - 42,023
     - 5,420.0
   * - Tile run 4
     - tile
     - clock tree and repair
     - +1.2
     - 0
     - +10.0
     - 
     - 
     - 42,829
     - 5,527.6
   * - Tile run 4
     - tile
     - global route
     - -0.70
     - -1.92
     - 
     - 0
     - 
     - 
     - 
   * - Tile run 4 (``tile_first_pass``)
     - tile
     - final, sign-off timing
     - +10.2
     - 0
     - +9.1
     - 
     - 0
     - 42,847
     - 5,530.2
   * - Tile run 5, buffer at ``scan_out``
     - tile
     - detailed placement
     - -13.3
     - -67.0
     - +19.3
     - 
     - 
     - 42,024
     - 5,420.1
   * - Tile run 5
     - tile
     - global route
     - -1.32
     - -3.26
     - 
     - 0
     - 
     - 
     - 
   * - Tile run 5
     - tile
     - final, sign-off timing
     - +8.2
     - 0
     - +9.5
     - 
     - 0
     - 42,851
     - 5,529.6
   * - Top ``base``, first floorplan (``top_first_placement``)
     - top
     - detailed placement
     - -159.7
     - -11,805.9
     - +23.4
     - 
     - 
     - 27,979 own
     - 
   * - Top ``lanes``, logic held to lane regions
     - top
     - detailed placement
     - -298.7
     - -31,825.2
     - +23.3
     - 
     - 
     - 
     - 

   * - Top ``rtlfix``, matcher groups registered (commit 8f67c02)
     - top
     - detailed placement
     - -60.0
     - -1,752
     - 
     - 
     - 
     - 
     - 
   * - Top, tap step through step flops (commit 546d2bd)
     - top
     - detailed placement, after repair
     - +2.1
     - 0
     - 
     - 
     - 
     - 
     - 
   * - Top ``pass1`` (first top RTL), clock tree and repair
     - top
     - global route
     - -12.4
     - 
     - +10.0 (fast)
     - 0
     - 
     - 
     - 

   * - Top, period sum from one adder row (commit 04ba166)
     - top
     - detailed placement, after repair
     - +3.7
     - 0
     - +21.0 (fast)
     - 
     - 
     - 
     - 

   * - Tile, 7% growth, 58% (``tile_resize``, commit b574e5f)
     - tile
     - clock tree and repair
     - +4.3
     - 0
     - +10.0
     - 
     - 
     - 42,845
     - 
   * - Tile, 7% growth
     - tile
     - global route, after repair
     - -7.8
     - 
     - 
     - 0
     - 
     - 42,883
     - 
   * - Tile, 7% growth, sign-off (SIGNOFF PASS, commit cef1c32)
     - tile
     - GDS
     - +9.8
     - 0
     - +9.0
     - 
     - 0
     - 42,883
     - 5,534.1

   * - Top ``base`` (``top_second_pass``), spine at density 0.35, AXI root delayed
     - top
     - detailed placement, after repair
     - -2.4
     - -4.6
     - +20.8 (fast, ideal clocks)
     - 
     - 
     - 
     - 4,044.0
   * - Top ``base``
     - top
     - global route, after repair
     - +0.3
     - 0
     - -11.2 (fast)
     - 0
     - 
     - 
     - 
   * - Top ``base``, rails stacked to M9 (stopped)
     - top
     - detailed route, iteration 12
     - 
     - 
     - 
     - 
     - 147
     - 
     - 
   * - Top ``spine``, rails through M5 and M8 (commit 53a0374)
     - top
     - global route, after repair
     - +0.6
     - 0
     - -13.0 (fast)
     - 0
     - 
     - 
     - 
   * - Top ``spine``, sign-off (SIGNOFF FAIL: slack, electrical, ir, drc)
     - top
     - GDS
     - -25.6
     - -231.4
     - -19.8 (fast)
     - 
     - 0 (router), 1,527 M6.W.2 (deck)
     - 31,409
     - 4,168.3
   * - Top ``spine_eco`` (stopped)
     - top
     - ECO detailed route, iteration 6
     - 
     - 
     - 
     - 
     - 62
     - 
     - 
   * - Top ``base``, third pass, sign-off (flow d6e3547)
     - top
     - GDS
     - -0.6
     - 
     - -1.0 (fast)
     - 
     - 0 (router)
     - 
     - 
   * - Top ``base``, fourth pass (flow 73b7f32), 12 threads
     - top
     - global route, after repair
     - +40.1
     - 0
     - +17.4 (fast)
     - 0
     - 
     - 
     - 
   * - Top ``base``, fourth pass
     - top
     - final report, flow's extraction
     - +14.6
     - 0
     - +4.3 (fast)
     - 
     - 0 (router, six iterations)
     - 
     - 
   * - Top ``base_eco2``, Vt-swap ECO, sign-off (SIGNOFF FAIL: electrical, clocks, routing)
     - top
     - GDS
     - +25.3
     - 0
     - +9.8 (fast)
     - 
     - 1 Corner_Spacing M3 (sign-off's routing check)
     - 
     - 
   * - Top ``base``, fifth pass (flow 36ecff1, 45ae60d), 12 threads
     - top
     - clock tree, after repair
     - +29.7
     - 0
     - +20.0 (fast)
     - 
     - 
     - 
     - 
   * - Top ``base``, fifth pass
     - top
     - global route, after repair
     - +39.4
     - 0
     - +16.5 (fast)
     - 0
     - 
     - 
     - 
   * - Top ``base``, fifth pass
     - top
     - final report, flow's extraction
     - -10.2
     - -10.2
     - -11.4 (flow constraints: ``scan_en`` free, stream inputs 30 ps tighter)
     - 
     - 0 (router, five iterations)
     - 
     - 
   * - Top ``base_eco``, ECO 97ecb70, sign-off (SIGNOFF PASS, 29 checks)
     - top
     - GDS
     - +25.7
     - 0
     - +12.2 (fast)
     - 
     - 0
     - 35,945
     - 4,649.6
   * - Clean rebuild of 94fd0a1 (``runs/clean_rebuild.rst``), 8 threads
     - tile
     - placement
     - -12.2
     - 
     - +19.1
     - 
     - 
     - 
     - 
   * - Clean rebuild
     - tile
     - clock tree, after repair
     - +4.3
     - 
     - +10.0
     - 
     - 
     - 
     - 
   * - Clean rebuild
     - tile
     - global route, after repair
     - -7.8
     - 
     - +10.2
     - 0
     - 
     - 
     - 
   * - Clean rebuild
     - tile
     - final report, flow's extraction
     - -2.8 (``scan_en``; register to register +9.8)
     - -29.5
     - +8.2 (fast)
     - 
     - 0 (router, seven iterations)
     - 
     - 
   * - Clean rebuild, sign-off (SIGNOFF PASS, 27 checks)
     - tile
     - GDS
     - +9.8
     - 0
     - +9.0 (fast)
     - 
     - 0
     - 42,883
     - 5,534.1
   * - Clean rebuild, 12 threads
     - top
     - placement
     - -0.5
     - 
     - +21.4
     - 
     - 
     - 
     - 
   * - Clean rebuild
     - top
     - clock tree, after repair
     - +29.7
     - 0
     - +20.0 (fast)
     - 
     - 
     - 
     - 
   * - Clean rebuild
     - top
     - global route, after repair
     - +40.0
     - 0
     - +19.8 (fast)
     - 0
     - 
     - 36,466
     - 
   * - Clean rebuild
     - top
     - final report, flow's extraction
     - +4.4
     - 0
     - -5.0 (fast, flow constraints: stream inputs 30 ps tighter)
     - 
     - 0 (router, six iterations)
     - 
     - 
   * - Clean rebuild, ECO (``base_eco``)
     - top
     - ECO, flow's extraction
     - +25.3
     - 0
     - -3.5 (fast, flow constraints)
     - 
     - 
     - 
     - 
   * - Clean rebuild, ``base_eco`` sign-off (SIGNOFF PASS, 29 checks)
     - top
     - GDS
     - +25.3
     - 0
     - +12.4 (fast)
     - 
     - 0
     - 36,466
     - 4,687.3
   * - Tile leakage recovery (``runs/leakage_recovery.rst``), sign-off (SIGNOFF PASS, 28 checks)
     - tile
     - GDS
     - +5.2
     - 0
     - +9.0 (fast)
     - 
     - 0
     - 42,883
     - 5,534.1
   * - Top leakage recovery (``base_leakage``), sign-off (SIGNOFF FAIL: ``record`` alone)
     - top
     - GDS
     - +11.1
     - 0
     - +12.4 (fast)
     - 
     - 0
     - 36,466
     - 4,687.3
   * - Release 1.0 (3751193), ``mlsd_tile`` sign-off (SIGNOFF PASS, 28 checks)
     - tile
     - GDS
     - +9.8
     - 0
     - +9.0 (fast)
     - 
     - 0
     - 42,883
     - 5,534.1
   * - Release 1.0, ``mlsd_tile-leakage`` sign-off with ``--release`` (SIGNOFF PASS, 29 checks)
     - tile
     - GDS
     - +5.2
     - 0
     - +9.0 (fast)
     - 
     - 0
     - 42,883
     - 5,534.1
   * - Release 1.0, ``ascoli_mlsd`` (``base_eco``) sign-off (SIGNOFF PASS, 30 checks)
     - top
     - GDS
     - +25.3
     - 0
     - +12.4 (fast)
     - 
     - 0
     - 36,466
     - 4,687.3
   * - Release 1.0, ``ascoli_mlsd-leakage`` sign-off with ``--release`` (SIGNOFF PASS, 31 checks)
     - top
     - GDS
     - +11.1
     - 0
     - +12.4 (fast)
     - 
     - 0
     - 36,466
     - 4,687.3
   * - Release 1.1 trial, first build, ECO with a chain of 16 SLVT ``BUFx2`` (flow 15a7de7); its offset step stopped at -15.9 ps (TT) and -25.9 ps (FF)
     - top
     - ECO, flow's extraction
     - +25.3
     - 0
     - -6.2 (fast)
     - 
     - 
     - 
     - 
   * - Release 1.1 trial, first build, sign-off of the ECO's database with the offset bound raised (SIGNOFF PASS, 30 checks)
     - top
     - GDS
     - +25.3
     - 0
     - +7.1 (fast)
     - 
     - 0
     - 
     - 
   * - Release 1.1 trial, second build, chain of 14 SLVT ``BUFx16f`` and one ``BUFx24`` (flow 85c1c21); AXI offset -8.2, -9.0, -7.9 ps at SS, TT, FF
     - top
     - ECO, flow's extraction
     - +25.1
     - 0
     - -1.4 (fast)
     - 
     - 
     - 
     - 

Runs that decided something have a record of their own in this folder: ``tile_synthesis_overlap``, ``tile_first_pass``, ``top_first_placement``, ``top_first_route``, ``tile_resize``, ``top_second_pass``, ``top_third_pass``, ``top_fourth_pass``, ``top_fifth_pass``, ``clean_rebuild``, ``leakage_recovery``, ``release`` and ``release_1_1_trial``.

Flow against sign-off
---------------------

Sign-off judges slack only on a routed database, so the flow's figure and sign-off's stand side by side at the final stage of each level. The flow's constraints differ from sign-off's in two ways: ``scan_en`` is left free, so that shift paths get hold repair, and the stream inputs are repaired at hold against a minimum input delay 30 ps below the specification's. The figures are from the clean rebuild of 94fd0a1 and the recovery that followed it; the release run of 3751193 gave the same figures at every stage.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Setup, flow (slow)
     - Setup, sign-off (SS)
     - Hold, flow (fast)
     - Hold, sign-off (FF)
     - Cause of the difference
   * - Tile, final report
     - -2.8 ps
     - +9.8 ps
     - +8.2 ps
     - +9.0 ps
     - The flow's worst setup path starts at ``scan_en``, which sign-off holds. Its worst register-to-register path reads +9.8 ps, as sign-off does. Hold differs by the two extractions.
   * - Top, final report (``base``)
     - +4.4 ps
     - not run
     - -5.0 ps
     - not run
     - Sign-off was run on the ECO's database only.
   * - Top, after the ECO (``base_eco``)
     - +25.3 ps
     - +25.3 ps
     - -3.5 ps
     - +12.4 ps
     - The flow's three hold misses are on ``s_axis_tdata`` against its minimum input delay, which sign-off's is 30 ps above. Sign-off's worst hold is a scan path, ``u_pattern_match.group_match[157]`` into ``group_match[172]/SI``.
   * - Tile, after recovery
     - -26.9 ps
     - +5.2 ps
     - +9.0 ps
     - +9.0 ps
     - The recovery times the ports with the slow view's 150 ps input edge, where sign-off drives them with a ``BUFx4``; its worst endpoint was at -27.1 ps before and kept that as its floor.
   * - Top, after recovery
     - +11.1 ps
     - +11.1 ps
     - -3.5 ps
     - +12.4 ps
     - As after the ECO.
