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

Each of the four instances is placed unrotated (R0), its south edge abutting the resampler's north edge, so that the stream pins meet the resampler's outputs in lane order. Inside the block the north row of tiles is mirrored (MX), so that every tile's pins face the spine; the block itself is not meant to be mirrored or rotated. A mirrored placement would reverse the lane order along the edge or put the stream pins on the far edge, and none was built or timed.

The acquisition controller lies across the die, and the 450 ps is the chip's share of that path, from the block's pin to the controller's register. ``trig_flag`` is high for one cycle for each trigger, with ``trig_index`` beside it.

Clocks
------

``clk`` runs at 1.107 GHz and ``s_axil_aclk`` at 553.5 MHz. They must come from one source, with each rising edge of ``s_axil_aclk`` coinciding with a rising edge of ``clk`` at the block's pins, because the paths between them are timed as ordinary synchronous paths. The block balances both of its trees to an insertion delay of at most 595 ps and a skew of at most 100 ps over all flops, which matches the resampler's and the acquisition controller's trees, and its AXI flops' mean clock arrival lies within 10 ps of its core flops' at SS, TT and FF. Both clocks must run while either reset is asserted. In scan shift both run at 10 ns.

At the block's pins ``s_axil_aclk`` may arrive at most 3 ps after ``clk`` and at most 20 ps before it. A later AXI clock costs the setup of the paths from the AXI registers into the core and the hold of the paths from the core into the AXI registers, an earlier one the other two. The tolerance is the worst of these four slacks in flat timing of the routed block, rounded down to a whole ps, in both modes at the slow and fast corners:

.. list-table:: Crossing slacks in flat timing, trial build of 85c1c21 (closed top, run record "Release 1.1 trial")
   :header-rows: 1

   * - Mode and corner
     - AXI to core, setup
     - AXI to core, hold
     - core to AXI, setup
     - core to AXI, hold
   * - ``func``, slow
     - 228.7 ps
     - 87.8 ps
     - 96.4 ps
     - 71.8 ps
   * - ``func``, fast
     - 477.5 ps
     - 20.9 ps
     - 483.3 ps
     - 25.0 ps
   * - ``shift``, slow
     - 9,325.4 ps
     - 87.8 ps
     - 4,010.7 ps
     - 21.9 ps
   * - ``shift``, fast
     - 9,574.2 ps
     - 20.9 ps
     - 4,415.7 ps
     - 3.6 ps

The recovered top of the same trial gave the same two limits (3.6 ps late and 20.9 ps early); its core-to-AXI setup at the slow corner in ``func`` is 40.0 ps. The late tolerance is set by hold at FF in ``shift`` from ``scan_en``, whose budget counts from the core clock, into the scan enables of the AXI registers (``u_axil_regs.s_axil_rdata[0]``, 3.6 ps); flat timing leaves ``scan_en`` free in ``shift``. ``make check-flat-timing`` times both modes at both corners with ``s_axil_aclk`` 3 ps late and 20 ps early as a source latency (``tests/cases/flat_timing_axi_late.sdc``, ``flat_timing_axi_early.sdc``), and both must pass.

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

``scan_en`` is at the middle of the north edge. The chains are stitched by location after global placement. ``make check-scan`` shifts 256 bits through each chain of the routed top in simulation, with the kit's cell models, and reads every bit back at ``scan_out``. The lengths and polarities below are from that check on the release build (run record "Release 1.0"); "inverting" means that the chain holds an odd number of inversions from ``scan_in`` to ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Polarity
   * - 0
     - 3,328
     - upright
   * - 1
     - 3,155
     - inverting
   * - 2
     - 3,462
     - upright
   * - 3
     - 3,151
     - inverting
   * - 4
     - 3,333
     - inverting
   * - 5
     - 3,211
     - inverting
   * - 6
     - 3,365
     - inverting
   * - 7
     - 3,104
     - upright
   * - 8
     - 3,269
     - inverting
   * - 9
     - 3,140
     - upright
   * - 10
     - 3,298
     - upright
   * - 11
     - 3,096
     - upright
   * - 12
     - 3,184
     - upright
   * - 13
     - 3,017
     - inverting
   * - 14
     - 3,214
     - upright
   * - 15
     - 3,017
     - inverting
   * - 16
     - 293
     - inverting

The 17 chains hold all 51,637 flops of the block. The longest chain, 3,462 flops, takes 34.6 us to load at 100 MHz.

Power
-----

The block's supply pins are its top straps on M8 and M9, which the chip's grid must reach. The static IR-drop limit of 3% per rail is spent inside the block, 1% in the tiles and 2% in the top, counted from the block's supply pins. The drop in the chip's grid down to those pins is not part of it. At release 1.0 (the recovered levels, run record "Release 1.0"), sign-off's power check gives 401.9 mW for the block at the typical corner (0.7 V) on the testbench's workload at the core clock, the 16 tiles included, of which one tile takes 23.67 mW. That is a mean supply current of 574 mA for each instance and 2.30 A for the chip's four. The bump array over the block has 17 x 8 pads, 68 of each rail, so a VDD bump carries 8.4 mA on average. At that power, fed at the points under the pads, sign-off's static drop is 1.30% on VDD (9.09 mV, worst at a register of ``u_stream_window``) and 1.04% on VSS (7.26 mV), against the top's 2%, and 0.46% (3.21 mV) inside a tile, against its 1%. Leakage at SS and 100 C is 2,843 uW for the block after recovery, 3,223 uW before it.

Vt mix
------

The mix is counted by ``make check-vt`` over each partition's standard cells, without fill, tap and decap cells and the tiles. The figures are from the release run of 3751193 (run record "Release 1.0"), the closed databases by ``make checks`` and the recovered ones, which are the release, by ``make checks-leakage``. They equal those of the first recovery (run record "Leakage recovery on the closed databases").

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

Model
-----

The bit-exact model is the class ``ascoli_mlsd_model`` of the SystemVerilog package ``ascoli_mlsd_model_pkg`` (``model/ascoli_mlsd_model.sv``), built on the tile's model in ``mlsd_model_pkg`` (``model/mlsd_model_pkg.sv``). It is cycle-accurate at the block's ports. A test calls ``step(pins, axi)`` once at each rising edge of ``clk``, with the block's inputs at that edge in a ``port_inputs_t`` and ``axi`` set where the edge is also a rising edge of ``s_axil_aclk``. It then compares ``trig_flag`` and ``trig_index`` and the AXI4-Lite outputs (``awready()``, ``wready()``, ``arready()``, ``bvalid()``, ``rvalid()``, ``rdata()``) with the block's. ``tb/ascoli_mlsd_tb.sv`` does this at every cycle. Its eleven tests and their seeds are listed in ``designs/ascoli_mlsd.json``, and ``signoff run signoff/ascoli_mlsd.toml --only bench`` runs them. The model reads ``OVERLAP`` from ``rtl/mlsd_defs.vh``, as the RTL does.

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
     - a late and an early library for each of ``func`` and ``shift`` at each corner (twelve files, below)
     - one library a corner, written by ``write_timing_model``
   * - Netlist and SPEF
     - sign-off's final netlist and extraction
     - yes
   * - SDC, ``func`` and ``shift``
     - written by the timer, with the port delays as numbers
     - yes

Each level's SPEF is handed off at both extraction corners: ``_rc_max.spef`` is sign-off's SS extraction and ``_rc_min.spef`` its FF extraction. ASAP7 has one set of RC rules, so the two files are expected to be equal, and the step prints whether they are. In the release run they were equal at both levels (80,576,210 bytes at the top, 57,003,313 in the tile, with equal SHA-256 in the manifest). The top's fast view and the fast corner of ``check-top-view`` read the minimum-RC file, the others the maximum-RC file.

The top's Liberty views are ``ascoli_mlsd_MODE_CORNER.lib``, the late library, and ``ascoli_mlsd_MODE_CORNER_early.lib``, the early one, for ``func`` and ``shift`` at the slow, typical and fast corners. A timer reads the pair of a mode and corner with ``read_liberty -max`` and ``read_liberty -min``. Each holds the arcs at the block's ports only, taken from flat timing of the signed-off top and tile netlists and their extraction: setup and hold at each input against each clock pin that its paths reach, and clock to output at the 10 fF load of the constraints, latest in the late library and earliest in the early one (Ascoli-MLSD specification, "Hand-off views"). The arcs count from the block's pins and contain the block's own 5% derates, so the chip must not derate the block's instances again, and an input's checks hold at the transition that a ``BUFx4_ASAP7_75t_R`` gives it. The late library gives each input the whole capacitance of its net inside the block and the early library none, so that a chip driver comes out slower at setup and faster at hold than into the real wire.

``make check-top-view`` reads each pair back in one instance of the block under the handed-off constraints of its mode and compares every port's setup and hold slack with flat timing's, with the arcs compared from the pins. It fails where a view slack lies more than 10 ps above flat timing's or more than 30 ps below it. In the hand-off of the first trial build's closed top (run record "Release 1.1 trial"), every port slack of the views lay within 3.6 ps of flat timing's in both modes at all three corners, the largest being the hold of ``scan_en`` in ``shift`` at the slow corner, +3.6 ps; the release run reads back the recovered top, which is handed off.

Open
----

- Release 1.0 is commit 3751193 (run record "Release 1.0"). Both recovered levels gave SIGNOFF PASS with the release bars: the tile (``mlsd_tile-leakage``, 29 checks) with setup +5.2 ps and hold +9.0 ps at FF, and the top (``ascoli_mlsd-leakage``, 31 checks) with setup +11.1 ps and hold +12.4 ps at FF, IR drop 1.30% VDD and 1.04% VSS. Flat timing of the recovered netlists passes in both modes at both corners. RTL freeze is declared on commit 04ba166.
- Release 1.0 clocks its AXI flops 40.2 ps ahead of the core flops at FF (2.8 ps at SS), its Liberty views read hold at the outputs up to 165.2 ps optimistic, it has no view of ``shift``, and its GDS holds 12,592 standard-cell shapes twice. Release 1.1 fixes each (described above); its release run has not been made, and the figures above come from its trial builds (run record "Release 1.1 trial").
- The block was not timed or placed in a chip-level context. A mirrored or rotated placement was not built.
- Sign-off's DRC runs the deck on a sample of windows (456 of 2,278 at the top); the kit has no LVS deck, and sign-off traces the metal to the cells' pins instead.
- ``OVERLAP`` is 4, which gives a latency of 21 cycles with a continuous stream and 22 after a gap, against a limit of 23. The ports of the block do not depend on it.
- The outline of 664.032 x 332.016 um (220,469 um2), from a tile of 73.008 x 136.62 um at 58.6% utilization, is a goal of the block's limits.
- The tolerance on the skew between ``clk`` and ``s_axil_aclk`` at the block's pins is 3 ps late and 20 ps early (above), from the trial build; the release run checks it. The 3 ps comes from hold on ``scan_en`` into the AXI registers at FF in ``shift``; it was not widened.
- The tile's Liberty views hold every signal input to a 150 ps transition, which the top must meet. The slow view is written at that transition and the typical and fast views with a ``BUFx4`` driver, so each view's scalar input constraints are safe for the check it sets (setup at SS, hold at TT and FF); the slow view's hold constraints are not, and flat timing checks them.
- The top's mutation score is 30 of 30 and 19 of 20 in control. The survivor, ``period_count`` without its core reset, is proved to change no output. The tile's score is 30 of 30.
