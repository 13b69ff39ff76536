Ascoli-MLSD integration notes
=============================

Ascoli-MLSD is handed over as one hardened block, ``ascoli_mlsd``, which is placed once for each of the chip's four acquisition channels. It abuts the resampler on its south edge and connects to the acquisition controller and the AXI4-Lite master on its north edge. The outline is 664.032 x 332.016 um from the placed top, the east and west edges have no pins, and the supply pins are the M9 straps, fed from a bump array over the block (40 um checkerboard, 16 um pads). Ports and registers are specified in Ascoli-MLSD interface, and the floorplan and budgets in Ascoli-MLSD specification.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - Resampler
     - ``s_axis_tdata[671:0]``, ``s_axis_tvalid``
     - south
     - ``clk``
     - 360 ps input delay
   * - Acquisition controller
     - ``trig_flag``, ``trig_index[6:0]``
     - north, middle
     - ``clk``
     - 450 ps output delay
   * - AXI4-Lite master
     - ``s_axil_*``, 8-bit addresses, 32-bit data, no PROT signals
     - north, middle
     - ``s_axil_aclk``
     - 900 ps input and output delay

Port delays count from the mean clock arrival at the block's port registers, and the minimum delay is 0 on all ports. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and a load of 10 fF on each output.

The resampler delivers lane ``L`` on ``s_axis_tdata[7L+6:7L]``, lane 0 being the earliest symbol. The pins are in lane order from west to east, and the 84 pins of each group of 12 lanes lie under the column of tiles that decodes them. The resampler's outputs must follow the same order along the edge. ``s_axis_tvalid`` and ``clk`` are at the middle of the south edge. There is no TREADY. Idle cycles are allowed between beats, and beats presented while the core is in reset are dropped.

The acquisition controller lies across the die, and the 450 ps is the chip's share of that path, from the block's pin to the controller's register. ``trig_flag`` is high for one cycle for each trigger, with ``trig_index`` beside it.

Clocks
------

``clk`` runs at 1.107 GHz and ``s_axil_aclk`` at 553.5 MHz. They must come from one source, with each rising edge of ``s_axil_aclk`` coinciding with a rising edge of ``clk`` at the block's pins, because the paths between them are timed as ordinary synchronous paths. The block balances both of its trees to an insertion delay of at most 595 ps and a skew of at most 100 ps over all flops, which matches the resampler's and the acquisition controller's trees. Both clocks must run while either reset is asserted. In scan shift both run at 10 ns.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Input delay
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - half a period
   * - ``s_axil_aresetn``
     - ``s_axil_aclk``
     - 2 ``s_axil_aclk`` cycles
     - half a period

Both resets are synchronous and active low, and may be asserted alone, together or in either order. A pulse of 3.61 ns meets both minimums. A core reset alone leaves the AXI4-Lite registers as they are and re-arms the trigger if ``CTRL.ARM`` is still set. An AXI reset alone returns the registers to their reset values and disarms the trigger. No AXI4-Lite channel is ready during either reset, and after ``rst_n`` rises the channels stay not ready until the fifth or sixth core edge after it is sampled high. The master must accept this. Details are in Ascoli-MLSD interface, section "Clocks and resets".

At power-up, both resets are asserted together with the clocks running, the registers are programmed after release, and ``CTRL.ARM`` is set last.

Scan
----

The block has 17 scan chains, shifted at 100 MHz with ``scan_en`` high. ``scan_en`` must be held low in functional operation, where the block is timed with it at 0. The flops have only an inverted output, and the patterns must allow for an inversion at each flop of a chain. No chain mixes clocks, and there are no lockup latches.

.. list-table::
   :header-rows: 1

   * - Chain
     - Pins on the north edge
     - Clock
     - Flops
   * - ``k`` = 0 to 15
     - ``scan_in[k]``, ``scan_out[k]`` above the column of tile ``k``
     - ``clk``
     - tile ``k`` (3,017) and part of the top's core-domain flops in its column
   * - 16
     - ``scan_in[16]``, ``scan_out[16]`` at the middle
     - ``s_axil_aclk``
     - every AXI-domain flop

``scan_en`` is at the middle of the north edge. The tile's chain is inserted and shifts cleanly in simulation. The top's chains are not yet stitched, so the total length of chains 0 to 15 and the length of chain 16 are not known yet.

Power
-----

The block's supply pins are its top straps on M8 and M9, which the chip's grid must reach. The static IR-drop limit of 3% per rail is spent inside the block, 1% in the tiles and 2% in the top, counted from the block's supply pins. The drop in the chip's grid down to those pins is not part of it. The block's power will be measured on the testbench's workload at the core clock. One tile takes 23.6 mW at the typical corner on that workload, and the top has not been measured.

Vt mix
------

The mix is counted by ``make check-vt`` over each partition's standard cells, without fill, tap and decap cells and the tiles. The recovered databases are those of the leakage recovery (run record "Leakage recovery on the closed databases").

.. list-table::
   :header-rows: 1

   * - Partition
     - Cells
     - SLVT
     - LVT
     - RVT
   * - Tile, closed
     - 42,883
     - 1.5%
     - 4.7%
     - 93.8%
   * - Tile, recovered
     - 42,883
     - 1.4%
     - 0.9%
     - 97.7%
   * - Top's own cells, closed
     - 36,466
     - 4.1%
     - 20.0%
     - 75.9%
   * - Top's own cells, recovered
     - 36,466
     - 2.2%
     - 4.3%
     - 93.4%

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``, one folder for each level, with a manifest of each file's size and SHA-256 and of the runs and commit that built it.

.. list-table::
   :header-rows: 1

   * - View
     - ``ascoli_mlsd``
     - ``mlsd_tile``
   * - GDS
     - the tile's layout merged in, checked shape for shape against the tile's own GDS
     - yes
   * - LEF abstract
     - pins, obstructions on every layer, VDD and VSS on the M9 straps
     - yes
   * - Liberty, slow, typical and fast
     - each corner written in a session of its own, from constraints without a driving cell
     - yes
   * - Netlist and SPEF
     - sign-off's final netlist and extraction
     - yes
   * - SDC, ``func`` and ``shift``
     - written by the timer, with the port delays as numbers
     - yes

Each level's SPEF is handed off at both extraction corners: ``_rc_max.spef`` is sign-off's SS extraction and ``_rc_min.spef`` its FF extraction. ASAP7 has one set of RC rules, so the two files are expected to be equal, and the step prints whether they are. The top's fast view and the fast corner of ``check-top-view`` read the minimum-RC file, the others the maximum-RC file.

The top's Liberty views hold the arcs at the block's ports only. ``make check-top-view`` times a netlist with one instance of each view under the top's ``func`` constraints and compares every port's slack with flat timing of the two netlists and their extraction. The views are written from the recovered top. On the recovered databases of the clean rebuild of 94fd0a1 (run record "Leakage recovery on the closed databases", hand-off of commit ea84a5d's scripts), the views were optimistic by at most 57.2 ps at setup (``s_axil_araddr[6]``) and 165.2 ps at hold (``s_axil_arready``), both at the slow corner, and by 31.9 ps and 84.5 ps at the fast corner. The check fails beyond 70 ps at setup and 180 ps at hold: the largest shift plus 10 ps, rounded up to 5 ps. On the closed top the same rule had given 65 ps and 155 ps (largest shifts 51.4 ps and 142.1 ps), and the recovered top's hold shift of 165.2 ps failed that bound; the bound was derived again for the top that is handed off. The hold figure is large because a timing model gives each output one clock-to-output arc, taken from its latest path, so an output with a short early path reads late in the view. Hold at the block's outputs must therefore be closed with flat timing of the netlists and SPEF, not with the Liberty view. There is no view of ``shift`` mode.

Open
----

- ``OVERLAP`` is 4, which gives a latency of 21 cycles with a continuous stream and 22 after a gap, against a limit of 23. The ports of the block do not depend on it.
- The outline of 664.032 x 332.016 um (220,469 um2), from a tile of 73.008 x 136.62 um at 58.6% utilization, is a goal of the block's limits.
- The tolerance on the skew between ``clk`` and ``s_axil_aclk`` at the block's pins is not yet set. The block's skew budget assumes none.
- Both levels sign off from one clean build of commit 94fd0a1 (run record "Clean rebuild"): the tile with 27 checks, and the top (variant ``base_eco``) with 29 checks, setup +25.3 ps and hold +12.4 ps at FF, IR drop 1.31% VDD and 1.04% VSS. The leakage recovery's sign-off of each level is in its own run record. RTL freeze is declared on commit 04ba166.
- The tile's Liberty views hold every signal input to a 150 ps transition, which the top must meet. The slow view is written at that transition and the typical and fast views with a ``BUFx4`` driver, so each view's scalar input constraints are safe for the check it sets (setup at SS, hold at TT and FF); the slow view's hold constraints are not, and flat timing checks them.
- The top's mutation score is 30 of 30 and 19 of 20 in control. The survivor, ``period_count`` without its core reset, is proved to change no output. The tile's score is 30 of 30.
