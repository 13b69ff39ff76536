Release 1.1 trial
=================

The fixes for release 1.1 were run on two trial builds on 25 and 26 December 2026, with ``build/`` a link to empty folders under /var/cache. They are not the release run: the code changed between their stages, and the top's trials started from placement of the first.

.. list-table::
   :header-rows: 1

   * - Build
     - Code
     - Stages
   * - First
     - tile at fdd2d08, top at fd1f2cc (AXI chain of 16 ``BUFx2_ASAP7_75t_SL`` aimed at SS alone); from 15a7de7 on, the final stages with the DEF clean-up
     - tile from synthesis (35 min at 8 threads), its sign-off and recovery; top from synthesis to the ECO at 12 threads, sign-off of the ECO's database with the offset bound raised to 100 ps for the trial; the hand-off of the closed levels
   * - Second
     - 85c1c21 (chain of ``BUFx16f_ASAP7_75t_SL`` aimed at SS and FF together)
     - top from the first build's placement (stamps up to date) through clock tree, routing and the ECO at 12 threads, and its leakage recovery

Tile
----

The tile's figures equal those of release 1.0: SIGNOFF PASS ``mlsd_tile`` (28 checks) with setup +9.8 ps and hold +9.0 ps at FF, leakage 0.02026 mW, power 23.74 mW, IR drop 0.46%; the recovery swapped the same cells (L to R 1,631, SL to R 27, SL to L 13) to the same mix (SLVT 1.4%, LVT 0.9%, RVT 97.7%), and ``mlsd_tile-leakage`` gave SIGNOFF PASS (29 checks) with setup +5.2 ps and leakage 0.01851 mW. The recovery now sources ``flow/common/timing_queries.tcl``.

AXI root
--------

Release 1.0's chain of LVT buffers was trimmed by flavour at SS and left the AXI flops 2.8 ps from the core flops at SS and 40.2 ps ahead at FF. The first trial built the chain of SLVT ``BUFx2`` aimed 28.1 ps ahead at SS on placement estimates:

.. list-table:: Offset of the AXI flops' mean clock arrival from the core flops'
   :header-rows: 1

   * - Chain
     - Tree stage, SS
     - Tree stage, FF
     - Routed, SS
     - Routed, TT
     - Routed, FF
   * - 16 ``BUFx2_ASAP7_75t_SL`` (first trial)
     - -27.9 ps
     - -40.6 ps
     - -1.6 ps
     - -15.9 ps
     - -25.9 ps
   * - 14 ``BUFx16f`` and 1 ``BUFx24``, SLVT (second trial)
     - -23.1 ps
     - -17.3 ps
     - -8.2 ps
     - -9.0 ps
     - -7.9 ps

The first trial's ECO stopped on its new offset step (FLW-0967, beyond 10 ps at TT and FF). The step's first run had failed before measuring, on a missing ``PLATFORM_DIR``, and was run again by hand; the fix is in 85c1c21. An SLVT ``BUFx2`` chain scales less than the core tree from SS to FF. Swapping the whole chain of the first trial's clock-tree database to each buffer in turn, on placement estimates, gave its delay at FF against SS as 0.583 for ``BUFx2``, 0.628 ``BUFx4``, 0.643 ``BUFx8`` and ``BUFx10``, 0.652 ``BUFx12``, 0.668 ``BUFx12f``, 0.673 ``BUFx16f`` and 0.677 ``BUFx24`` (all SLVT), 0.533 for LVT and 0.480 for RVT ``BUFx2``, against 0.660 for the core flops' mean arrival. Spreading the ``BUFx2`` chain along the row, to give it wire, made it scale less (0.50), since the added delay is the buffers' drive into the wire.

The second trial aimed at the routed offsets predicted from the first trial's shifts (+26.3 ps at SS, +14.7 ps at FF): +3.2 ps at SS and -2.6 ps at FF. It came out 11.4 ps and 5.3 ps earlier than predicted, since the ``BUFx16f`` chain's shift is not the ``BUFx2`` chain's, but within 10 ps at every corner: the ECO's step printed::

    axi_offset: slow    core flops 425.3 ps, AXI flops 417.1 ps, offset -8.2 ps (bound 10 ps)
    axi_offset: typical core flops 330.8 ps, AXI flops 321.8 ps, offset -9.0 ps (bound 10 ps)
    axi_offset: fast    core flops 281.1 ps, AXI flops 273.2 ps, offset -7.9 ps (bound 10 ps)
    axi_offset: within 10 ps at every corner

The three corners lie within 1.1 ps of each other, so the chain tracks the core tree. The aim was not moved to centre them: the flow repeats exactly at its thread counts, so the release run will give these figures, where a new aim would need a new trial. The shifts of this chain, +14.9 ps at SS and +9.4 ps at FF, are what a new aim would use. The ECO swapped 31 cells for setup and 410 for hold, and its own view left -1.4 ps of hold at FF on the stream inputs against its tighter minimum input delay (FLW-0938), as in release 1.0.

Timing views
------------

``flow/handoff/top_model.tcl`` was first tried on the tile, then on the first trial's closed top before its ECO, with the flow's own netlist and extraction, each pair of views read back by ``scripts/check_top_view.tcl`` (a positive shift is optimistic):

.. list-table::
   :header-rows: 1

   * - Model and read-back
     - Shift of the view's port slacks from flat timing's
   * - Tile, first version, driving cells kept in the read-back
     - setup +15.1 ps (``ref_levels[20]``) to -65.2 ps (``scan_out``), hold down to -27.6 ps (slow, ``func``)
   * - Tile, clock pins' arrival and derates fixed, driving cells kept
     - setup down to -13.3 ps (``ref_levels[109]``), hold up to +0.7 ps (slow, ``func``); +2.2 ps to -3.7 ps at fast
   * - Top, written with the tiles as their Liberty views, as the tile above
     - setup down to -77.9 ps (``s_axil_wdata[22]``), hold up to +48.3 ps (``scan_in[0]``, into a tile's scan input, whose slow view is written at 150 ps)
   * - Tile and top from flat timing, arcs compared from the pins
     - tile 0.0 ps at every port in ``func`` and ``shift`` at slow; top 0.0 ps at every port in ``func`` at slow (1,622 slacks) and typical, at most +1.0 ps (``scan_en``, hold) in ``shift`` at fast

The hand-off of the first build's closed top then ran ``make handoff`` with the six view sessions, three side by side, on sign-off's netlists and extraction, and ``make check-top-view`` read back all six pairs:

.. list-table:: Read-back of the first trial's closed top
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - ``func``, 1,622 port slacks
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - ``shift``, 1,624 port slacks
     - +3.6 ps (``scan_en`` hold)
     - +2.2 ps (``scan_en`` hold)
     - +1.0 ps (``scan_en`` hold)

Each entry is the largest shift of a view slack from flat timing's; every other port lay within 0.1 ps. ``scan_en`` reaches the registers of both clocks in ``shift``, and its hold arcs stand against each clock pin apart. ``make check-top-view-bad`` failed on both of its cases, as it must: the slow views read at the fast corner (setup +72.5 to -414.4 ps, hold +345.6 to -118.3 ps) and the late view read for hold (``s_axil_arready`` +201.2 ps, the figure of release 1.0's single view). The first run of ``check-top-view`` read no pair, because its work folder reached the sessions with a leading space (fixed in b933560).

The shifts of the first rows came from four causes, each fixed before the last row: the timer's arrival property leaves out clock arrivals, so the clock pins' own arrival of 19.2 ps (early) and 22.8 ps (late) had first been taken as 0; the read-back applied the constraints' 5% derates to the view's arcs a second time; a driver into a lumped pin capacitance is far slower than into the real wire (13.3 ps into 6.2 fF where flat timing gives 1.3 ps); and the tile's views, not its netlist, gave the top model's paths into the tiles. The output load of the arcs stays at the constraints' 10 fF, because after ``set_load`` the timer gave the same arrival at 2, 5 and 10 fF and another at 10 fF after a smaller load. A model session of the top takes 4 to 5 minutes and 8 GB.

Clock pins' skew tolerance
--------------------------

Flat timing of the second build's closed and recovered tops (the flow's netlist and extraction) gave the crossings between ``clk`` and ``s_axil_aclk``:

.. list-table:: Crossing slacks, closed top, recovered top in parentheses where it differs
   :header-rows: 1

   * - Mode and corner
     - AXI to core, setup
     - AXI to core, hold
     - core to AXI, setup
     - core to AXI, hold
   * - ``func``, slow
     - 228.7 ps (184.7)
     - 87.8 ps (87.7)
     - 96.4 ps (40.0)
     - 71.8 ps
   * - ``func``, fast
     - 477.5 ps (465.0)
     - 20.9 ps
     - 483.3 ps (461.1)
     - 25.0 ps
   * - ``shift``, slow
     - 9,325.4 ps (9,281.4)
     - 87.8 ps (87.7)
     - 4,010.7 ps (3,798.1)
     - 21.9 ps
   * - ``shift``, fast
     - 9,574.2 ps (9,561.7)
     - 20.9 ps
     - 4,415.7 ps (4,358.7)
     - 3.6 ps

So ``s_axil_aclk`` may arrive 3.6 ps late and 20.9 ps early against ``clk``, and the integration notes state 3 ps and 20 ps. With the latency of ``tests/cases/flat_timing_axi_late.sdc`` the closed top passed in ``shift`` at fast with 0.6 ps of hold, and with ``flat_timing_axi_early.sdc`` in ``func`` at fast with 0.9 ps. The other six cases of each latency were not run in the trial. ``scripts/clock_tree.tcl`` at the typical corner on the same top reported the AXI flops -9.0 ps from the core flops (293 against 3,072 flops), as the ECO's step did, and with the 25 ps of ``tests/cases/clock_tree_axi_late.sdc`` at the slow corner it reported +16.8 ps and failed, as ``make check-clock-tree-bad`` requires.

GDS
---

The tile's routed DEF holds 87 patches twice within their nets (81 on M3, 4 on M4, 2 on M2), and the first trial's top 121. ``flow/common/def_patches.py`` drops them before the GDS is streamed, and nothing else repeats within a net. In the hand-off of the first trial, ``flow/handoff/gds.py`` took 12,471 shapes out of 106 standard cells that the flow's merge had filled twice, and found no shape or instance drawn twice in either level's output, apart from repeats within the kit's own cells (93 in the tile's 106 cells, 168 in the top's 168).

``make check-handoff-gds-repeat-bad`` (a top that draws an M7 strap twice) and ``make check-handoff-gds-bad`` (a tile shape removed) both failed as they must, and the manifest listed the twelve libraries of the top.

Not run
-------

The second trial was not signed off, and its hand-off and own checks were not run through make; its flat timing was run on the flow's own netlist and extraction. ``make checks``, with three checks side by side, ran on the first trial's closed top, whose chain is the old one: the checks ran to the end without a clash, flat timing passed in both modes at both corners, also with ``s_axil_aclk`` 20 ps early and 3 ps late, and ``check-clock-tree`` failed at TT and FF on that top's AXI offsets (-15.9 ps and -25.9 ps), as it must; at SS it passed at -1.6 ps. ``make checks-leakage`` was not run in either trial. The first trial's sign-off of its closed top (SIGNOFF PASS, 30 checks, setup +25.3 ps, hold +7.1 ps at FF) read a top with the offset bound raised for the trial, so it shows the hand-off working, not a release.
