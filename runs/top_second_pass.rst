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

The spine's rails were stacked from M2 straight to the 1.6 um M9 straps, which put a via column through M3 to M8 on every rail at every M9 strap. Variant ``spine`` takes the rails up through 0.216 um M5 straps every 5.4 um, as in the tile, and M8 straps every 10 um across the spine, joined to M9 (commit 53a0374). Its first router iteration ended at 18,169 violations against 27,100. ``base`` was stopped at iteration 12 with 147 violations left.
