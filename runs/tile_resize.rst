Tile at 58% and its feed points
===============================

The first pass sized the tile for 20% growth from synthesis, and only 7% came, so the routed tile stood at 52.2% against the 58% target. The die is now sized for the measured 7% (commit b574e5f), with the RTL of commit 04ba166 unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (20% growth)
     - Resized (7% growth)
   * - Die
     - 77.166 x 144.72 um
     - 73.008 x 136.62 um
   * - Core
     - 10,692.9 um2
     - 9,526.2 um2
   * - Utilization, flow's final report
     - 52.2%
     - 58.6% (5,578 um2)
   * - Global route usage, M2 and M3
     - 
     - 40.1%, 53.4%, no overflow
   * - Router violations after the last pass
     - 0
     - 0
   * - Clock insertion, slow, mean (spread)
     - 
     - 199.2 ps (15.0 ps)
   * - Setup, hold (sign-off)
     - +8.2 ps, +9.5 ps
     - +9.8 ps, +9.0 ps
   * - Power (sign-off)
     - 23.6 mW
     - 23.7 mW

The flow's final report shows -2.8 ps, on a path from ``scan_en`` to a scan flop's ``SE`` that exists only in the flow's constraints, which leave ``scan_en`` free with half a period::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: branch[7].u_branch_metrics.branch_q[73]$_SDFF_PP1_
                                     -2.82   slack (VIOLATED)

Sign-off holds ``scan_en`` at 0 in ``func`` and times it at the shift period in ``shift``, and reports +9.8 ps. On 8 threads the flow took 32 minutes from synthesis to GDS, 15 of them in detailed routing.

Feed points
-----------

The tile's drop is now taken with the tile fed at the points where the top's via stacks land on its M5 straps (design review R10). ``scripts/tile_power_sources.tcl`` reads them from the top's floorplan and writes ``signoff/mlsd_tile.power.toml``. The top's M8 straps over a tile are placed half a pitch apart and symmetric about the tile's middle, so that the mirrored north row is fed at the same tile-local points as the south row, which the script checks.

With M8 straps every 20 um, the first full sign-off run failed ``ir``::

    FAIL  ir           1 of 2 items passed, 509 s
            fail drop/VDD: 1.6117 % (at most 1), 11.3 mV at reference_q[49]$_DFF_P_ (43.929, 133.11)

The worst point is 18 um beyond the last VDD strap, at the spine-side edge. The top's M8 pitch over the tiles was halved to 10 um (commit cef1c32), which gives 169 VDD and 182 VSS feed points, and ``signoff run --only ir`` then passed at 0.46% (3.2 mV).

.. list-table::
   :header-rows: 1

   * - M8 pitch over the tiles
     - Feed points, VDD and VSS
     - Worst drop (sign-off)
   * - fed along the M5 pins (run 5)
     - 
     - 0.19%
   * - 20 um
     - 78, 91
     - 1.61%
   * - 10 um
     - 169, 182
     - 0.46%
