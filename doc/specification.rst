Ascoli-MLSD specification
=========================

Ascoli-MLSD is the PAM4 maximum-likelihood sequence detector and pattern trigger of one acquisition channel of a 200G-per-lane oscilloscope trigger ASIC, and the chip carries four of them. It decodes 96 symbols in each cycle of a 1.107 GHz clock (106.25 GBd), tests a masked pattern of up to 32 symbols at each symbol position, and raises a trigger flag with the position of the match. The block is built in ASAP7 and signed off at SS, 0.63 V and 100 C. It has about 370,000 placed cells and no macros.

Behaviour at the ports and registers, cycle by cycle, is specified in Ascoli-MLSD interface and is not repeated here. Cell counts, areas and outlines below are estimates until the first synthesis replaces them, and they are marked as such.

Function
--------

The resampler delivers a block of 96 symbol-spaced samples in each cycle in which ``s_axis_tvalid`` is high. Samples are 7-bit two's complement and lane 0 is the earliest. Successive blocks form one continuous symbol stream whatever the idle cycles between them, and there is no back-pressure.

Sixteen identical tiles decode the block. Tile ``t`` decides lanes ``6t`` to ``6t+5`` from a window of ``W = 6 + 2*OVERLAP`` samples, which adds ``OVERLAP`` samples on each side. The left overlap of tile 0 lies in the previous block and the right overlap of tile 15 in the next one, which is why the top holds one block ahead of the block being decoded. Each tile computes branch metrics against 16 reference levels, runs a four-state trellis across its window, keeps the survivors of its six center positions by register exchange, and returns the six center decisions of the best final state.

The top computes the references from four programmable levels and a one-tap target, adapts the tap by sign-sign LMS on tile 0's decisions, and tests the pattern at all 96 alignments of each block of decisions. A match raises ``trig_flag`` for one cycle with ``trig_index`` beside it, and a programmable holdoff follows. Configuration is over AXI4-Lite. All state is held in flops.

Levels
------

The block is hardened in two levels. The tile is placed and routed once and instantiated 16 times by the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells (estimate)
     - Signal routing
     - Supply
   * - Tile
     - ``mlsd_tile``
     - 16, even-numbered tiles in the south row in R0, odd-numbered tiles in the north row in MX
     - 22,000
     - M1 to M5
     - M1 and M2 rails, M5 straps carrying the supply pins
   * - Top
     - ``ascoli_mlsd``
     - 1
     - 17,000 besides the tiles
     - M1 to M7
     - M8 and M9 straps

The north tiles are mirrored, and the pins of all tiles face the spine. Top nets cross the tiles on M6 and M7 only.

The tile has one parameter, ``OVERLAP``, the overlap per side in symbols. It may be 4 to 8 and is planned at 6, which gives ``W`` = 18. It is set once after the first synthesis, to the value whose tile cell count comes nearest 22,000, and is held in ``rtl/mlsd_defs.vh`` as ``MLSD_OVERLAP``. The top instantiates the tile with no parameter override, and both levels take the value from that header.

.. list-table:: Tile ports
   :header-rows: 1

   * - Port
     - Width
     - Width at ``OVERLAP`` = 6
     - Direction
   * - ``clk``, ``clk_en``
     - 1, 1
     - 1, 1
     - in
   * - ``win_samples``
     - ``7*W``
     - 126
     - in
   * - ``win_right_valid``
     - ``OVERLAP``
     - 6
     - in
   * - ``ref_levels``
     - 128
     - 128
     - in
   * - ``dec_symbols``
     - 12
     - 12
     - out
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 1, 1
     - 1, 1, 1
     - in, in, out

The tile has no reset port. Bit assignments of the tile ports are given in Ascoli-MLSD interface, section "Tile mlsd_tile".

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk``
     - 903.3 ps (1.107 GHz)
     - everything except the AXI4-Lite register file
   * - ``s_axil_aclk``
     - 1806.6 ps (553.5 MHz)
     - the AXI4-Lite slave and the configuration registers

The two clocks are synchronous and phase-aligned, and each rising edge of ``s_axil_aclk`` coincides with a rising edge of ``clk``. Paths between them are timed as ordinary synchronous paths with no exception, and the block contains no synchronizer. Only levels cross from the AXI domain into the core, and the core acts on their edges. A toggle is never used, because a reset of one domain alone would make it fire. Status crosses the other way as a core-domain register that one AXI-domain capture reads whole. Note that a path from the core into the AXI domain gets one core period, not an AXI period, because the core register can change at the core edge just before an AXI edge.

Both resets are synchronous and active low, and either can be asserted alone or with the other. Each is registered at its pin. Only control state is reset. Datapath registers (tile pipelines, block registers, decision registers) have no reset, because a valid bit qualifies everything they produce.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Reset of this domain alone
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - Clears the trigger state, the decision history, the working tap and the trigger count, and drops stream beats while it lasts. The AXI4-Lite registers keep their values, and an ``ARM`` bit still set arms the core again when the reset ends.
   * - ``s_axil_aresetn``
     - ``s_axil_aclk``
     - 2 ``s_axil_aclk`` cycles
     - Returns every AXI4-Lite register to its reset value. This clears ``CTRL.ARM``, and the core disarms at the next core edge.

Both minimum lengths come to 3.61 ns, and one reset pulse of that length serves both domains. ``rst_n`` passes through a pipeline of five core registers, and the internal core reset is the last of them. The AXI domain registers whether any of the five stages is asserted, and no AXI4-Lite channel is ready while that register or the AXI domain's reset shows a reset. The internal core reset therefore starts after the last transfer that can still be accepted and ends before a channel can be ready again. The exact cycles, and what happens to a transfer in progress, are given in Ascoli-MLSD interface, section "Clocks and resets".

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks in the SDC
     - Case analysis
   * - ``func``
     - ``clk`` at 903.3 ps, ``s_axil_aclk`` at 1806.6 ps
     - ``scan_en`` = 0
   * - ``shift``
     - ``clk`` and ``s_axil_aclk`` at 10 ns (100 MHz)
     - ``scan_en`` = 1

The block is full scan with the ``SDFHx*`` flops. These have only an inverted output, and each chain inverts at each flop. Each tile's clock gate has its test enable tied to ``scan_en``, and shift clocks all flops. Sign-off's modes hold ``scan_en`` by case analysis. An ``ICGx*`` whose test enable is held at 1 passes no edge in OpenSTA, which would leave the tile flops unclocked in ``shift``. The flow's constraints therefore leave ``scan_en`` free, to let the shift paths get hold repair, and the flat timing script times ``shift`` with ``scan_en`` free as well.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Input and output
     - Contents
     - Clock
   * - ``k`` = 0 to 15
     - ``scan_in[k]``, ``scan_out[k]``
     - tile ``k``'s single chain, then part of the top's core-domain flops in that tile's column
     - ``clk``
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - every AXI-domain flop
     - ``s_axil_aclk``

No chain mixes clocks, so no lockup latch is needed. In the RTL, ``scan_out`` is tied low until the chains are inserted.

Pipeline
--------

A block presented on ``s_axis_tdata`` in cycle 0 passes through the following registers when the stream is continuous.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Register
     - Work
   * - 0
     - pins
     -
     - block ``n`` presented with ``s_axis_tvalid`` high
   * - 1
     - top
     - ``IN``
     - captured at every edge with no enable, ``in_valid`` beside it
   * - 2
     - top
     - ``HOLD``, ``TAIL``
     - block ``n`` in ``HOLD`` and block ``n+1`` in ``IN``, the tile windows wired from ``TAIL``, ``HOLD`` and ``IN`` and released
   * - 3
     - tile
     - window and reference registers
     - window and reference set captured
   * - 4
     - tile
     - branch metric register of step 0
     - 16 branch metrics of step 0
   * - 5 to 4+W
     - tile
     - state metric registers of steps 0 to W-1
     - one add-compare-select step a cycle, with the next step's branch metrics computed beside it
   * - 5+W
     - tile
     - output register
     - six center decisions of the best final state (the decision cycle)
   * - 6+W
     - top
     - match register
     - 96 masked compares of 32 symbols
   * - 7+W
     - top
     - trigger register
     - first matching alignment and holdoff, ``trig_flag`` and ``trig_index`` driven

The latency from a block to its trigger is ``7 + W = 13 + 2*OVERLAP`` cycles, 25 at ``OVERLAP`` = 6. The limit is ``27 + 2*(OVERLAP - 6)`` cycles, and it has no exception for gaps in the stream. If the next beat is one cycle late, the block is released a cycle later with its overlap complete. If it is later still, the block is released in that same cycle with the right overlap beyond lane 95 marked missing. A gap of any length therefore costs one cycle, and the worst latency is 26 cycles at ``OVERLAP`` = 6.

.. list-table:: Latency against the limit
   :header-rows: 1

   * - ``OVERLAP``
     - ``W``
     - Continuous stream
     - After a gap
     - Limit
   * - 4
     - 14
     - 21
     - 22
     - 23
   * - 5
     - 16
     - 23
     - 24
     - 25
   * - 6
     - 18
     - 25
     - 26
     - 27
   * - 7
     - 20
     - 27
     - 28
     - 29
   * - 8
     - 22
     - 29
     - 30
     - 31

Throughput is 96 symbols a cycle, one window per tile per cycle.

A valid bit runs through the top beside the tile pipeline. A window is valid only when the core has been armed long enough for the tiles' reference registers to hold the set computed from the new working copies, and when ``HOLD`` and ``TAIL`` hold blocks received since the last core reset. The tile clocks stop while the trigger is disarmed. The windows in flight are then lost, and their valid bits are cleared at disarm. The matcher, the holdoff, the trigger count and the tap adaptation act on valid decisions only.

Units
-----

Tile
~~~~

Branch metrics
   For step ``k``, predecessor symbol ``i`` and symbol ``j``, the metric is ``min(63, |y_k - ref[i][j]|)``, with the sample ``y_k`` 7-bit and the reference 8-bit signed. Sample ``k`` reaches stage ``k`` through a delay line of ``k`` registers, and each stage computes the 16 metrics that the next stage uses. The delay lines of the right-overlap steps are one bit wider and carry that step's bit of ``win_right_valid``. A missing step gives metrics of 0.

Trellis
   Four states, one for each symbol value, with 8-bit state metrics that start at 0 and wrap modulo 256. After any step the four metrics lie within 63 of each other, and the candidates compared lie within 126, so a modulo-256 comparison is exact. Ties go to the lowest-numbered predecessor. For each state, the six pairwise comparisons are taken from the registered state metrics and branch metrics directly, as four-operand modulo sign tests, in parallel with the candidate sums. Only one carry chain therefore lies on the path through a stage. This step sets the clock.

Survivors
   Register exchange of the six center positions only, two bits a symbol for each state. A stage holds survivors from the step after the first center position onwards.

Final select
   The best final state is chosen with the same tie rule as the trellis, and its 12 survivor bits are registered as ``dec_symbols``.

Clock gate
   One SLVT ``ICGx2`` behind the ``clock_gate`` wrapper is the root of the tile's clock. It is enabled by ``clk_en`` and its test enable is ``scan_en``.

Top
~~~

Input and windows
   ``IN``, ``HOLD`` and ``TAIL`` (672 flops each) lie along the spine in lane order, each lane below its column. The tile windows are wired from them. A block in ``HOLD`` is released when the next beat arrives, or one cycle late without it. In the second case each right-overlap sample beyond lane 95 is marked missing in ``win_right_valid``, which has one bit per right-overlap step. Tile 15 then loses all its right overlap, and at ``OVERLAP`` 7 or 8 tile 14 also loses its last ``OVERLAP - 6`` samples. The other tiles get all bits high.

References
   The 16 references (128 bits) are computed from the working levels and the working tap, rounded to nearest with ties away from zero, and registered in the top. The tiles register them again. When the tap moves, windows in flight use the old set for their earlier steps and the new set for their later ones, and the model reproduces this cycle by cycle.

Tap adaptation
   Sign-sign LMS on tile 0's six center decisions and the matching samples of lanes 0 to 5, which the top delays to meet the decisions. The tap moves by one LSB after 256 decision cycles in the direction of the summed sign products, saturating at 0 and 63. Adaptation runs only while the trigger is armed and ``CTRL.ADAPT`` is set.

Matcher
   Each valid block of decisions is compared with the 32-symbol pattern and its mask at all 96 alignments. Alignments near lane 0 use the last 31 decisions of the previous valid block, which the top keeps as the decision history (62 bits). The history is cleared at disarm and at core reset, and an alignment matches only when every unmasked symbol it compares is a valid decision taken since the last arm.

Trigger
   The lowest matching alignment wins. After a trigger, the next ``HOLDOFF`` valid blocks are ignored. ``trig_index`` is reset and loads only with the flag, and neither trigger output is unknown after reset. Each edge that ends a cycle with the trigger disarmed clears the holdoff counter, and a new arm starts with no holdoff active.

Register file
   The AXI4-Lite slave and the configuration registers are in the AXI domain. ``awready``, ``wready`` and ``arready`` are driven from AXI-domain registers only, because a ready gated by the core's reset register could not meet the 900 ps output budget.

Arm sequencing
   The core's ``armed`` register follows ``CTRL.ARM``. At the edge at which it rises, the working copies of the levels, pattern, mask and holdoff are loaded. Writes to these registers while armed take effect at the next arm. ``armed`` is duplicated once for each column, and each duplicate drives the ``clk_en`` of the column's two tiles. The first window that can be valid is captured two edges after the arm edge, as given in Ascoli-MLSD interface, section "Arm and disarm".

Retiming
~~~~~~~~

The trellis stages are excluded from retiming by name. The latency limit leaves room for exactly one add-compare-select step a stage. Because the trellis is unrolled, a retiming pass could otherwise move registers between its stages and put parts of two steps in one cycle. Retiming combined with logic factoring across registers, as described in "Retiming-based factorization for sequential logic optimization" (S. Bommu, N. O'Neill and M. Ciesielski, ACM Transactions on Design Automation of Electronic Systems, vol. 5, no. 3, 2000), may be applied by hand to the branch metrics and the matcher, which are feed-forward logic.

Floorplan
---------

The outline is a rectangle twice as wide as it is tall. The tiles stand in two rows of eight, and the top's logic lies in a horizontal spine between the rows. Column ``c`` (0 to 7, west to east) holds tile ``2c`` in the south row and tile ``2c+1`` in the north row. The 12 lanes that a column decodes enter on the south edge directly below it, and sample and decision nets stay within about one column of their tiles.

Tile size
~~~~~~~~~

The tile's flops are counted from the pipeline.

.. list-table:: Tile flops at ``W`` = 18
   :header-rows: 1

   * - Group
     - Rule
     - Flops
   * - Window
     - ``7*W``
     - 126
   * - Right-overlap valid bits
     - ``OVERLAP``
     - 6
   * - References
     - 16 x 8
     - 128
   * - Sample delay lines
     - ``7 * W*(W-1)/2``
     - 1,071
   * - Valid bits in the right-overlap delay lines
     - sum of ``k`` over the last ``OVERLAP`` steps (12 to 17)
     - 87
   * - Branch metrics
     - ``W`` x 16 x 6
     - 1,728
   * - State metrics
     - ``W`` x 4 x 8
     - 576
   * - Survivors
     - 8 x (1+2+3+4+5) + 48 x ``OVERLAP``
     - 408
   * - Output
     - 6 x 2
     - 12
   * - Total
     -
     - 4,142

The tile's cell area is estimated from these flops and the 22,000 planned cells. The scan flop ``SDFHx1`` is 1.35 x 0.27 um (0.36 um2), and 0.09 um2 is taken as a floor for the mean area of the other cells until the first synthesis gives it. Twenty percent is added for the clock tree, repair buffers and scan growth. The outline follows from 58% utilization and a height of 1.9 times the width.

.. list-table:: Tile area and outline (estimate)
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Flops
     - 4,142 x 0.36 um2
     - 1,491 um2
   * - Other cells
     - (22,000 - 4,142) x 0.09 um2
     - 1,607 um2
   * - Cell area with growth
     - (1,491 + 1,607) x 1.2
     - 3,718 um2
   * - Outline area
     - 3,718 / 0.58
     - 6,410 um2
   * - Width
     - square root of (6,410 / 1.9)
     - 58.1 um
   * - Height
     - 1.9 x 58.1
     - 110.4 um

The outline is taken as about 58 x 110 um, snapped to the placement grid. These figures are recomputed from the first synthesis with its measured mean cell area.

Die and spine
~~~~~~~~~~~~~

The channels between the tiles of a row are at most 10 um wide, and a margin of 5 um around the tile rows holds the pins and the top's grid.

.. list-table:: Die (estimate)
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Die width
     - 8 x 58 + 7 x 10 + 2 x 5
     - 544 um
   * - Die height
     - 544 / 2
     - 272 um
   * - Spine height
     - 272 - 2 x 110 - 2 x 5
     - 42 um
   * - Spine area
     - (544 - 2 x 5) x 42
     - 22,400 um2

The spine's height is set by its routing and not by its cells, which take about 2,500 um2 (estimate) or 11% of its area. With a tile of width ``w`` and height ``h``, the die height is ``4w + 40`` and the spine height is ``4w + 30 - 2h``. A tile of aspect 2 would leave a spine of 30 um, and each step of the tile's height below ``2w`` adds twice that step to the spine. The aspect of 1.9 is chosen for the horizontal tracks of the spine, which carry the long buses.

.. list-table:: Horizontal tracks at the middle of the spine (42 um)
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks
   * - M4
     - 48 nm
     - 875
   * - M6
     - 64 nm
     - 656
   * - Total
     -
     - 1,531

The long buses at the middle of the spine need about 530 tracks (estimate). Of these, the three buses that cross the whole width take 146 (the right overlap of tile 15 and the left overlap of tile 0, 42 bits each, and the matcher's 62 bits of history for the alignments near lane 0), and the reference bus to all tiles takes 128. Each of the three crossing buses has a full cycle. The 530 tracks are 35% of the 1,531, against a ceiling of 40%. The ceiling needs a spine of at least 36.3 um (530 / 0.40 = 1,325 tracks at 36.5 tracks per um of M4 and M6 together), and the spine of 30 um left by a tile of aspect 2 would be 48% full.

Pins
~~~~

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - South
     - ``s_axis_tdata`` in lane order west to east, each lane under its column, ``s_axis_tvalid`` and ``clk`` at the middle
     - 674
   * - North, middle
     - AXI4-Lite (98), ``s_axil_aclk``, ``rst_n``, ``s_axil_aresetn``, ``trig_flag``, ``trig_index``, ``scan_en``
     - 110
   * - North, by column
     - ``scan_in[k]`` and ``scan_out[k]`` above the column of tile ``k``, chain 16 at the middle
     - 34
   * - East and west
     - none
     - 0

Each column receives 84 sample pins within its pitch of 68 um, one pin every 0.81 um, or about 12 tracks of M7. The tile pins are on M5, on the tile's spine-side edge. At ``OVERLAP`` = 6 a tile has 277 pins on an edge of 58 um, one every 4.4 tracks of M5.

Clocking
--------

The core clock enters at the middle of the south edge, crosses the south row in the middle channel, and is distributed along the spine by a balanced trunk with one tap for each column. Each tap feeds the column's two tile clock pins and the top's flops in that column. Inside a tile the tree starts at its clock gate. The AXI clock enters on the north edge and gets a matching delay at its root, to keep the crossing registers within the skew limit.

The insertion delay to any flop must be at most 595 ps, and the skew at most 100 ps over all flops of both clocks. With RVT buffers the tree from the pin to the flops of a 4,000-flop tile would come to about 590 ps (estimate), which leaves nothing for the top's flops or the AXI tree. Clock buffers and clock gates are therefore SLVT, which is under 1% of the cells (estimate).

.. list-table:: Clock tree budget
   :header-rows: 1

   * - Segment
     - Budget
   * - Clock pin to a tile clock pin (channel, trunk and column tap)
     - 200 ps
   * - Tile clock pin to the tile's flops (clock gate and tile tree)
     - 330 ps
   * - Insertion delay to a tile flop
     - 530 ps
   * - Limit
     - 595 ps
   * - Margin
     - 65 ps

The top's flops and the AXI flops are balanced to the tile flops. At the budget above their insertion delay lies between 430 ps (530 - 100) and 595 ps. The 330 ps is to be confirmed by the tile's first clock tree. Sign-off measures latency and skew one level at a time, and insertion and skew across the levels are checked on the flat design by a script of the project.

Timing budgets
--------------

Trellis step
~~~~~~~~~~~~

One add-compare-select step must fit in a cycle between RVT scan flops at SS, with the 5% late derate on the launch flop and the logic.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 903.3
   * - Setup uncertainty
     - -27
   * - Clock to QN of the RVT ``SDFHx1`` at SS, derated (1.05 x 125)
     - -131.25
   * - Setup of the capture flop
     - -33
   * - Left for logic and wires, derated
     - 712.05
   * - Left for logic and wires before derate (712.05 / 1.05)
     - 678

The step therefore has 678 ps of logic with one carry chain. Skew between the launch and capture flops of a stage comes out of this figure. If placement needs it, the metric and branch-metric registers (1,728 + 576 = 2,304 a tile) may be LVT, within the Vt mix.

Ports of the top
~~~~~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers, and the insertion delay does not enter these budgets. Each port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF, and all minimum delays are 0. The last column is the delay left inside the block after uncertainty (27 ps), setup (33 ps) or derated clock to QN (131.25 ps), and the 5% derate.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Inside the block
   * - ``s_axis_tdata``, ``s_axis_tvalid``
     - ``clk``
     - 360 ps
     - (903.3 - 360 - 27 - 33) / 1.05 = 460 ps, pin to ``IN``
   * - ``trig_flag``, ``trig_index``
     - ``clk``
     - 450 ps
     - (903.3 - 450 - 27 - 131.25) / 1.05 = 281 ps, trigger register to pin
   * - AXI4-Lite inputs
     - ``s_axil_aclk``
     - 900 ps
     - (1806.6 - 900 - 27 - 33) / 1.05 = 806 ps
   * - AXI4-Lite outputs
     - ``s_axil_aclk``
     - 900 ps
     - (1806.6 - 900 - 27 - 131.25) / 1.05 = 713 ps
   * - ``rst_n``
     - ``clk``
     - half a period, 451.65 ps
     - (903.3 - 451.65 - 27 - 33) / 1.05 = 373 ps
   * - ``s_axil_aresetn``
     - ``s_axil_aclk``
     - half a period, 903.3 ps
     - (1806.6 - 903.3 - 27 - 33) / 1.05 = 803 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both, in ``shift``
     - half of 10 ns
     - not critical

The sample pins lie about 115 um below the ``IN`` registers, across the south tile row, and the trigger pins as far above the trigger register, across the north row. Both paths run on M6 and M7 over the tiles, with any buffers in the channels.

Ports of the tile
~~~~~~~~~~~~~~~~~

The tile's port budgets are derived from the top's floorplan and are not part of the tile's locked limits. Each tile input is launched by a top register in the spine (for the window, through the release wiring), and ``dec_symbols`` is captured by the match register through the matcher. The tile's share and the top's share of each path must add up to one period less uncertainty, setup or clock to QN, and derate. Sign-off does not judge whether the two levels' budgets match, so the flat timing script checks the whole paths.

.. list-table:: Tile port budgets (to be filled in from the tile's constraints)
   :header-rows: 1

   * - Ports
     - Launched or captured in the top by
     - External delay in the tile's constraints
     - Left inside the tile
   * - ``win_samples``, ``win_right_valid``
     - ``IN``, ``HOLD``, ``TAIL`` and the release logic
     - to be filled
     - to be filled
   * - ``ref_levels``
     - the top's reference register
     - to be filled
     - to be filled
   * - ``clk_en``
     - the column's copy of ``armed``
     - to be filled
     - to be filled
   * - ``dec_symbols``
     - the match register, through the matcher
     - to be filled
     - to be filled
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - chain neighbours in the column (``shift``)
     - to be filled
     - to be filled

Power
-----

The tile's grid has M1 and M2 rails and M5 straps, and its supply pins are on the M5 straps. The top's grid has M8 and M9 straps, which reach the tiles' M5 straps and the spine's rails through via stacks with the cut pitches that the kit's via spacing needs.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add. A tile may drop 1% and the top 2%. The tile's IR run is fed only at the points where the top's via stacks land on its M5 straps, so that the drop along the straps between stacks is counted in the tile's 1%. The pitch of the top's M8 straps over the tiles is chosen from that result.

Vt mix
------

In each partition (the tile, and the top without its tiles), SLVT cells must be at most 25% of the cells and RVT cells at least 30%. This is set by the channel card's thermal budget.

.. list-table:: Planned Vt use
   :header-rows: 1

   * - Cells
     - Vt
   * - Flops and logic
     - RVT, the primary flavour
   * - Metric and branch-metric registers (2,304 a tile, about 10% of its cells)
     - LVT if placement needs it
   * - Clock buffers and clock gates
     - SLVT, under 1% of cells
   * - Logic on the trellis step that misses timing
     - LVT, then SLVT, within the 25% cap

A leakage recovery stage runs after routing. It returns cells with slack to a higher threshold in the same footprint, which needs no new routing. A swap is kept only if the worst setup and hold slack of each mode and corner stay where they were before recovery. Recovery therefore loses no timing to reach the mix. The mix of each partition is reported after recovery, and both levels must sign off with it met.
