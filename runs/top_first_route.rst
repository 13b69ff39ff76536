Top first routing pass
======================

The first top placement (earlier top RTL, before commit 8f67c02) was taken through the clock tree and routing in variant ``pass1``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ps)
     - Hold WNS, fast (ps)
     - Cells
   * - tree built, before repair
     - -341.3 / -5,782.1
     - -212.5
     - 
   * - after the tree's repair
     - -39.4 / -907.8
     - +10.1
     - 30,506
   * - global route, after repair
     - -12.4 / -48.1
     - +10.0
     - 30,863

Global route had no overflow on any layer. The tree builder put the 16 tile clock pins on a tree of their own and clocked them at 318 ps (slow mean) against 507 ps for the top's core flops and 187 ps for the AXI flops, because it subtracts the tile view's internal clock path. The repair then needed 4,457 hold buffers.

Detailed routing was stopped after 56 minutes. Its first pass left 40,423 violations, almost all on M2 and M3 (eolKeepOut, shorts, end-of-line and spacing), and the second pass did not converge::

    M2: eolKeepOut 12,171, Short 3,464, EOL 2,463, Recheck 2,011, Metal Spacing 989
    M3: Short 5,405, eolKeepOut 1,990, Metal Spacing 1,633

The spine as a whole is at 13% utilization, but most of its logic is packed in a block about 90 um wide at the middle of the spine, where M2 and M3 run out. The next pass needs the spine's logic spread along the lanes (a lower placement density in the spine, or regions for the input and window registers by column), and a clock tree balanced against the tiles' internal insertion. No routed GDS of the top exists yet, and the top has not been signed off.
