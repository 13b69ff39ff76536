Tile first synthesis and the choice of OVERLAP
==============================================

The tile was synthesized flat with the asap7 platform at the slow corner (``CORNER = WC``), RVT first, an empty ``ADDER_MAP_FILE`` and ``DFFHQx4_ASAP7_75t_R`` kept out, once for each ``OVERLAP`` from 4 to 8, with the first RTL (commit 3f6a576). The specification sets ``OVERLAP`` to the value whose tile cell count comes nearest the 22,000-cell estimate.

The first RTL formed each compare of the add-compare-select step as a four-operand modulo sign test beside the candidate adders. A second form adds first and compares the 8-bit candidates (the sign of the modulo difference from the two top bits and a 7-bit compare). Both were synthesized with the default ABC script and with ``ABC_AREA = 1``, and the trellis step was timed in OpenSTA on the netlist (ideal clock, 903.3 ps, 27 ps uncertainty, 5% late derate, no wires).

.. list-table:: Cells a tile, default ABC script (buffers included)
   :header-rows: 1

   * - OVERLAP
     - W
     - four-operand compare
     - compare after add
     - flops
   * - 4
     - 14
     - 49,606
     - 35,180
     - 3,017
   * - 5
     - 16
     - 56,997
     - 40,565
     - 3,558
   * - 6
     - 18
     - 67,384
     - 46,105
     - 4,130
   * - 7
     - 20
     - 71,086
     - 52,604
     - 4,733
   * - 8
     - 22
     - 78,952
     - 57,894
     - 5,367

.. list-table:: Trellis step logic delay at SS, OVERLAP 6
   :header-rows: 1

   * - ABC script
     - four-operand compare
     - compare after add
   * - default
     - 695.9 ps
     - 699.5 ps
   * - ``ABC_AREA = 1``
     - 566.5 ps
     - 572.4 ps

The four-operand compare cost about 21,000 cells a tile and gained nothing, because ABC restructures both forms into the same depth. The compare after the add was kept (commit b62c914). Every count lies well above the estimate, so ``OVERLAP`` is 4, the smallest accepted value and the one nearest 22,000. The window is then 14 symbols and the latency limit 23 cycles, against 21 planned.

The estimate assumed 0.09 um2 a gate and few gates a bit. The branch metrics (16 subtract, absolute value and saturate units a step) and the add-compare-select steps dominate the count. The timing of the step depends on the ABC script more than on the RTL, and ``ABC_AREA = 1`` (whose script maps for delay) brings the step about 110 ps inside the 678 ps budget, for about 20% more cells.

Not checked in this run: timing with scan flops, wires or placement, and hold.
