Top fifth pass: tile inputs held to 150 ps, one clock leaf to two tiles, slew ECO
================================================================================

The top was taken again from global placement as variant ``base`` (synthesis and floorplan were up to date: the tile's abstract did not change), with the RTL of commit 04ba166 and the flow of commits 36ecff1, 97ecb70 and 45ae60d, on tile views written anew from the same routed tile (the tile was not rebuilt: its sign-off stands, SIGNOFF PASS with 27 checks). The stages ran at 12 threads (``make top-final TOP_VARIANT=base TOP_CORES=12 TOP_BACKEND_CORES=12``), the ECO and sign-off as below.

Changes from the fourth pass
----------------------------

.. list-table::
   :header-rows: 1

   * - Miss on the fourth pass
     - Change
   * - Flat timing: setup -28.5 ps at ``tile[15]`` ``win_samples[71]``, where the top's view read +66.7 ps; 573 ps edges reached the far tiles' inputs
     - Every signal input of the tile's Liberty views has ``max_transition : 150`` (``flow/mlsd_tile/views.tcl``), so the flow's repairs and sign-off's slew check hold the top to it. The slow view is written with its inputs at that 150 ps edge, the typical and fast views with the sign-off driver (``BUFx4``), so that each view's scalar constraints err on the safe side of the check it sets (setup at SS, hold at FF and TT). On the tile alone (sign-off's SS extraction) ``win_samples[71]`` lost 29 ps of setup from a ``BUFx4`` edge to 150 ps and 88 ps at 573 ps; the slow view's setup constraint on that pin went from -76.3 to -47.7 ps.
   * - Flat timing: the tiles' clock gates saw 143 to 230 ps of clock slew at SS, four tiles to a leaf buffer up to 127 um from each; the views had been written with an ideal clock edge
     - ``-macro_clustering_size 2`` (``CTS_ARGS``): two tiles to a leaf buffer. On this pass's placement, the estimate at the tiles' clock pins went from 177 to 260 ps (stock clustering) to about 70 ps. One tile to a leaf stopped the tree builder (no cluster, then a crash), and a 20 um diameter gave six clusters. The views are written with a 40 ps edge at the clock pin.
   * - ``clocks``: 71.9 ps at TT at ``tail_block[26]/CLK``, a register 89.7 um from its leaf buffer
     - After the tree, a register over 55 um from its leaf buffer joins the nearest leaf buffer of the same tree (``reattach_far_sinks`` in ``flow/ascoli_mlsd/clock_balance.tcl``). On the fourth pass's tree this moved three registers (89.7, 58.2 and 56.1 um to 7.0, 5.0 and 3.3 um).
   * - ``electrical``: two pins at 330 and 324 ps (limit 320)
     - The ECO first swaps the driver of each pin within 5% of its limit at SS one flavor faster, and the hold pass then leaves those drivers.
   * - Flat timing: hold -0.2 ps at a tile's scan input, where the ECO had left +10 ps in the top's view
     - The ECO repairs hold to 15 ps at FF (was 10).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Hold WNS, slow / fast
     - Notes
   * - Placement (ideal clocks)
     - -0.5 ps
     - +21.4 ps
     - repair_design at global placement 1,453 slew violations, 5,826 buffers; at resizing 418, 590 buffers
   * - Clock tree, after repair
     - +29.7 ps
     - +30.0 / +20.0 ps
     - 8 leaf buffers for the 16 tiles; tiles' clock pins 290.4 to 329.3 ps (slow); 2 registers moved to a nearer leaf (96.2 and 60.1 um to 13.3 and 15.4 um); AXI root 18 ``BUFx2_ASAP7_75t_SL``, core flops 474.3 ps and AXI flops 475.5 ps (slow mean); 5 min 55 s
   * - Global route, after repair
     - +39.4 ps
     - +21.3 / +16.5 ps
     - 1,448 hold buffers (741 endpoints); 50 slew buffers; no overflow; M2 36.7%, M4 30.8%, M7 5.2% of capacity; 17 min 41 s
   * - Detailed route
     - 
     - 
     - 17,763, 4,924, 4,149, 225, 0 violations in five iterations; 70 min 30 s at 12 threads
   * - Final report (flow's extraction)
     - -10.2 ps
     - -11.4 / -11.4 ps
     - core flops 426.6 ps, AXI flops 455.9 ps (slow mean)
   * - ECO (``base_eco``)
     - +25.7 ps
     - -11.4 / -7.7 ps
     - 5 drivers faster for slew, 32 cells faster for setup, 486 slower for hold; no wire changed; 6 min

The flow's hold figures are against its own constraints, which differ from sign-off's in two ways: the stream inputs are repaired against a minimum input delay 30 ps below the specification's (the fast corner's -7.7 ps, ``s_axis_tdata`` into ``u_stream_window.in_block[334]``, is +22 ps against sign-off's), and ``scan_en`` is left free (the slow corner's -11.4 ps, ``scan_en`` into the ``SE`` pins of three AXI registers, is not timed by sign-off, which holds ``scan_en`` in both modes; flat timing's shift mode times it, below). The ECO's hold pass looks at the fast corner only, and these paths' cells were already RVT.

Sign-off of ``base_eco``
------------------------

A first run was stopped after its first 26 checks, since the three rows of ``signoff/pending`` for ``electrical``, ``clocks`` and ``routing`` named nothing that still failed (its ``electrical``, ``clocks`` and ``routing`` failed only for that); the rows were removed and sign-off was run again in full:
``signoff run signoff/ascoli_mlsd.toml -D variant=base_eco -j 8 --record --out build/signoff/ascoli_mlsd_final``:

**SIGNOFF PASS**, 29 checks passed; not applicable: frozen, antenna, rebuilt, faults, record.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +25.7 ps (SS, ``u_arm_control.work_mask[20]`` to ``u_pattern_match.group_match[122]``); hold +12.2 ps (FF), +29.9 ps (SS), +24.0 ps (TT), both modes
   * - electrical
     - no pin over; worst slew ``tile[0].u_tile/win_samples[12]`` 145.6 ps at SS against the tile's 150 ps (the fourth pass had 573 ps there and no limit)
   * - clocks
     - clock slew at TT at most 44.6 ps (limit 60); port skew 34.2 ps for ``clk`` (limit 45.2) and 6.8 ps for ``s_axil_aclk`` at SS
   * - ir
     - 1.10% VDD, 1.07% VSS (limit 2%)
   * - power
     - 403.3 mW (``workload``, TT)
   * - drc
     - no rule beyond a stock block's (150,218 markers in the 15 rules that stock blocks break too, on 456 of 2,278 windows); 3,301 s
   * - routing, lvs, grid, macros, mutants
     - pass; no router violation and no open; mutants as before (one control survivor)

The recorded figures (``runs/signoff.csv``) are this run's: setup +25.7 ps, hold +12.2 ps, cell area 4,649.6 um2, wire 695,640 um, power 403.3 mW.

Own checks on ``base_eco``
--------------------------

- ``make check-scan-top``: 256 bits through each of the 17 chains (51,637 flops), none wrong, none unknown; PASS (1,162 s).
- ``make check-vt``: the top's 35,945 cells are SLVT 4.2%, LVT 20.2%, RVT 75.6%; the tile's unchanged (SLVT 1.5%); PASS.
- ``make check-clock-tree-top``: insertion 493.7 ps and skew 82.2 ps over all 51,637 flops of both clocks at slow (334.3 ps and 66.8 ps at fast); tile share at most 180.1 ps of its 330 ps; PASS.
- ``make check-top-floorplan`` and ``make check-top-power-sources``: PASS.
- ``make check-flat-timing-top`` (sign-off's extraction of the first, stopped run, which is the same database's): func slow setup +9.8 ps (inside the tiles, as in the tile's own sign-off) and hold +29.9 ps; func fast hold +9.0 ps; shift fast hold +4.6 ps; **shift slow FAIL, hold -17.2 ps** (TNS -43.2 ps) from ``scan_en`` to the ``SE`` pins of ``u_axil_regs.s_axil_rdata[0]``, ``s_axil_rdata[12]`` and ``axi_reset``.

The fourth pass's flat setup miss (-28.5 ps into the far tiles' sample inputs) is gone: the worst path is now inside a tile. In flat timing at SS the tiles' clock gates see 61.9 to 85.2 ps of clock slew (143 to 230 ps on the fourth pass), and the worst edge at a tile input is 145.7 ps (573.3 ps).

The shift-mode miss: this check leaves ``scan_en`` free in ``shift``, so that the tiles' clock gates pass an edge, and so times ``scan_en`` against every scan flop; sign-off holds it in both modes and does not time it. ``scan_en`` reaches the three AXI registers through its port buffer alone (``input814``, ``BUFx12_ASAP7_75t_R``, already RVT, so no Vt swap slows it). The AXI tree was balanced to the core flops at the tree stage (474.3 against 475.5 ps, slow mean, on placement estimates), but once routed the core flops came out at 426.6 ps and the AXI flops at 455.9 ps, so the AXI registers capture about 30 ps later than the port budget's reference. At global route the flow had this path at +21.3 ps. The ECO's hold pass looks at the fast corner only, where the path has +9.3 ps. The fix needs a delay on ``scan_en``'s branch to the AXI registers, or the AXI root balanced on the routed tree; neither was run.

Layout picture: ``runs/images/ascoli_mlsd_final.png``.
