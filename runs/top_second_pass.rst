Top second pass: spread spine, balanced trees, scan chains
==========================================================

The top was taken again from synthesis with the RTL of commit 04ba166, on the resized tile (run record "Tile at 58% and its feed points"), with four changes from the first routing pass: the spine placed at a density of 0.35 with cell padding, the 17 scan chains stitched after global placement, the AXI tree's root delayed to the core tree, and the tile views written from the routed tile. Variant ``explore`` used views from the tile's clock tree stage, variant ``base`` those of the routed tile, and variant ``spine`` the same with the spine's power grid changed (below).

Placement
---------

At a density of 0.35 the spine's logic spreads over the middle four columns, about 300 um, in place of a block of about 90 um. The densest 10 um bins of the spine hold 35% of their area in cells, most of them 20 to 30%.

A first placement took the tile views of the tile's global placement, whose timing model has an unbuffered clock net to 3,017 flops, and the top's repair worked against it::

    -2115.3 -1239.0   macro clock tree delay
    -1892.2   slack (VIOLATED)

The top's placement stage now hashes the tile's Liberty and waits for views of a tile with a clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``explore`` (tile views after its tree)
     - ``base`` (routed tile views)
   * - Setup WNS after placement repair (slow)
     - -0.2 ps
     - -2.4 ps
   * - Spine utilization
     - 13.9%
     - 13.9%
   * - Cells, SLVT / LVT / RVT
     - 0.3% / 22.0% / 77.6%
     - 1.1% / 21.7% / 77.2%

The chains hold 3,365 of the top's flops: 3,072 core-domain flops split by column and row half (0 to 603 a chain, after the tile's 3,017), and the 293 AXI-domain flops in chain 16.

Clock trees
-----------

The tree builder balances each clock alone, and gives the tile clock pins the tile view's internal insertion less. The AXI tree's 293 flops came out 270 ps ahead of the core flops, and ``flow/ascoli_mlsd/clock_balance.tcl`` adds SLVT buffers at its root until the means meet::

    [INFO FLW-0950] before the AXI root chain: core flops 475.1 ps, AXI flops 205.7 ps (slow mean)
    [INFO FLW-0951] 18 BUFx2_ASAP7_75t_SL in the AXI root: core flops 475.1 ps, AXI flops 468.2 ps (slow mean)

.. list-table:: Variant ``base`` at the slow corner, after the tree
   :header-rows: 1

   * - Sinks
     - Earliest
     - Mean
     - Latest
   * - 16 tile clock pins
     - 306.6 ps
     - 325.3 ps
     - 343.8 ps
   * - 3,072 core flops of the top
     - 456.2 ps
     - 475.1 ps
     - 499.9 ps
   * - 293 AXI flops
     - 476.2 ps
     - 479.2 ps
     - 492.5 ps

The hold repair after the tree inserted 690 buffers and the one after global routing 503, against 4,457 in the first pass, where the AXI tree was 320 ps early. Setup after the tree's repair was +0.3 ps (slow) and hold +10.1 ps (fast). Global routing had no overflow, with M2 at 16.1%, M3 at 11.8% and M4 at 17.7% of their capacity, and left one hold miss of -11.2 ps at the fast corner.

Routing and the spine's grid
----------------------------

Detailed routing of ``base`` started at 27,100 violations and came down to 210 after ten iterations, and stalled there. The iteration-10 report puts 209 of them on M3, between signal wires and VDD or VSS at the spine's grid::

    violation type: Metal Spacing
        srcs: net:net17647 net:VSS
        bbox = (246.7080, 158.7290) - (246.7260, 158.7430) on Layer M3

The spine's rails were stacked from M2 straight to the 1.6 um M9 straps, which put a via column through M3 to M8 on every rail at every M9 strap. Variant ``spine`` takes the rails up through 0.216 um M5 straps every 5.4 um, as in the tile, and M8 straps every 10 um across the spine, joined to M9 (commit 53a0374). Its first router iteration ended at 18,169 violations against 27,100, and the router finished clean after eight iterations, in 67 minutes on 8 threads. ``base`` was stopped at iteration 12 with 147 violations left.

.. list-table:: Router violations after each iteration
   :header-rows: 1

   * - Iteration
     - ``base`` (rails stacked to M9)
     - ``spine`` (rails through M5 and M8)
   * - 0
     - 27,100
     - 18,169
   * - 1
     - 7,613
     - 4,856
   * - 2
     - 1,281
     - 3,544
   * - 4
     - 684
     - 3
   * - 8
     - 326
     - 0
   * - 10
     - 210
     - 

Sign-off
--------

``signoff run signoff/ascoli_mlsd.toml -D variant=spine`` passed 25 checks and failed four::

    FAIL  electrical   7 of 13 items passed, 123 s
            fail slew/func/SS: 44 pins over; worst input131/A 0.4305 ns (at most 0.32), scan_out_3_buffer/Y 0.4285 ns (at most 0.32)
    FAIL  slack        23 of 30 items passed, 124 s
            fail setup/func/SS: -0.025551 ns (at least 0), u_arm_control.work_mask[16]$_DFFE_PP_/QN to u_pattern_match.group_match[114]$_DFF_P_/D; 31 of 10382 endpoints miss, by 0.2314 ns in all
            fail hold/func/FF: -0.01976 ns (at least 0), s_axis_tdata[11] to u_stream_window.in_block[11]$_DFF_P_/D; 39 of 10382 endpoints miss, by 0.1238 ns in all
    FAIL  ir           0 of 2 items passed, 518 s
            fail drop/VDD: 7.9454 % (at most 2), 55.6 mV at tile[6].u_tile (289.278, 73.44)
            fail drop/VSS: 10.78 % (at most 2), 75.5 mV at tile[3].u_tile (122.862, 258.576)
    FAIL  drc          3 of 4 items passed, 2554 s
            fail rule/M6.W.2: 1527 of 'Max. vertical width of M6 : 640nm' at (312.17, 165.24) in ascoli_mlsd, ...

The setup misses start at the working mask and pattern registers, whose ``QN`` drives six loads at a slew of 133 ps, and end at the matcher's group registers. The hold misses are the stream inputs into the ``IN`` registers at the fast corner. The slew misses are on input ports whose nets cross a tile row to the first buffer in the spine, since no row lies between, and on the buffers that the scan stitch put at each chain's end, which drive a tile row's height to the north edge. The scripted ECO (``make top-eco``) targets these three.

The drop is reported at one node at each tile's centre, where sign-off draws the tile's whole current. The first run fed each bump at one point on its strap. Fed along the strap under the whole 16 um pad (commit 28af586), ``signoff --only ir`` gave 5.31% on VDD and 6.63% on VSS at those nodes, and ``make check-top-ir`` reads 0.78% and 1.21% over every other node (the top's own cells). The top's 1.6 um M8 and M9 straps are thin at the kit's resistance, and are to be widened in the next pass.

M6.W.2 is broken by the M6 pads of the via stacks from the M5 straps to the 1.6 um M8 straps, which are 1.6 um tall on a horizontal layer whose width across its direction may not exceed 640 nm. The next pass needs narrower M8 straps where they stack onto M5.

.. list-table:: Own checks on variant ``spine``
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-scan-top``
     - 17 chains, 51,637 flops (3,017 to 3,471 a chain for 0 to 15, 293 in chain 16), 256 bits each, none wrong, 26 minutes in Icarus
   * - ``make check-clock-tree-top``, slow
     - insertion 495.7 ps (limit 595), skew 70.4 ps over all 51,637 flops of both clocks (limit 100), tile share at most 183.1 ps (budget 330)
   * - ``scripts/spine_tracks.tcl`` on the routed top
     - horizontal tracks used at the middle of the spine: M2 39%, M4 55% (551 of 1,010), M6 20% (155 of 758); 6 to 25% at the outer cuts
   * - ``make check-vt``
     - 31,409 top cells: SLVT 2.8%, LVT 20.1%, RVT 77.1%
   * - ``make check-flat-timing-top``, func, slow
     - setup -25.6 ps (TNS -274.3 ps), hold -2.6 ps, 51,637 registers, none unclocked
   * - ``make check-top-floorplan``
     - outline 664.032 x 332.016 um, channels 9.984 um, tile utilization 58.6%


ECO
---

``make top-eco`` took variant ``spine`` into ``spine_eco``. The routed database goes through DEF, because loaded from the .odb the global router's callbacks crashed the resizer at its first change (``grt::GRouteDbCbk::instItermsDirty``), and the repair works from placement estimates, because with an extraction read the resizer followed global routes that do not exist and crashed (``makeBufferedNetGroute``). The estimates read the slow setup 26.5 ps better than the extraction, so the setup margin is 30 ps and the hold margin 15 ps::

    eco before, extracted slow: setup wns -25.6 tns -231.4, hold wns 7.7 tns 0.0
    eco before, extracted fast: setup wns 187.3 tns 0.0, hold wns -13.6 tns -20.2
    eco before, estimated slow: setup wns 0.9 tns 0.0, hold wns 30.0 tns 0.0
    eco before, estimated fast: setup wns 127.8 tns 0.0, hold wns 8.7 tns 0.0

The repair fixed 91 slew misses (60 buffers, 8 cells resized), resized 192 cells for setup (154 of them to a faster Vt), and added 234 hold buffers, which left 1,227 nets to route again. The router came down from 9,714 violations to 62 in four iterations and stayed there (M1 spacing 12, M2 spacing 21, M2 shorts 27), at 40 GB, and the run was stopped before it could finish, so ``spine_eco`` has no GDS and was not signed off. The M1 violations, which the router cannot mend, point to cells legalized against each other: the ECO's ``detailed_placement`` ran without the flow's one-site padding, which ``flow/common/eco.tcl`` now sets. A second run with the padding rerouted 1,327 nets, and its router ended the first iteration at 8,653 violations and was still in the second when this record was written, so its outcome is not known here.

Not done in this pass: a routed ECO and its sign-off, a grid that meets the top's drop and M6.W.2, and RTL freeze.
