Top fourth pass: floorplanned on the routed tile, hold margin 20 ps, Vt-swap ECO
==============================================================================

The top was taken again from synthesis as variant ``base``, with the RTL of commit 04ba166 and the flow of commit 73b7f32 (the ECO script of 763d3af), on the routed tile's views (the tile was not rebuilt: its sign-off stands, SIGNOFF PASS with 27 checks). The stages ran at 12 threads (``make top-final TOP_VARIANT=base TOP_CORES=12 TOP_BACKEND_CORES=12``), the ECO and sign-off as below.

Changes from the third pass
---------------------------

.. list-table::
   :header-rows: 1

   * - Miss on the third pass
     - Change
   * - ``macros``: the top was floorplanned on the tile's floorplan-stage abstract
     - The floorplan stamp hashes the whole tile LEF (commit 44f6ef4), so the top was floorplanned anew on the routed tile's abstract.
   * - ``slack``: hold -1.0 ps at FF; flat timing read a tile's scan input 4.6 ps worse than the top's view
     - Hold margin 20 ps in the flow's repairs (was 10). The third pass reached +6.5 ps at global route against its 10 ps; this one reached +17.4 ps.
   * - ECO: 306 hold buffers, whose detailed route stuck at 94 violations and ran out of memory
     - The ECO (``flow/common/eco.tcl``, ``ECO_BUFFERS=0``) swaps Vt only, on the flow's extraction, and routes nothing: cells of setup paths within 25 ps go one flavor faster unless their hold slack is under 10 ps; cells of hold paths within 10 ps at FF go one flavor slower where they keep 35 ps of setup. The paths' cells are taken from the data path only (the clock network is left alone) and clock gates are skipped.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Hold WNS, slow / fast
     - Notes
   * - Clock tree, after repair
     - +18.5 ps
     - +34.1 / +20.0 ps
     - tiles' clock pins 306.5 to 343.7 ps (slow); AXI root 18 ``BUFx2_ASAP7_75t_SL``, core flops 474.0 ps and AXI flops 468.6 ps (slow mean)
   * - Global route, after repair
     - +40.1 ps
     - +43.4 / +17.4 ps
     - 1,143 hold buffers (756 endpoints); no overflow; M2 33.4%, M4 32.8%, M7 5.2% of capacity; 17 min 41 s
   * - Detailed route
     - 
     - 
     - 17,222, 4,778, 4,095, 168, 18, 0 violations in six iterations; 60 min at 12 threads
   * - Final report (flow's extraction)
     - +14.6 ps
     - +32.6 / +4.3 ps
     - 
   * - ECO (``base_eco2``)
     - +25.3 ps
     - +32.6 / +10.0 ps
     - 15 cells swapped faster, 13 slower; no wire changed

ECO and its supply pins
-----------------------

The first ECO (variant ``base_eco``) read the routed top from DEF, as the earlier buffering ECO had to. DEF carries no global connection rules, so the final stage's ``global_connect`` connected nothing, and sign-off's ``grid`` found 259,782 supply pins on no net (fill cells and cells added after the floorplan) and ``ir`` could not count 5,421 cells' current. The Vt-swap ECO now runs on the routed database itself, runs ``global_connect`` and stops with an error if any supply pin is on no net; that check failed once on the routed database before ``global_connect`` was added (FLW-0932, 259,782 pins). The buffering ECO (``ECO_BUFFERS=1``) still reads DEF and now ends with the same check. The fixed ECO was run as ``make top-eco TOP_VARIANT=base TOP_ECO_VARIANT=base_eco2 ...`` while the first one's sign-off was still reading ``base_eco``; its database is the one signed off below. ``make signoff`` builds and signs off ``base_eco``, which the same script now gives.

Sign-off of ``base_eco2``
-------------------------

``signoff run signoff/ascoli_mlsd.toml -D variant=base_eco2 -j 8 --record``:

SIGNOFF FAIL, 24 checks pass, among them grid, ir, power (402.6 mW), drc (no rule beyond a stock block's; 149,225 markers in the 15 rules that stock blocks break too, on 456 of 2,278 windows; 3,569 s), lvs, parasitics, corners, crossings, constrained, levels and goals. Failed:

- electrical: slew 0.3301 ns at ``place15794/A`` and 0.3238 ns at ``place15798/A`` (at most 0.32 ns), SS, func and shift.
- clocks: clock slew 71.9 ps (at most 60) at ``u_stream_window.tail_block[26]/CLK``, TT, func and shift; 1 of 3,365 clock pins.
- routing: 1 Corner_Spacing on M3 between ``net17743`` and ``net20459`` at (544.491, 148.293) um; the flow's router had reported none.
- macros and slack: only because their pending rows from the third pass named nothing that still fails; both rows are removed.

The recorded figures (``runs/signoff.csv``) are this run's: setup +25.3 ps, hold +9.8 ps, cell area 4,463.5 um2, wire 691,330 um.

Timing in sign-off's own view (the tile by its Liberty views): setup +25.3 ps (SS), hold +9.8 ps (FF), +41.6 ps (SS), +22.3 ps (TT), both modes. ``ir``: 1.43% VDD, 1.08% VSS at the 1,224 feed points of each net (third pass 0.77% and 0.94%).

Own checks on ``base_eco2``
---------------------------

- ``make check-scan-top``: 256 bits through each of the 17 chains (51,637 flops), none wrong, none unknown; PASS (1,277 s).
- ``make check-vt``: the top's 34,794 cells are SLVT 4.1%, LVT 17.8%, RVT 78.1%; the tile's unchanged (SLVT 1.5%); PASS.
- ``make check-clock-tree-top``: insertion 514.5 ps and skew 79.3 ps over all 51,637 flops of both clocks at slow (352.4 ps and 67.4 ps at fast); tile share at most 182.8 ps of its 330 ps; PASS.
- ``make check-top-floorplan``: PASS. ``make check-top-power-sources``: the committed feed points equal the built grid's (1,224 a net); PASS.
- ``make check-flat-timing-top``: FAIL. func slow setup -28.5 ps (TNS -59.6 ps); hold -0.2 ps at fast in func and shift, ``scan_in[7]`` to ``tile[7]``'s ``right_valid_q[1]/SI``, where the ECO had left +10 ps in the top's view; shift slow passes.

The clock slew miss: ``u_stream_window.tail_block[26]`` stands 86 um east of its leaf buffer ``clkbuf_leaf_129_clk_regs`` (``BUFx8_ASAP7_75t_SL`` at x = 499.4 um), whose other sinks are three flops near x = 470 um, so its clock net is the one long leaf net. The two slew misses are on the buffer chains that carry ``tail_block[22]`` and ``tail_block[21]`` from the spine to the tiles. Both need the tree or placement changed, and the corner spacing a new route, so they are left for the next pass.

Flat timing against the top's view
----------------------------------

The worst flat path runs from ``u_stream_window.in_block[1]`` in the spine to ``win_samples[71]`` of ``tile[15]``, at the die's east end: the last top buffer (``place14090``, ``BUFx5``) drives 41.6 fF over the tile row, and the tile's port buffer ``hold6069`` takes 298.6 ps from that buffer's output to its own. Read in the top's view (the top's netlist with the tile's slow Liberty view and sign-off's SS extraction, in an OpenROAD session outside the flow), the edge reaches the tile's pin with a slew of 573.3 ps. The tile's Liberty view gives each input a scalar setup and hold constraint (``win_samples[71]``: setup -76.3 ps rise, -82.5 ps fall), written with the inputs driven by ``BUFx4``, and no maximum transition, so neither the flow's repairs nor sign-off's slew check hold the tiles' inputs to any slew, and the top's view does not see the port buffer slow down; flat timing does. The top's sign-off view has +25.3 ps where flat timing has -28.5 ps on the same kind of path. A maximum transition on the tiles' inputs in the top's flow constraints (and in the tile's Liberty view), so that the top buffers each of them near the tile, is the next change; it was not run.

Layout picture: ``runs/images/ascoli_mlsd_final.png``.
