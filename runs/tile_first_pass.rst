Tile first pass to GDS
======================

The tile was taken from synthesis to GDS at 903.3 ps with ``OVERLAP`` = 4 (commit b62c914 for the RTL) and run through ``signoff run signoff/mlsd_tile.toml`` in full.

Synthesis with ``SYNTH_ARGS = -noabc`` and ``ABC_AREA = 1`` on RVT alone gave 41,904 cells. Allowing every flavour in synthesis gave 42% SLVT, over the 25% limit, so LVT and SLVT cells now come only from repair. The die is sized from the synthesized area at 58% with 20% growth, which gave 77.166 x 144.72 um. The tree and repair added only 7% (5,166 to 5,530 um2), so the final utilization is 52.2%, below the 58% target.

The first full sign-off run failed two checks besides ``record``::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out
    FAIL  sdc          12 of 20 items passed
            fail input_delay/func: clk_en, ref_levels[0], ref_levels[100] and 228 more: no [[timing.port]] gives input_ns

The scan stitch now puts a buffer of its own between the last scan flop and ``scan_out`` (commit 61625e1), and the tile's port budgets, derived from the top's floorplan, stand in the tile's sign-off configuration (commit 7711d97). The other 24 checks passed on the first run, among them slack (setup +10.2 ps, hold +9.1 ps), drc, lvs, equiv, rtl, gatesim, mutants (29 of 30) and ir.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - Placed WNS
     - -9.5 ps
     - -13.3 ps
   * - Final setup slack (sign-off)
     - +10.2 ps
     - +8.2 ps
   * - Final hold slack (sign-off)
     - +9.1 ps
     - +9.5 ps
   * - Clock insertion, slow, min to max
     - 174.6 to 193.1 ps
     - 
   * - Router violations
     - 0
     - 0
   * - SLVT, LVT, RVT
     - 1.6%, 4.6%, 93.8%
     - 1.5%, 4.6%, 93.9%

The placed worst path of run 5 is the 128-bit reference broadcast into the first branch-metric subtract (``reference_q[64]`` to ``branch[0].u_branch_metrics.branch_q[52]``), not the trellis step, whose final slack is +16.1 ps.

Not done in this pass: the tile's IR drop fed at the top's stack points (the ir check fed the M5 pins), and a resize of the die to reach 58%.
