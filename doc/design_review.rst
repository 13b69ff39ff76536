Ascoli-MLSD design review
=========================

The plan of Ascoli-MLSD was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete cases through it (area and pin counts against the floorplan, timing budgets across the levels and corners, the clock and power plans, and the design's own hazards), recomputed its budgets, and reported only faults that they could show with a failing case. The plan was then fixed, and the specification states the result. Findings R1 to R14 come from that review. The changes made for them were reviewed in the same way, which gave cases S1 to S4. D1 and D2 are later changes that came from the first synthesis. C1 to C7 are the faults that the review of the first full pass to sign-off found in the flow, the own checks and the records, C8 covers the leakage recovery's guards, and C9 the bound to which the top's new timing views are read back. H1 to H7 are the faults that a review of release 1.0 against its use at chip integration found, and G3 is the case of the plan that H3's fix raises.

The last column names the run that shows each fix. Runs of the top testbench ``ascoli_mlsd_tb`` are selected with ``+test=NAME``, and runs of the tile testbench ``mlsd_tile_tb`` likewise. A case counts as covered only once that run passes, and runs/ records the result. R11 is measured on the routed top, where M4 at the middle of the spine (55%) is above the 40% aim.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Arming at edge A loads the working levels and tap at A. The top's reference register holds the new set from A+1 and the tiles' registers from A+2, but the first gated tile edge captured a window marked valid, and its first steps ran on the previous arm's references. After the first arm following reset those came from flops that are never reset, and the decisions went unknown.
     - serious
     - A window is valid only when the tile's reference register already holds the set computed from the new working copies. The first valid window is captured at A+2.
     - ``arm`` (arm, then re-arm with new levels mid-stream, every decision and trigger checked against the model). ``make check-xprop`` for the first arm after reset, which passes since the AXI read data register is reset (commit 0c05bb0).
   * - R2
     - The trellis step was budgeted at 730 ps of logic, which assumed fast flops. The RVT ``SDFHx1`` at SS has 125 ps clock to QN and 33 ps setup, which leaves (903.3 - 27 - 1.05 x 125 - 33) / 1.05 = 678 ps.
     - serious
     - The step is budgeted at 678 ps of logic with RVT flops. The 2,304 metric and branch-metric registers of a tile may be LVT if placement needs it, within the Vt mix.
     - Sign-off of the routed tile (SIGNOFF PASS ``mlsd_tile``, setup +8.2 ps, hold +9.5 ps, trellis step +16.1 ps). ``make check-vt`` on the tile: SLVT 1.5%, LVT 4.6%, RVT 93.9%.
   * - R3
     - With RVT clock buffers (``BUFx12`` at 47 ps at SS), the tree from the south pin through the trunk, the tile clock gate and a 4,000-flop tile tree comes to about 590 ps against the 595 ps insertion limit. Nothing is left for the top's flops or the AXI tree.
     - serious
     - Clock buffers and clock gates are SLVT. The budget is 200 ps from the clock pin to a tile clock pin and 330 ps inside the tile, checked at the tile's first clock tree.
     - ``make check-clock-tree`` on the routed top (variant ``spine``): insertion 495.7 ps and skew 70.4 ps over all 51,637 flops of both clocks at the slow corner, tile share at most 183.1 ps against 330 ps. The AXI tree's root gets 18 SLVT buffers (``flow/ascoli_mlsd/clock_balance.tcl``).
   * - R4
     - The matcher's history and the tap adaptation's lane-0 predecessor survived a disarm. A pattern whose last unmasked symbols straddle a disarm fired at alignment 0 on symbols about 96,000 symbols apart.
     - moderate
     - The history is cleared at disarm and at core reset. An alignment matches only when every unmasked symbol it compares is a valid decision taken since the last arm.
     - ``split`` (pattern split across a disarm and re-arm, no trigger allowed).
   * - R5
     - With no TREADY, a gap after block n held its window until block n+1 arrived. Ten idle cycles gave a trigger after 35 cycles against the limit of 27, which has no exception for gaps.
     - moderate
     - A block whose next beat has not arrived one cycle late is released with its right overlap beyond lane 95 marked missing, and those branch metrics count as 0. The worst latency is one cycle above that of a continuous stream, modelled bit for bit.
     - ``gaps`` (gaps of 1, 2 and 10 cycles after a triggering block): 21 cycles continuous, 22 after a gap, limit 23.
   * - R6
     - A toggle crossing from the AXI domain fires when one domain is reset alone. An AXI reset clears the AXI bit while the core's copy stays set, and a core reset does the reverse.
     - moderate
     - Only levels cross into the core. After a core reset the core takes the AXI levels afresh, so an ``ARM`` bit still set counts as a new arm.
     - ``resets`` (each reset alone with all control bits set, in each ``clk`` phase of an ``s_axil_aclk`` period).
   * - R7
     - With ``rst_n`` low and the AXI domain running, a read of a core register was accepted and returned state held in reset.
     - moderate
     - No AXI4-Lite channel is ready while either domain is in reset.
     - ``resets`` and ``axi`` (accesses during each reset and in the first cycle after it).
   * - R8
     - ``shift`` holds ``scan_en`` at 1, which drives each tile clock gate's test enable. The flow's timer passes no edge through such a gate, and the tile's shift paths got no hold repair, which failed the fast corner at sign-off.
     - moderate
     - The flow's constraints leave ``scan_en`` free. Sign-off's modes hold it by case analysis.
     - Sign-off of the tile: hold in ``shift`` +9.0 ps at the fast corner. At the top, sign-off of variant ``base_eco`` (run record "Top fifth pass"): hold in ``shift`` +12.2 ps at the fast corner, SIGNOFF PASS. Flat timing's ``shift`` at the slow corner, which leaves ``scan_en`` free, misses hold by 17.2 ps on ``scan_en`` into three AXI scan enables (``signoff/pending``).
   * - R9
     - The tile was sized for 3,700 flops and 10% growth. The pipeline needed over 4,000 flops at the planned overlap, and the kit shows 8 to 24% growth. An outline of 54 x 106 um would then reach 67% utilization.
     - moderate
     - The tile is sized from its synthesized area at 58% with the 7% growth that the first pass to GDS measured (20% had been allowed and left the tile at 52.2%), which gives 73.008 x 136.62 um.
     - ``make check-floorplan`` and ``make check-top-floorplan``. The routed tile reaches 58.6% (run record "Tile at 58% and its feed points").
   * - R10
     - The tile's IR run was fed along its whole M5 straps and the top's only at its via stacks, so the drop along the straps between stacks (about 0.9% with stacks 40 um apart) was in neither figure, and the sum could exceed 3%.
     - moderate
     - The tile's run is fed at the points where the top's stacks land. The pitch of the top's M8 straps over the tiles is chosen from that result. The tile's supply pins are pads at those points (``flow/mlsd_tile/post_pdn.tcl``), so that the top's run draws the tile's current where the stacks land, and the two figures meet there: with the whole M5 straps as pins, the top's run drew each tile's current at the middle of every strap and counted the tile's strap drop to it (5.31% VDD, 6.63% VSS on the variant ``spine``).
     - Sign-off of the tile fed at the 169 VDD and 182 VSS stack points that ``scripts/tile_power_sources.tcl`` reads from the top's grid: 1.61% with M8 straps every 20 um, 0.46% at the 10 um pitch now used (run record "Tile at 58% and its feed points").
   * - R11
     - The die of 512 x 256 um did not add up from its parts. With 10 um between the rows and the spine, the spine would be 19 um high and 77% of its middle tracks would carry long buses.
     - moderate
     - The geometry is restated from the tile's outline, channels of at most 10 um within a row and a 5 um edge margin. The built die is 664.032 x 332.016 um with channels of 9.984 um and a spine of 48.5 um.
     - ``make check-top-floorplan`` (outline 664.032 x 332.016 um, 2.000:1, 16 tiles in 8 columns, channels 9.984 um in both rows). Global route of the top without overflow, M4 at 17.6% and M6 at 2.6% of their capacity over the die (run record "Top second pass"). At the middle of the spine the routed top uses 551 of 1,010 M4 tracks (55%) and 155 of 758 M6 tracks (20%), 40% of the two together, against the plan's aim of 40% for the long buses; three columns out it is 17 to 25% on M4 (``scripts/spine_tracks.tcl``).
   * - R12
     - The tiles stay unclocked until the first arm, and their decisions are unknown until then, and an unreset match register made ``trig_index`` unknown after reset.
     - minor
     - ``trig_index`` is reset and loads only with the flag.
     - ``make check-xprop``, which checks that no output is unknown after reset.
   * - R13
     - Moving block n to ``HOLD`` only when block n+1 is valid in ``IN`` lost block n across a gap, because ``IN`` captures at every edge.
     - minor
     - ``HOLD`` and ``TAIL`` load whenever ``in_valid`` is high.
     - ``gaps``.
   * - R14
     - The trellis was to get no retiming because it is a loop, but it is unrolled, and nothing stopped a retiming pass from moving registers between stages.
     - minor
     - The trellis stages are excluded from retiming by name, because the latency limit allows one add-compare-select step a stage.
     - ``make check-trellis-stages`` on the tile netlist: every stage keeps its own metric flops (24, 28, then 32), each fed only from the stage before and its branch metrics. It fails on ``tests/cases/trellis_stage_skipped.tcl``, which feeds one flop from two stages back.
   * - S1
     - At ``OVERLAP`` 7 or 8, tile 14 also lacks right-overlap samples after a gap. A single right-valid bit for tile 15 would let tile 14 read stale ``IN`` samples.
     - serious
     - ``win_right_valid`` carries one bit per right-overlap step. After a gap every right-overlap sample beyond lane 95 is marked missing, so tile 15 loses all of them and tile 14 only its last ``OVERLAP - 6``.
     - ``gaps`` at ``OVERLAP`` = 4. ``mlsd_tile_tb`` runs ``random`` and ``pam4``, which drop right-overlap samples.
   * - S2
     - Sign-off's ``shift`` mode holds ``scan_en`` at 1 on each tile clock gate, whose test enable then passes no edge in OpenSTA. The 48,272 tile scan flops (16 x 3,017) would have no clock in ``shift`` and their hold checks would vanish.
     - serious
     - The flat timing script also times ``shift`` at both corners with ``scan_en`` free, on the final netlists and parasitics, and fails if any tile scan flop is unclocked.
     - ``make check-flat-timing`` on the tile alone, with ``scan_en`` free in ``shift``: 3,017 flops clocked, hold +10.0 ps slow and +9.5 ps fast. Held at 1, it reports all 3,017 unclocked and fails. ``make check-scan`` shifts 256 bits through each of the top's 17 chains (51,637 flops) with none wrong.
   * - S3
     - A ready gated combinationally by the core's reset register cannot meet the 900 ps output budget. A ready registered in the AXI domain still accepts a read one AXI edge after ``rst_n`` is seen, while a one-stage core reset has already cleared the state that is read.
     - serious
     - Ready is driven from AXI-domain registers. The AXI domain registers whether any of the five core reset stages is asserted. The core's internal reset is the fifth stage, four core edges after the pin register, so it starts after the last transfer that can be accepted and ends before a channel can be ready again.
     - ``resets`` and ``axi``.
   * - S4
     - A holdoff still running at disarm would suppress triggers after the next arm.
     - moderate
     - Each edge that ends a cycle with the trigger disarmed clears the holdoff counter, and so does the core reset. A new arm starts with no holdoff.
     - ``split`` (re-arm during a holdoff of 1,000,000 blocks, with a new holdoff of 0).
   * - D1
     - The plan formed each compare of the add-compare-select step as a four-operand modulo sign test beside the candidate adders. At synthesis this cost about 21,000 cells a tile and gave no faster step (566.5 against 572.4 ps of logic at ``OVERLAP`` = 6 with ``ABC_AREA``).
     - moderate
     - The candidates are added first and compared as 8-bit sums (commit b62c914).
     - Run record "Tile first synthesis and the choice of OVERLAP". ``mlsd_tile_tb`` runs ``random``, ``pam4``, ``extremes``, ``ties`` and ``gating`` against the model.
   * - D2
     - The tile cell counts of the first synthesis lay far above the 22,000 estimate at every ``OVERLAP`` (35,180 at 4, 46,105 at 6).
     - moderate
     - ``OVERLAP`` is set to 4 by the rule of the specification, which gives ``W`` = 14 and a latency limit of 23 cycles.
     - ``gaps`` (21 and 22 cycles). Sign-off of the tile at ``OVERLAP`` = 4 (SIGNOFF PASS ``mlsd_tile``, 26 checks).
   * - C1
     - Flat timing in ``shift`` at the slow corner missed hold by 17.2 ps from ``scan_en`` into the ``SE`` pins of three AXI registers (fifth pass). The AXI root had been balanced to the core flops on placement estimates (474.3 against 475.5 ps) and came out 29 ps later once routed (455.9 against 426.6 ps), and the ECO's hold pass read only the fast corner, so a miss that only the slow corner had went unseen by it.
     - serious
     - The AXI root's chain is ``BUFx2_ASAP7_75t_L`` and is aimed 28.1 ps below the core flops at the tree stage, the shift the fifth pass measured from the tree to routing (``balance_axi_root`` in ``flow/ascoli_mlsd/clock_balance.tcl``). The ECO trims the chain by Vt swaps on the routed extraction until the AXI flops' mean arrival lies within 3 ps of the core flops' (``eco_balance_axi_root``). Its setup and hold passes read both corners in both modes with ``scan_en`` free, and it ends with a warning (FLW-0938) and the paths of any negative slack left, so that such a miss is named in its log.
     - Clean rebuild of 94fd0a1 (run record "Clean rebuild"): the AXI flops came out 2.8 ps ahead of the core flops at SS on the routed top, the ECO's slow-corner hold is +22.0 ps, FLW-0938 names the three fast-corner paths left against the flow's tighter stream input delay, and ``make check-flat-timing`` passes in ``shift`` at SS with hold +15.0 ps (-17.2 ps on the fifth pass).
   * - C2
     - The flat timing check read the extraction of a stopped sign-off run of the same database, not that of the run it reported beside.
     - moderate
     - Every own timing and clock check reads ``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` of the sign-off run of its level (``build/signoff/mlsd_tile``, ``build/signoff/ascoli_mlsd``), and fails where a file is missing or older than the level's ``6_final.odb``.
     - ``make check-fresh-bad`` fails on a missing and on an older extraction. In the clean rebuild the timing and clock checks read the netlists and extraction of that build's sign-off runs.
   * - C3
     - The flow guards FLW-0933 (no tile input got a transition limit) and FLW-0935 (no pin parsed from the slew report) had never been seen to fail.
     - moderate
     - Each guard's parser lives in a procedure of its own (``flow/mlsd_tile/liberty_limits.tcl``, ``flow/common/slew_report.tcl``), which ``scripts/flow_guard_case.tcl`` runs on bad inputs in ``tests/cases/``: a Liberty file with quoted pin directions, one with the tile's pins, a slew report, and one whose lines are split.
     - ``make check-flow-guards-bad`` (in ``make checks-bad``): FLW-0933 and FLW-0935 stop on the bad inputs, and the good inputs pass.
   * - C4
     - The top's one surviving mutant (``period_count`` without its core reset) was said to change no output on the strength of a proof kept outside the repository.
     - moderate
     - ``scripts/tap_adapt_equiv.sby`` proves by k-induction, from a start of zeros, that the arm control and the tap adaptation with and without the mutant give the same outputs; ``tests/cases/tap_base_no_core_reset.patch``, a mutant that keeps the working tap through a core reset, makes the same proof fail. The design and the draw are unchanged. The tile's mutants are 30 of 30 under the installed sign-off.
     - ``make check-period-count-proof`` (in ``make checks``) and ``check-period-count-proof-bad`` (in ``make checks-bad``), the first passed in the clean rebuild's ``make checks``.
   * - C5
     - The design-time checks that chose the top's grid in the third pass were not committed, and runs/ and the specification rested claims on them.
     - minor
     - ``scripts/top_grid.tcl`` checks the grid on the floorplan database: pads over two M9 straps of their net, the M6 landings of the stacks, and the drop from the feed points with only the tiles' current drawn. Claims that rested on scripts not kept were taken out of the run record "Top third pass".
     - ``make check-top-grid`` (0.57% and 0.50% on the grid in use) and ``check-top-grid-bad`` (M9 straps at a 4 um offset: pads over one strap, 1.38%).
   * - C6
     - The README's picture was the placed top, and the routed picture showed only the M8 and M9 straps.
     - minor
     - ``flow/ascoli_mlsd/image.tcl`` draws the routed top and tile without the supply nets. The routed top heads the README, and the tile's routed picture is in ``runs/images/``.
     - ``make top-final-image TOP_VARIANT=base_leakage TILE_VARIANT=base_leakage`` on the release build: the pictures in ``runs/images/`` are the recovered top and tile of release 1.0.
   * - C7
     - The flow's final report read hold -11.4 ps against its own, tighter constraints, and the run table did not show how far the flow's view lay from sign-off's.
     - minor
     - The flow keeps its tighter constraints (``scan_en`` free, stream inputs 30 ps tighter at hold). The run table gives, for the tile and the top, the flow's figure and sign-off's side by side at each stage both report.
     - runs/ table "Flow against sign-off".
   * - C8
     - A leakage recovery by Vt swaps after closure could spend the slack that flat timing and the top's reading of the tile's views need, since each level's own timing is not the whole of it.
     - moderate
     - The recovery keeps every endpoint at or above a guard derived in the specification (Vt mix, "Leakage recovery") from the measured gap between flat timing and each level's own view and from the router's spread: 5 ps in the tile, 11 ps in the top, and 14 ps of setup at each tile port in its slow view. An endpoint already under its guard keeps its own slack. The clock network and the tile's port cells are left as they are, and every swap that breaks a guard is undone.
     - Release run of 3751193 (run record "Release 1.0"): ``mlsd_tile-leakage`` and ``ascoli_mlsd-leakage`` give SIGNOFF PASS with ``--release``, setup +5.2 ps and +11.1 ps and hold as closed; ``make checks-leakage`` passes.
   * - C9
     - The bound to which ``make check-top-view`` reads the top's Liberty views back against flat timing was derived on the closed top (65 ps at setup, 155 ps at hold). On the recovered top, which is what is handed off, the hold shift at ``s_axil_arready`` was 165.2 ps at the slow corner and ``s_axil_wready`` 159.5 ps, so the hand-off stopped.
     - moderate
     - The bound follows the same rule, the largest shift plus 10 ps rounded up to 5 ps, taken on the top that is handed off: 70 ps and 180 ps (``mk/handoff.mk``). The cause, one clock-to-output arc an output taken from its latest path, is a limit of the view, and the integration notes say that hold at the outputs is closed with flat timing.
     - ``make check-top-view`` in the release run (57.2 ps and 165.2 ps at slow, 31.9 ps and 84.5 ps at fast); ``make check-top-view-bad`` (the recovered top's slow view given as its fast one) still fails, at -484.5 ps of setup and +475.5 ps of hold from flat timing.
   * - H1
     - The top's Liberty views, written by ``write_timing_model`` from the recovered top, read back optimistic by 57.2 ps at setup (``s_axil_araddr[6]``) and 165.2 ps at hold (``s_axil_arready``) at the slow corner, and the read-back bounds had been widened to 70 ps and 180 ps after the recovered top failed the first ones. The chip times its four instances with these views.
     - serious
     - The views are written from the timer's own paths in flat timing of the signed-off netlists and extraction (``flow/handoff/top_model.tcl``), a late library for setup and an early one for hold at each corner, every arc counted from the pins. The input checks had been taken at an ideal edge and each output's one arc from its latest path. The bound, at most 10 ps optimistic and 30 ps pessimistic, is stated in the specification ("Hand-off views") before the run and is not derived from it.
     - ``make check-top-view`` in the release 1.1 run, every port in ``func`` and ``shift`` at slow, typical and fast; ``make check-top-view-bad`` (the slow views read at the fast corner, and the late view read for hold).
   * - H2
     - The top had no timing view of ``shift``, so the chip could not time its scan shift at the block's ports.
     - moderate
     - Views of ``shift`` at the three corners, written and read back as those of ``func``, with ``scan_en`` free as in flat timing.
     - ``make check-top-view`` in the release 1.1 run; the manifest and the integration notes list the twelve libraries.
   * - H3
     - The AXI flops were 2.8 ps from the core flops at SS and 40.2 ps ahead at FF, because the AXI root's chain was ``BUFx2_ASAP7_75t_L`` under a core tree of SLVT cells and the ECO trimmed it by flavour at SS alone.
     - serious
     - The chain is of SLVT buffers, and of ``BUFx16f``, whose delay scales from SS to FF as the core flops' arrival does (0.673 against 0.660), where an SLVT ``BUFx2`` chain still left FF 24 ps from SS. It is aimed at the tree stage at both corners by the routed shifts measured on the same placement, and trimmed by size within SLVT. The ECO measures the offset at SS, TT and FF and stops beyond 10 ps; ``make check-clock-tree`` reports it at the three corners and fails beyond 10 ps.
     - The ECO's offset step and ``make check-clock-tree`` in the release 1.1 run; ``make check-clock-tree-bad`` (the AXI clock 25 ps late at its pin).
   * - G3
     - An AXI chain of the core tree's SLVT cells can no longer be trimmed by a faster flavour, and a trim to slower flavours mixes them again, which is how release 1.0 came to 2.8 ps at SS and 40.2 ps at FF.
     - serious
     - As H3: aimed at the tree stage by the measured routed shifts, trimmed by count and by size within SLVT, never by flavour; the ECO stops beyond 10 ps at any of SS, TT and FF.
     - As H3.
   * - H4
     - The tolerance on the skew between ``clk`` and ``s_axil_aclk`` at the block's pins was "not yet set", so the chip had no figure for the two pins' relative arrival.
     - moderate
     - Flat timing reports the crossings between the two clocks and how far ``s_axil_aclk`` may move each way with every check met. The integration notes state the tolerance, and ``make check-flat-timing`` runs both modes at both corners with ``s_axil_aclk`` that far early and that far late (``tests/cases/flat_timing_axi_early.sdc``, ``flat_timing_axi_late.sdc``).
     - ``make checks`` and ``make checks-leakage`` in the release 1.1 run.
   * - H5
     - The top's GDS drew 12,592 standard-cell shapes twice: the flow's merge read the tile's GDS, with its own copy of every standard cell, into a layout that already held them. The router also writes some patches twice into a net's wire (87 in the tile).
     - moderate
     - ``flow/handoff/gds.py`` rebuilds each standard cell from the kit's GDS and the tile's cells from the tile's own GDS, and fails on any shape or instance drawn twice outside the kit's cells. The final DEF of each level loses the router's repeated patches before the GDS is streamed from it (``flow/common/def_patches.py``).
     - ``make handoff`` in the release 1.1 run; ``make check-handoff-gds-repeat-bad`` (a top that draws an M7 strap twice).
   * - H6
     - A plain ``make signoff`` ran at 6, 4 and 10 threads while the recorded figures came from 8, 12 and 12, and the flow's results depend on the thread count.
     - moderate
     - The defaults are 8, 12 and 12 (``NUM_CORES``, ``TOP_CORES``, ``TOP_BACKEND_CORES``) and 14 for sign-off, and the README says that the figures repeat only at those counts.
     - The release 1.1 run, one ``make signoff`` at the defaults.
   * - H7
     - The leakage configuration gave the closed top's leakage as 0.04503 mW where sign-off measured 0.04555 mW, and the recovery repeated two procedures of the timing ECO.
     - minor
     - The comment gives the measured figure, and ``flow/common/timing_queries.tcl`` holds ``worst_path_slack`` and ``vt_split`` for both.
     - The tile's recovery gave the same figures as release 1.0 (leakage 0.01851 mW, SIGNOFF PASS ``mlsd_tile-leakage``) in a trial build; the release 1.1 run for both levels.
