Leakage recovery on the closed databases
========================================

The recovery of the specification (Vt mix, "Leakage recovery") was run on copies of the routed databases of the clean rebuild of 94fd0a1 (run record "Clean rebuild"), in a build folder of its own, with the guards that the specification derives: 5 ps at setup and hold in the tile, 14 ps on the tile's ports, and 11 ps at setup and hold in the top. The stages were run by their own targets (``make tile-leakage tile-leakage-views NUM_CORES=4``, then ``make top-leakage``), not inside one ``make signoff``, and each recovered level was signed off by its own configuration.

Tile
----

``flow/common/leakage.tcl`` took 3 min 20 s at four threads and the finish and GDS another 2 min 20 s. Before it, 773 endpoints lay under the 5 ps guards in the flow's timing, most of them ``scan_en`` paths and port paths timed with the slow view's 150 ps input edge (setup -27.1 ps at SS), and each kept its own slack as its floor.

::

    leakage: round 1, 1934 candidates, 1671 swapped, 131 left for want of slack, 132 undone by a guard
    leakage: round 2, 40 candidates, 27 swapped, 9 left for want of slack, 4 undone by a guard
    leakage: cells swapped, SL to L 13, SL to R 27, L to R 1631
    leakage: slow corner 180.990 uW before, 166.113 uW after, 8.2% saved
    leakage: ports lost at most 9.20 ps of setup slack (allowed 14 ps)

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed tile
     - Recovered tile
   * - Leakage at SS, 100 C (flow's timer, final netlist and extraction)
     - 181.0 uW
     - 166.1 uW (-8.2%)
   * - Leakage at TT (sign-off's ``power``)
     - 0.02026 mW
     - 0.01851 mW (-8.6%)
   * - Total power at TT (sign-off)
     - 23.74 mW
     - 23.67 mW
   * - Vt mix (SLVT, LVT, RVT of 42,883 cells)
     - 1.5%, 4.7%, 93.8%
     - 1.4%, 0.9%, 97.7%
   * - Setup slack at SS (sign-off)
     - +9.8 ps
     - +5.2 ps
   * - Hold slack at FF, SS, TT (sign-off)
     - +9.0, +10.7, +10.9 ps
     - +9.0, +10.7, +10.9 ps
   * - Largest change of a value in the slow view
     - 
     - 9.5 ps

At SS the clock tree, which the recovery leaves alone, leaks 102 uW of the 181 uW, the registers 16 uW and the logic 63 uW, of which 15 uW was recovered. The tile's views were written again from the recovered tile (``make tile-leakage-views``).

``signoff run signoff/mlsd_tile_leakage.toml`` gave 27 checks passed, ``frozen`` among them (16 items: logic, placement, pins, pin order, outline and clock tree as closed), and failed ``record``, since ``runs/signoff.csv`` had no row for ``mlsd_tile-leakage``. The row was written by a run with ``--record`` of the checks that give figures.

Run again with the row committed, the recovered tile's sign-off gave::

    PASS  frozen       16 of 16 items passed, 132 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS mlsd_tile-leakage: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's home, where the locked limits it compares against are not beside it. ``signoff run --only lock`` passes in the project's home.

Top
---

The top's recovery read the recovered tile's views. Its first try swapped 7,045 cells in the first round and 279 in the second, and sign-off's ``electrical`` check then failed on one pin::

    fail slew/func/SS: 1 pins over; worst place17438/A 0.3349 ns (at most 0.32)

``place17438/A`` had been at 314.4 ps of its 320 ps limit in the flow's timer before recovery, within the 5% that the slew guard watched, and the guard let pins already there go on, so the swap of its driver ``place17439`` from SLVT to LVT took it to 334.9 ps (the flow's timer and sign-off read the same figure). The guard now also holds a pin already within 5% of its limit to its slew before recovery (``flow/common/leakage.tcl``), and the top's recovery was run again. The tile's recovery was not run again: no tile pin lay within 5% of its limit, so the change cannot move it. The first try's sign-off was stopped once the failure was read.

::

    leakage: guards setup 11 ps, hold 11 ps at both corners, 127 endpoints under them kept at their own slack, 2 pins within 5% of their slew limit
    leakage: round 1, 7926 candidates, 6774 swapped, 565 left for want of slack, 587 undone by a guard
    leakage: round 2, 679 candidates, 281 swapped, 324 left for want of slack, 74 undone by a guard
    leakage: cells swapped, L to R 6095, SL to R 281, SL to L 398
    leakage: slow corner 326.921 uW before, 184.818 uW after, 43.5% saved

The top's recovery took 8 min 35 s at four threads and its finish and GDS 5 min 50 s. Its 127 endpoints under the 11 ps guards kept their own slack, among them the flow's three fast-corner hold misses on ``s_axis_tdata`` (-3.5 ps against the flow's tighter minimum input delay).

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed top (``base_eco``)
     - Recovered top (``base_leakage``)
   * - Leakage of the top's own cells at SS, 100 C (flow's timer)
     - 326.9 uW (logic 211 uW, registers 39 uW, clock tree 77 uW)
     - 184.8 uW (-43.5%; logic 69 uW)
   * - Leakage at TT (sign-off's ``power``, the top's own cells)
     - 0.0456 mW
     - 0.0253 mW (-44.5%)
   * - Vt mix of the top's own 36,466 cells (SLVT, LVT, RVT)
     - 4.1%, 20.0%, 75.9%
     - 2.2%, 4.3%, 93.4%
   * - Setup slack at SS (sign-off)
     - +25.3 ps
     - +11.1 ps
   * - Hold slack at FF, SS, TT (sign-off)
     - +12.4, +38.1, +26.6 ps
     - +12.4, +38.1, +26.6 ps
   * - Flat timing, ``func``: setup at slow, hold at fast
     - +9.8 ps, +9.0 ps
     - +5.2 ps, +9.0 ps
   * - Flat timing, ``shift`` at slow: hold
     - +15.0 ps
     - +15.0 ps
   * - Insertion delay and skew over all 51,637 flops (slow)
     - 494.5 ps, 78.1 ps
     - 494.5 ps, 78.1 ps

Leakage at SS, per block of 16 tiles and the top's own cells:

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

The tiles' clock trees, which the recovery leaves alone, leak 1,632 uW of the block's 2,843 uW after recovery.

``signoff run signoff/ascoli_mlsd_leakage.toml`` on the recovered top, with the recovered tile's views, GDS and sign-off::

    PASS  frozen       24 of 24 items passed, 223 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       13 of 14 items passed, 0 s
            fail listed: 6 figures are not in runs/signoff.csv (--record writes them): bench_latency_cycles, bench_overlap, bench_steady_from_ns, bench_steady_to_ns, bench_symbols_per_cycle and 1 more
    SIGNOFF FAIL ascoli_mlsd-leakage (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

Every check but ``record`` passed: slack (setup +11.1 ps at SS, hold +12.4 ps at FF), electrical, clocks, IR drop (1.30% VDD, 1.04% VSS), DRC, LVS, and the frozen logic, placement, pins, outline and clock tree. The row for ``ascoli_mlsd-leakage`` had been written by a run of the checks that give timing, area and power figures, which left out the bench's. Those six figures were then recorded by partial runs (``--only bench --record``, then ``--only bench,goals --record`` for the one figure that a goal computes), but the whole run was not repeated in this session, so the recovered top is not signed off.

``make checks-leakage`` (Vt mix, flat timing and insertion and skew, on the recovered databases of both levels and their sign-off runs' netlists and extraction) passed in full. Flat timing read the tiles' recovered setup of +5.2 ps as the worst path of the top at SS in ``func``.

Not done or not checked
-----------------------

- The recovery ran by its own targets on copies of the clean rebuild's databases, not inside one ``make signoff`` from a fresh clone, and the release run with it has not been made.
- The hand-off views were written from the closed databases, not from the recovered ones.
- The tile's recovery ran with the slew guard before its change. No tile pin lay within 5% of its limit, so the change does not move it, but the tile was not run again.
- The scan shift check and the other own checks that a Vt swap cannot move were not run on the recovered databases.


The release run of 3751193 (run record "Release 1.0") repeated both recoveries from an empty build, inside the targets of ``make signoff``, with the same figures, and both recovered levels then gave SIGNOFF PASS with ``--release``.
