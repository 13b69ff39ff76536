Top third pass: supply pins at the stacks, a 2 um grid, ports over the tiles
===========================================================================

The top was taken again from synthesis, as variant ``base`` (the one that ``make signoff`` builds), with the RTL of commit 04ba166 and the flow of commit d6e3547. The first full sign-off of the top (variant ``spine``, run record "Top second pass") failed on four checks, and each change below answers one of them.

The tile was rebuilt from synthesis for its new supply pins. Its flow is otherwise unchanged, and its sign-off gave the same figures as before (SIGNOFF PASS, 27 checks: setup +9.8 ps, hold +9.0 ps, IR drop 0.459%, 42,883 placed cells).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Miss on variant ``spine``
     - Cause, from the reports
     - Change
   * - ``ir``: 5.31% VDD, 6.63% VSS at the tiles
     - Sign-off's analysis draws a hardened tile's current at the middle of each of its supply pin shapes. The pins were the whole M5 straps, so each tile's 34 mA entered its straps half-way between two of the top's stacks, and 4.4 um of 0.216 um M5 (9.4 ohm) lay between that point and the nearest stack. That drop belongs to the tile's own 1%, which its run counts from the stacks.
     - The tile's supply pins are pads of 0.4 um at the stack points (``flow/mlsd_tile/post_pdn.tcl``, from ``signoff/mlsd_tile.power.toml``). The top's M8 and M9 straps are 2 um, and M9 runs every 10 um for each net, offset so that each bump pad lands on two straps of its net.
   * - ``drc``: M6.W.2 at 1,527 places
     - pdngen fills the whole crossing of a 0.216 um M5 strap and a 1.6 um M8 strap with cuts, so the M6 landing of each stack was 1.5 um tall; M6 may be at most 0.64 um across its direction.
     - The stacks from M5 to M8 have at most three rows and three columns of cuts: M6 landings of 0.260 and 0.282 um.
   * - ``electrical``: slew 0.43 ns at 44 pins
     - The sample inputs left their M7 pins for M4 along the south edge and M3 up a channel between tiles: ``s_axis_tdata[491]`` had a 4.45 kohm segment with 27 fF of coupling to the next bits. The scan outputs were driven across a tile row by ``BUFx2``.
     - Each tile row's band, from the die edge to the pin band at the spine, is closed to M1 to M5 across the die, so that port nets cross the tiles on M7. Scan outputs are driven by ``BUFx6f``. Repair keeps slew and load 20% inside their limits.
   * - ``slack``: setup -25.6 ps, hold -19.8 ps at FF
     - Setup lost 26 ps from global route to the routed and extracted top. Sign-off times the stream inputs from the register nearest the mean arrival of the routed tree (``in_block[209]``), the flow from its choice at the tree stage (``in_block[360]``), and the late-clocked input registers missed hold.
     - Setup margin 40 ps in the repairs after the tree and after global route. The flow's constraints (not sign-off's) put the stream inputs' minimum delay 30 ps below the specification's.

Checks of the grid before the run
---------------------------------

The grid was chosen on the floorplan, before any routing. ``make check-top-grid`` (``scripts/top_grid.tcl``) repeats the checks that chose it. It reads the top's floorplan database and fails where a bump pad lies over fewer than two M9 straps of its net. It reports the M6 landings of the stacks. It also solves the static drop with only the tiles' current (23.7 mW each) drawn at the tiles' supply pins, fed at the points that ``scripts/top_power_sources.tcl`` finds under the pads, and fails above the top's 2%. The top's own cells are not yet placed at that stage, so these are design-time figures, not sign-off's.

The table gives the check's figures as it prints them now, rerun on the existing databases. The third pass's grid is unchanged in later passes, so the floorplan of variant ``base_eco`` (``2_floorplan.odb``) carries it. The same grid with its M9 straps at the offset of ``spine``, 4 um, is the bad input of ``make check-top-grid-bad``, which builds it from the same variant's floorplan before the grid (``tests/cases/top_grid_m9_offset.tcl``). Variant ``spine`` was read from its own floorplan database, whose tile abstract still has the whole M5 straps as supply pins.

.. list-table:: ``make check-top-grid``, tiles' current only
   :header-rows: 1

   * - Grid
     - Pads over two straps of their net
     - Feed points, VDD and VSS
     - M6 landings (um)
     - Drop, VDD
     - Drop, VSS
   * - ``spine``, 1.6 um straps, M9 every 20 um for each net
     - none
     - 612 and 612
     - 1.514 and 1.536
     - 5.41%
     - 6.69%
   * - 2 um straps, M9 at an offset of 4 um
     - VSS only
     - 612 and 1,224
     - 0.260 and 0.282
     - 1.38%
     - 0.50%
   * - 2 um straps, M9 at an offset of 1.5 um (used)
     - both
     - 1,224 and 1,224
     - 0.260 and 0.282
     - 0.57%
     - 0.50%

On ``spine`` the tiles' current alone gives nearly the drop that sign-off found at the tile centre nodes (5.31% and 6.63%), so that drop lay in the grid and the tiles' pins, not in the top's own cells. At the offset of 4 um every VDD pad lay over one strap, and the VDD drop was 2.8 times that on VSS. The check on the grid in use printed::

    top_grid: VDD: each of 68 pads over two or more of its 66 M9 straps
    top_grid: VSS: each of 68 pads over two or more of its 66 M9 straps
    top_grid: M6 landings across the layer, um and count: 0.260 6592 0.282 6592
    top_grid: VDD: 16 tiles at 23.7 mW, 1224 feed points, worst drop 4.01 mV (0.57%) at tile[12].u_tile (538.2540, 73.4400)
    top_grid: VSS: 16 tiles at 23.7 mW, 1224 feed points, worst drop 3.53 mV (0.50%) at tile[9].u_tile (371.8380, 258.5760)
    top_grid: PASS

and on the bad input::

    FAIL top_grid: VDD: 68 of 68 pads over fewer than two of its M9 straps, first at (12.016, 26.008) over 1
    top_grid: VDD: 16 tiles at 23.7 mW, 612 feed points, worst drop 9.66 mV (1.38%) at tile[6].u_tile (289.2780, 73.4400)

Two other checks were made at the time with scripts that were not kept, and their figures are not given here: the drop of the ``spine`` grid read with the tile's pins cut down to pads, and a run of the kit's rules for the upper metal and via layers on a rebuilt ``spine`` grid. Both questions were settled by sign-off of ``base`` below, where ir passes with the tiles' pads as supply pins and drc no longer reports M6.W.2.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Hold WNS, slow / fast
     - Notes
   * - Clock tree, after repair
     - +21.3 ps
     - +24.0 / +9.9 ps
     - core flops 455.3 to 510.4 ps (slow), AXI flops 487.0 to 495.8 ps, tiles 306.7 to 343.8 ps
   * - Global route, after repair
     - +34.0 ps
     - +28.0 / +6.5 ps
     - 1,810 hold buffers (stream inputs), no overflow; M2 33.9%, M4 32.0%, M7 5.2% of capacity

Routing and sign-off of ``base``
--------------------------------

Detailed routing was clean after five iterations (17,747 violations after the first, 0 after the fifth). The flow's final report: setup -0.6 ps (slow), hold -7.2 ps (fast, on the flow's extraction).

``make signoff-top`` on variant ``base`` (full ``signoff run``): 24 checks pass, among them ir (0.77% VDD, 0.94% VSS at the 1,224 feed points of each net), drc (M6.W.2 gone; 149,095 markers in the 15 rules that stock blocks break too, on 456 of 2,278 windows), electrical, lvs, routing, grid, clocks, levels and power (402.2 mW). Open or failed:

- slack: setup -0.6 ps at SS (1 endpoint, ``work_pattern[29]`` to ``group_match[381]``), hold -1.0 ps at FF (2 endpoints, ``in_block[306]`` to ``hold_block[306]``).
- macros: the tile's LEF differs in 11 obstruction layers from the abstract that the top was floorplanned on. The top's synthesis and floorplan had started from views of the tile's floorplan stage, written to start the top early, and the floorplan stamp hashed only the pins; it now hashes the whole LEF.
- record: the recorded figures were renewed from this run (``--only slack,placement,size --record``).
- ir, drc, electrical: the pending rows from the ``spine`` run were removed.

Own checks on ``base``: scan shift of all 17 chains (256 bits each, none wrong, 1,249 s); clock tree flat, insertion 505.6 ps and skew 89.8 ps at slow (PASS); Vt of the top's 33,330 cells SLVT 5.0%, LVT 18.3%, RVT 76.7% (PASS); top floorplan, both feed-point checks PASS; flat timing FAIL: func slow setup -12.6 ps, hold -4.6 ps at fast (``scan_in[15]`` to a tile scan input).

ECO
---

``make top-eco`` (run as ``make top-eco -o top-final``, since the floorplan stamp rule had changed under the built ``base``) read the routed top from DEF with the routed tile's abstract, swapped 19 cells from RVT to LVT on the paths within 10 ps (setup on the flow's extraction -0.6 to +16.1 ps), inserted 306 hold buffers on estimates and routed 607 nets again. Its router reached 97, then 94 violations (M1 and M2 spacing and shorts next to the new buffers), and the process was killed at 47 GB in its sixth iteration. It has no GDS.

Layout picture: ``runs/images/ascoli_mlsd_final.png`` (variant ``base``).
