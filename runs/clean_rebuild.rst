Clean rebuild: both levels from an empty build
==============================================

Both levels were built from a fresh clone of commit 94fd0a1 with ``build/`` a link to an empty folder, by one ``make -k signoff NUM_CORES=8 TOP_CORES=12 TOP_BACKEND_CORES=12 SIGNOFF_CORES=8``, in one session (25 December, 01:30 to 06:19 UTC). No file of an earlier build was read. The RTL is that of the freeze (04ba166), and the flow that of commits c0bbdd6 (AXI root and ECO), 788277b (grid check) and c98f05e (proof). Commit 94fd0a1 adds only the routed pictures. A first start of the same command with ``-j2`` stopped at once, because the flow's synthesis steps, which the tile's target calls by name, raced; the build folder was emptied and the command started again without ``-j``.

The same flow had been built once before from an empty folder, at 788277b, in a session that ended before its checks had run. That build's figures are quoted below where the two are compared, as "earlier build".

Tile
----

The tile ran at eight threads from 01:30 to 02:04 UTC (synthesis 1 min, placement 6 min, clock tree 2.6 min, global route 4.1 min, detailed route 15.9 min, final report 1.8 min) and its views took under a minute. Every figure of its flow equals the earlier build's, to the tenth of a picosecond.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Hold WNS
     - Notes
   * - Placement (ideal clocks)
     - -12.2 ps
     - +19.1 ps
     - 
   * - Clock tree, after repair
     - +4.3 ps
     - +10.0 ps
     - 116 hold buffers
   * - Global route, after repair
     - -7.8 ps
     - +10.2 ps
     - 37 hold buffers, no overflow
   * - Detailed route
     - 
     - 
     - 6,075, 524, 306, 4, 3, 3, 0 violations
   * - Final report (flow's extraction)
     - -2.8 ps
     - +8.2 ps (fast)
     - the setup figure is ``scan_en`` into ``branch[7].u_branch_metrics.branch_q[73]``, which the flow leaves free; register to register +9.8 ps

Top
---

The top ran at twelve threads from 02:11 to 04:06 UTC and the ECO from 04:06 to 04:13 (synthesis 1.3 min, floorplan 1.4 min, placement 7.5 min, clock tree 5.1 min, global route 20.7 min, detailed route 72.9 min, final report 5.2 min). Detailed route took longer than the earlier build's 62.3 min, because a CI run shared the machine for half of it. Every figure of its flow and ECO equals the earlier build's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Hold WNS, slow / fast
     - Notes
   * - Placement (ideal clocks)
     - -0.5 ps
     - +21.4 ps
     - 5,826 buffers at global placement, 590 at resizing
   * - Clock tree, after repair
     - +29.7 ps
     - +30.0 / +20.0 ps
     - 13 ``BUFx2_ASAP7_75t_L`` in the AXI root (FLW-0951): AXI flops 449.4 ps against core 474.3 ps, aimed 28.1 ps early; after repair 457.8 ps
   * - Global route, after repair
     - +40.0 ps
     - +47.5 / +19.8 ps
     - 1,481 hold buffers, no overflow; AXI flops 453.6 ps against core 469.8 ps
   * - Detailed route
     - 
     - 
     - 18,267, 4,751, 3,816, 158, 7, 0 violations
   * - Final report (flow's extraction)
     - +4.4 ps
     - +22.0 / -5.0 ps
     - AXI flops 424.7 ps against core 427.6 ps (the fifth pass: 455.9 against 426.6 ps)
   * - ECO (``base_eco``)
     - +25.3 ps
     - +22.0 / -3.5 ps
     - AXI root -2.8 ps at SS, within its 3 ps, so no chain swap; 4 drivers faster for slew, 36 cells faster for setup, 457 slower for hold

The ECO's log::

    eco: AXI flops -2.8 ps from the core flops at SS (-40.2 at FF), mean arrival, 13 chain buffers
    eco: AXI root, 0 swaps, AXI flops -2.8 ps from the core flops at SS (-40.2 at FF); chain L 13
    eco after the hold Vt swaps, extracted slow: setup wns 25.3, hold wns 22.0
    eco after the hold Vt swaps, extracted fast: setup wns 233.7, hold wns -3.5
    [WARNING FLW-0938] eco: hold slack -3.5 ps at fast after the swaps

The slow corner's hold, which the fifth pass left at -11.4 ps on ``scan_en`` into three AXI registers' scan enables, is +22.0 ps: the AXI root came out 2.8 ps early at SS where it had come out 29.3 ps late. The fast corner's -3.5 ps is on ``s_axis_tdata`` into ``u_stream_window.in_block[353]``, ``[335]`` and ``[331]``, against the flow's minimum input delay, which is 30 ps below the specification's. FLW-0938 names these paths in the ECO's log. At the fast corner the AXI flops lie 40.2 ps ahead of the core flops, because the chain is balanced at the slow corner alone.

Sign-off
--------

The tile's sign-off ran from 02:04 to 02:11. The top's first sign-off, started at 04:13, was ended at 04:16 by a mistaken kill of a process that belonged to it, and ``make -k`` then gave up on the checks and the hand-off. The same ``make -k signoff`` was started again at 04:16. Every stage was up to date, so it ran only the tile's sign-off a second time (04:16 to 04:24, the same figures) and the top's (04:24 to 05:23), and then the checks.

::

    SIGNOFF PASS mlsd_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ascoli_mlsd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clone outside the project's home, where the locked limits it compares against are not beside it. ``signoff run --only lock`` passes at both levels in the project's home. ``record`` passed at both levels (14 and 20 figures) against ``runs/signoff.csv``, whose figures did not move.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Tile
     - Top (``base_eco``)
   * - Setup slack, worst mode and corner
     - 0
     - +9.8 ps (SS)
     - +25.3 ps (SS)
   * - Hold slack at FF, SS, TT
     - 0
     - +9.0, +10.7, +10.9 ps
     - +12.4, +38.1, +26.6 ps
   * - Static IR drop, VDD and VSS
     - 1% tile, 2% top
     - 0.46%
     - 1.31% (``u_stream_window.in_block[305]``), 1.04%
   * - Power, typical corner, workload
     - 
     - 23.74 mW
     - 403.3 mW, the tiles included
   * - Leakage, typical corner
     - 
     - 0.02026 mW
     - 0.0456 mW, the top's own cells
   * - Worst slew at a tile input (top)
     - 150 ps
     - 
     - 145.3 ps at ``tile[0]`` ``win_samples[12]``
   * - Clock slew, worst
     - 
     - 16.6 ps
     - 42.0 ps
   * - Port skew
     - 
     - 9.6 ps
     - 35.1 ps
   * - DRC beyond a stock block's rules
     - none
     - none
     - none (456 of 2,278 windows, 60 min)
   * - Mutants
     - 26 of 30, 14 of 20
     - 30 of 30
     - 30 of 30, 19 of 20 (survivor 109, ``period_count``)
   * - Die area (goal)
     - 9,975 and 220,470 um2
     - 9,974.4 um2
     - 220,469.2 um2

Own checks
----------

``make checks`` ran from 05:23 to 06:19 at four threads a session, on the build's final databases and on the netlists and extraction of its two sign-off runs, which its freshness test found newer than each level's ``6_final.odb``. Every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state run of the top RTL (``check-xprop``)
     - PASS, 187 core cycles checked from edge 6, 64 beats, 5 triggers
   * - Scan shift (``check-scan``)
     - 256 bits through the tile's chain (3,017 flops) and each of the top's 17 chains (293 to 3,462 flops, 51,637 in all), none wrong or unknown; 1,412 s at the top
   * - Vt mix (``check-vt``)
     - tile SLVT 1.5%, LVT 4.7%, RVT 93.8% of 42,883 cells; top SLVT 4.1%, LVT 20.0%, RVT 75.9% of its own 36,466
   * - Flat timing, ``func`` (``check-flat-timing``)
     - setup +9.8 ps at slow (inside the tiles), hold +37.8 ps at slow and +9.0 ps at fast; 51,637 registers, none unclocked
   * - Flat timing, ``shift``, ``scan_en`` free
     - hold +15.0 ps at slow (-17.2 ps on the fifth pass) and +9.0 ps at fast
   * - Insertion and skew over all flops of both clocks (``check-clock-tree``)
     - 494.5 ps and 78.1 ps at slow, 335.4 ps and 82.8 ps at fast (limits 595 ps and 100 ps); a tile's share at most 115.1 ps at fast against 330 ps
   * - Floorplan and channels (``check-top-floorplan``)
     - channels 9.984 um in both rows
   * - Trellis stages, feed points of both levels, the top's grid and drop
     - PASS; the top's grid with the tiles' current alone 0.50% VSS; the top's drop 1.31% VDD and 1.04% VSS over 164,626 nodes
   * - Proof of the top's surviving mutant (``check-period-count-proof``)
     - k-induction passes: ``period_count`` without its core reset changes no output

The make then wrote the hand-off by the copying target of 94fd0a1. The hand-off of the later commits (``make handoff``) was run by its own targets on this build's databases and sign-off runs.

Not checked
-----------

- ``make checks-bad`` was not run on this build. Its targets were each seen to fail on their bad inputs when they were written, the hand-off's on this build.
- The top's sign-off was started twice, as said above. The second run read the same databases.
- Sign-off was not run on the top's pre-ECO database (``base``), so the run table gives no sign-off figure beside the flow's final report there.
- The pictures in ``runs/images/`` were drawn from the earlier build of 788277b, not from this one.
- At the fast corner the AXI flops lie 40.2 ps ahead of the core flops (the chain is balanced at the slow corner only). Sign-off's hold at FF (+12.4 ps) and flat timing's (+9.0 ps) pass with it.
- ``lock`` was not applicable in the clone, as said above.
