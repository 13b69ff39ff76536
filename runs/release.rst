Release 1.0: make signoff from a fresh clone
============================================

Release 1.0 is commit 3751193. Both levels were built from a fresh clone with ``build/`` a link to an empty folder under /var/cache, on 25 December 2026 between 07:15 and 11:55 UTC, by the targets of ``make signoff``. No file of an earlier build was read.

How it was run
--------------

``make signoff`` runs its targets one after another, and ``-j`` is not safe with it (``mk/signoff.mk``). To fit the session, its targets were run as separate ``make`` invocations in the one clone, side by side where neither reads what the other writes, with the thread counts of the clean rebuild so that the flow repeats exactly. A target whose sign-off had already run was named with ``-o`` so that it was not run a second time. Each invocation also carried ``NUM_CORES=8 TOP_CORES=12 TOP_BACKEND_CORES=12`` where the table names no other count; a thread count enters no stamp. Every stage is content-stamped, so an invocation that reaches a stage already built says "up to date" and runs nothing.

.. list-table::
   :header-rows: 1

   * - Start and end (UTC)
     - Invocation
     - Result
   * - 07:15 to 07:46
     - ``make tile-final tile-views NUM_CORES=8``
     - tile to GDS and its views
   * - 07:46 to 08:00
     - ``make signoff-tile SIGNOFF_CORES=3``
     - SIGNOFF PASS ``mlsd_tile``, 28 checks
   * - 07:46 to 09:27
     - ``make top-eco NUM_CORES=8 TOP_CORES=12 TOP_BACKEND_CORES=12``
     - top to GDS and its ECO (``base_eco``)
   * - 08:00 to 08:05
     - ``make tile-leakage-views NUM_CORES=3``
     - tile recovery, finish, GDS and views (``base_leakage``)
   * - 08:05 to 08:16
     - ``make signoff-tile-leakage -o signoff-tile SIGNOFF_CORES=3``
     - SIGNOFF PASS ``mlsd_tile-leakage`` with ``--release``, 29 checks
   * - 09:27 to 10:43
     - ``make signoff-top SIGNOFF_CORES=6``
     - SIGNOFF PASS ``ascoli_mlsd`` (``base_eco``), 30 checks
   * - 09:27 to 09:40
     - ``make top-leakage TOP_BACKEND_CORES=8``
     - top recovery, finish and GDS (``base_leakage``)
   * - 09:40 to 10:39
     - ``make signoff-top-leakage -o signoff-top -o signoff-tile-leakage SIGNOFF_CORES=8``
     - SIGNOFF PASS ``ascoli_mlsd-leakage`` with ``--release``, 31 checks
   * - 10:39 to 11:00
     - ``make signoff-handoff -o signoff-tile -o signoff-top -o signoff-leakage HANDOFF_THREADS=4``
     - every view of both levels and the manifest; ``check-top-view`` passed
   * - 10:39 to 11:12
     - ``make checks-leakage``
     - passed
   * - 10:43 to 11:49
     - ``make checks``
     - passed
   * - 11:49 to 11:55
     - ``make checks-bad``
     - every own check failed on its bad input, as it must

The clone was made at c83904d. Commits ea84a5d and 3751193 were pulled into it at 07:32 and 07:47, while the tile's flow ran and as the top's began. They change only ``mk/handoff.mk``, ``mk/leakage.mk`` (the ``--release`` flag of the recovered levels' sign-off) and the integration notes, which no flow stage reads. The tile's flow was started on c83904d, the top's flow and ``signoff-tile`` on ea84a5d (at 07:46:39, 49 s before 3751193 was pulled), and every later invocation on 3751193. After the run, ``make tile-final tile-views tile-leakage-views top-eco top-leakage`` at 3751193 in the same clone found every stage up to date: the tile's nine stamps (synthesis to views, and the recovery), the recovered tile's views and the top's nine (synthesis to the ECO, and the recovery), 19 in all.

Flow
----

Every figure of every flow stage, the tile's, the top's, the ECO's and both recoveries', equals that of the clean rebuild of 94fd0a1 and of the recovery that followed it (run records "Clean rebuild" and "Leakage recovery on the closed databases"): the metrics that the flow writes at each stage were compared key by key, run times and memory left out, and none differed. The netlists differ only in the source paths that synthesis writes into them.

The top's flow took 101 minutes at twelve threads, the ECO included (detailed route 59.3 min, global route 15.4 min), against 122 minutes in the clean rebuild, where a CI run had shared the machine.

The ECO's log::

    eco: AXI root, 0 swaps, AXI flops -2.8 ps from the core flops at SS (-40.2 at FF); chain L 13
    eco: setup, 36 cells swapped in all
    eco: hold, 457 cells swapped in all
    [WARNING FLW-0938] eco: hold slack -3.5 ps at fast after the swaps

The tile's recovery::

    leakage: cells swapped, SL to L 13, SL to R 27, L to R 1631
    leakage: Vt mix before, SLVT 622 (1.5%), LVT 2017 (4.7%), RVT 40244 (93.8%) of 42883 cells
    leakage: Vt mix after, SLVT 582 (1.4%), LVT 399 (0.9%), RVT 41902 (97.7%) of 42883 cells
    leakage: slow corner 180.990 uW before, 166.113 uW after, 8.2% saved
    leakage: ports lost at most 9.20 ps of setup slack (allowed 14 ps)

The top's recovery::

    leakage: cells swapped, L to R 6095, SL to R 281, SL to L 398
    leakage: Vt mix before, SLVT 1495 (4.1%), LVT 7282 (20.0%), RVT 27689 (75.9%) of 36466 cells
    leakage: Vt mix after, SLVT 816 (2.2%), LVT 1585 (4.3%), RVT 34065 (93.4%) of 36466 cells
    leakage: slow corner 326.921 uW before, 184.818 uW after, 43.5% saved

Leakage at SS and 100 C (``report_power`` in the recovery, on the final netlist and extraction), per tile, per top and per block:

.. list-table::
   :header-rows: 1

   * - Part
     - Closed
     - Recovered
     - Saved
   * - One tile
     - 181.0 uW
     - 166.1 uW
     - 14.9 uW
   * - 16 tiles
     - 2,896 uW
     - 2,658 uW
     - 238 uW
   * - The top's own cells
     - 326.9 uW
     - 184.8 uW
     - 142.1 uW
   * - Block
     - 3,223 uW
     - 2,843 uW
     - 380 uW (11.8%)

The ECO's FLW-0938 is the flow's own view: its three fast-corner hold misses are on ``s_axis_tdata`` against a minimum input delay 30 ps below the specification's, and sign-off, at the specification's, passes them.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF, SS, TT)
     - IR drop
     - Power, leakage (TT)
   * - ``mlsd_tile``
     - SIGNOFF PASS, 28 checks
     - +9.8 ps
     - +9.0, +10.7, +10.9 ps
     - 0.46% VDD, 0.42% VSS
     - 23.74 mW, 0.02026 mW
   * - ``mlsd_tile-leakage``, ``--release``
     - SIGNOFF PASS, 29 checks
     - +5.2 ps
     - +9.0, +10.7, +10.9 ps
     - 0.46% VDD, 0.42% VSS
     - 23.67 mW, 0.01851 mW
   * - ``ascoli_mlsd`` (``base_eco``)
     - SIGNOFF PASS, 30 checks
     - +25.3 ps
     - +12.4, +38.1, +26.6 ps
     - 1.31% VDD, 1.04% VSS
     - 403.3 mW, 0.04555 mW
   * - ``ascoli_mlsd-leakage``, ``--release``
     - SIGNOFF PASS, 31 checks
     - +11.1 ps
     - +12.4, +38.1, +26.6 ps
     - 1.30% VDD, 1.04% VSS
     - 401.9 mW, 0.02530 mW

The top's power includes the 16 tiles, and its leakage is that of its own cells. The runs with ``--release`` report ``"release": true``; nothing was pending. ``lock`` passed at all four, ``frozen`` at both recovered levels (16 items in the tile, 24 at the top), ``levels`` at the tops (each reading its tile's sign-off), ``goals`` at all four, ``record`` at all four (the figures lie within 2% of ``runs/signoff.csv``), and ``mutants`` gave 30 of 30 in the tile and 30 of 30 and 19 of 20 in control at the top. Not applicable: ``antenna`` (the kit has no antenna rules), ``rebuilt`` and ``faults`` (none listed), ``frozen`` at the closed levels, and ``macros`` and ``levels`` in the tile. DRC ran on 36 of the tile's 112 windows and 456 of the top's 2,278, with no marker beyond the stock blocks' rules.

Own checks
----------

``make checks`` (closed databases, 10:43 to 11:49) and ``make checks-leakage`` (recovered databases, 10:39 to 11:12) passed in full.

.. list-table::
   :header-rows: 1

   * - Check
     - Closed
     - Recovered
   * - Flat timing, ``func``, slow: setup, hold
     - +9.8, +37.8 ps
     - +5.2, +37.6 ps
   * - Flat timing, ``func``, fast: hold
     - +9.0 ps
     - +9.0 ps
   * - Flat timing, ``shift``, slow and fast: hold
     - +15.0, +9.0 ps
     - +15.0, +9.0 ps
   * - Insertion and skew over all 51,637 flops, slow
     - 494.5 ps, 78.1 ps
     - 494.5 ps, 78.1 ps
   * - Insertion and skew, fast
     - 335.4 ps, 82.8 ps
     - 335.4 ps, 82.8 ps
   * - Vt mix, tile (SLVT, LVT, RVT of 42,883)
     - 1.5%, 4.7%, 93.8%
     - 1.4%, 0.9%, 97.7%
   * - Vt mix, top's own cells (of 36,466)
     - 4.1%, 20.0%, 75.9%
     - 2.2%, 4.3%, 93.4%

Flat timing read every register of both netlists with none unclocked, in both modes at both corners, and the tile alone too. The other checks ran on the closed databases only, since a Vt swap moves no cell, pin or wire: ``check-xprop`` (187 core cycles, 5 triggers), ``check-scan`` (256 bits through each of the 17 chains of 51,637 flops and the tile's chain of 3,017, none wrong), ``check-top-floorplan`` (channels 9.984 um in both rows), ``check-trellis-stages``, ``check-tile-power-sources`` and ``check-top-power-sources`` (the committed feed points equal those of the built grids), ``check-top-grid`` (0.57% VDD and 0.50% VSS from the tiles' current alone), ``check-top-ir`` (1.31% and 1.04%, as sign-off) and ``check-period-count-proof`` (k-induction, pass).

``make checks-bad`` (11:49 to 11:55) ran each own check on its bad input in ``tests/cases/`` against this build, and each failed as it must: 19 cases over 17 targets, among them flat timing with ``scan_en`` held, a sign-off run older than its database, the top's grid with its M9 straps moved, the proof on a mutant that changes the tap, and the three hand-off checks. A recovered top's slow view given as its fast view read -484.5 ps at setup and +475.5 ps at hold from flat timing, far beyond the bounds of 70 and 180 ps.

Hand-off
--------

``make signoff-handoff`` wrote ``build/handoff/`` from the recovered levels in 21 minutes. The manifest names commit 3751193 with a clean tree, and each level's database and the sign-off run that judged it (SIGNOFF PASS at both). Both SPEF files of each level are equal, as the kit's single RC rules make them. ``sdc_check`` found no sourced file and no variable in the four SDC files (the top's: 2 clocks, 1,500 input and 132 output delays). ``gds.py`` found the tile's geometry in the top's GDS equal to the recovered tile's own (380,911 shapes in 114 cells, 12,592 of them drawn twice).

::

    check_top_view: slow setup: worst port s_axil_araddr[6], view slack +57.2 ps from flat timing's
    check_top_view: slow hold: worst port s_axil_arready, view slack +165.2 ps from flat timing's
    check_top_view: typical setup: worst port s_axil_araddr[6], view slack +40.9 ps from flat timing's
    check_top_view: typical hold: worst port s_axil_arready, view slack +115.5 ps from flat timing's
    check_top_view: fast setup: worst port scan_in[8], view slack +31.9 ps from flat timing's
    check_top_view: fast hold: worst port s_axil_arready, view slack +84.5 ps from flat timing's

Before the run, the same hand-off on the first recovery's databases (with ea84a5d's scripts) stopped at ``check-top-view``, whose bounds had been derived on the closed top::

    FAIL check_top_view slow: s_axil_arready min: view slack +165.2 ps from flat timing's, beyond 155 ps
    FAIL check_top_view slow: s_axil_wready min: view slack +159.5 ps from flat timing's, beyond 155 ps

The shift at ``s_axil_arready`` was 142.1 ps on the closed top: the recovery's Vt swaps lengthened the late path, from which the output's one clock-to-output arc is taken, more than the early path that flat timing reads at hold. The bounds were derived again by the same rule on the recovered top, 70 ps and 180 ps (3751193, design review C9), before the release run reached its hand-off.

Pictures
--------

``runs/images/ascoli_mlsd_final.png`` and ``mlsd_tile_final.png`` were drawn from the recovered levels of this build (``make top-final-image TOP_VARIANT=base_leakage TILE_VARIANT=base_leakage NUM_CORES=2 TOP_CORES=2``).

Not done or not checked
-----------------------

- ``make signoff`` was not run as one invocation; its targets were, as listed above. The sign-off of each closed level ran once, and the recovered levels' sign-off ran with ``--release`` as ``make signoff`` runs it.
- The clone was laid on c83904d and brought to 3751193 during the run (above).
- The open items of the README's "Release 1.0" section stand: the AXI flops 40.2 ps early at FF, the views' optimism at hold, the repeated standard-cell shapes in the top's GDS, sampled DRC windows, no view of ``shift``, and no sign-off of the top's pre-ECO database.
