Top first placement
===================

The top was synthesized with the 16 tiles as hardened blocks (tile views from the routed tile) and placed at 903.3 ps. The outline came out at 697.1 x 348.5 um (2.000 to 1) from the tile's abstract, with channels of 9.954 um in both rows.

Placed, the worst slack was -159.7 ps and the total -11.8 ns. The worst path runs from tile 0's ``dec_symbols[11]`` (144 ps from the clock in the tile's view) through about 220 ps of placement buffers to the middle of the spine, a buffer of fanout 46, and six levels of OR to ``u_pattern_match.match[36]``::

    144.36  144.36 ^ tile[0].u_tile/dec_symbols[11] (mlsd_tile)
     61.90  364.75 ^ place18387/Y (BUFx6f_ASAP7_75t_L)
     92.62  944.98 v _28992_/Y (OR4x1_ASAP7_75t_R)
            995.29   data arrival time
           -159.66   slack (VIOLATED)

The layout picture (``images/ascoli_mlsd_placed.png``) shows the top's logic in one cluster at the middle of the spine, so the decisions of the outer columns travel about half the die. A second run (``lanes``) held the matcher's logic to regions by column and came out worse, -298.7 ps, because the regions split the shared alignment logic.

The fix taken is in the RTL: part of each alignment's compare moves across the match register into the trigger stage, which holds only the first-match encode and the holdoff, and the decisions are decoded once into one-hot before they fan out. The tap adaptation loop, at about -160 ps in flat synthesis, was restructured next: a tap step reaches the working tap and the products through two step flops.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS before repair
     - TNS before repair
     - Violating endpoints
     - WNS after repair
   * - first RTL
     - -159.7 ps
     - -11,805.9 ps
     - 
     - 
   * - matcher groups registered (commit 8f67c02)
     - -60.0 ps
     - -1,752 ps
     - 72
     - -3.9 ps
   * - tap step through step flops (commit 546d2bd)
     - -18.8 ps
     - -69 ps
     - 8
     - +2.1 ps

Not run yet with this RTL: clock tree, routing and sign-off of the top.
