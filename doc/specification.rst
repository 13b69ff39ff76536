Ascoli-MLSD specification
=========================

Ascoli-MLSD is the PAM4 maximum-likelihood sequence detector and pattern trigger of one acquisition channel of a 200G-per-lane oscilloscope trigger ASIC, and the chip carries four of them. It decodes 96 symbols in each cycle of a 1.107 GHz clock (106.25 GBd), tests a masked pattern of up to 32 symbols at each symbol position, and raises a trigger flag with the position of the match. The block is built in ASAP7 and signed off at SS, 0.63 V and 100 C. Each tile has 42,851 placed cells, the top has about 22,400 cells of its own after synthesis, and there are no macros.

RTL freeze: the RTL is frozen as of commit 04ba166, with which both levels signed off (the tile's sign-off recorded at commit cef1c32, the top's in run record "Top fifth pass"). An RTL change from here needs a reason from a report, a review or a failing test, named in its commit. The outline at freeze is a tile of 73.008 x 136.62 um at 58% utilization and a die of 664.032 x 332.016 um (220,469 um2) with channels of 9.984 um.

Behaviour at the ports and registers, cycle by cycle, is specified in Ascoli-MLSD interface and is not repeated here. Measured figures below name the run that gave them, and its record is kept in runs/. Figures still marked as estimates have not been measured yet.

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
     - Cells
     - Signal routing
     - Supply
   * - Tile
     - ``mlsd_tile``
     - 16, even-numbered tiles in the south row in R0, odd-numbered tiles in the north row in MX
     - 41,904 synthesized, 42,851 placed (22,000 planned)
     - M1 to M5
     - M1 and M2 rails, M5 straps carrying the supply pins
   * - Top
     - ``ascoli_mlsd``
     - 1
     - about 22,400 besides the tiles after flat synthesis, 18,843 without the ABC buffers (17,000 planned)
     - M1 to M7
     - M8 and M9 straps

The north tiles are mirrored, and the pins of all tiles face the spine. Top nets cross the tiles on M6 and M7 only.

The tile has one parameter, ``OVERLAP``, the overlap per side in symbols. It may be 4 to 8 and was set after the first synthesis to the value whose tile cell count came nearest 22,000. That value is 4, which gives ``W`` = 14. Every count lay well above the estimate (35,180 cells at 4 against 46,105 at 6, run record "Tile first synthesis and the choice of OVERLAP"), so 4 is also the smallest accepted value. The value is held in ``rtl/mlsd_defs.vh`` as ``MLSD_OVERLAP``. The top instantiates the tile with no parameter override, and both levels take the value from that header.

.. list-table:: Tile ports
   :header-rows: 1

   * - Port
     - Width
     - Width at ``OVERLAP`` = 4
     - Direction
   * - ``clk``, ``clk_en``
     - 1, 1
     - 1, 1
     - in
   * - ``win_samples``
     - ``7*W``
     - 98
     - in
   * - ``win_right_valid``
     - ``OVERLAP``
     - 4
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

No chain mixes clocks, so no lockup latch is needed. The RTL ties the top's ``scan_out`` low and leaves each tile's ``scan_out`` open. After global placement ``flow/ascoli_mlsd/scan_chains.tcl`` joins each tile's ``scan_out`` to the core-domain flops of its column and row half, in serpentine order towards the north edge, and puts a buffer before each ``scan_out`` port. The tile's chain holds its 3,017 ``SDFH`` flops. On the routed top the chains hold 3,017 to 3,471 flops (chain 16 holds 293), and ``make check-scan`` shifts 256 bits through each of the 17 with none wrong.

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
     - four masked compares of eight symbols for each of the 96 alignments (384 bits)
   * - 7+W
     - top
     - trigger register
     - the four groups of each alignment ANDed, first matching alignment by a tree priority encoder, holdoff, ``trig_flag`` and ``trig_index`` driven

The latency from a block to its trigger is ``7 + W = 13 + 2*OVERLAP`` cycles, 21 at ``OVERLAP`` = 4. The limit is ``27 + 2*(OVERLAP - 6)`` cycles, and it has no exception for gaps in the stream. If the next beat is one cycle late, the block is released a cycle later with its overlap complete. If it is later still, the block is released in that same cycle with the right overlap beyond lane 95 marked missing. A gap of any length therefore costs one cycle, and the worst latency is 22 cycles against the limit of 23. The testbench ``gaps`` run measures 21 cycles with a continuous stream and 22 after gaps of 1, 2 and 10 cycles.

.. list-table:: Latency against the limit
   :header-rows: 1

   * - ``OVERLAP``
     - ``W``
     - Continuous stream
     - After a gap
     - Limit
   * - 4 (built)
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
   Four states, one for each symbol value, with 8-bit state metrics that start at 0 and wrap modulo 256. After any step the four metrics lie within 63 of each other, and the candidates compared lie within 126, so a modulo-256 comparison is exact. Ties go to the lowest-numbered predecessor. Each candidate is added first, and the six pairwise comparisons of a state are taken on the 8-bit candidate sums (the sign of the modulo difference from the two top bits and a 7-bit compare). This step sets the clock.

   The plan formed the compares as four-operand modulo sign tests beside the adders. That form cost about 21,000 cells a tile and gave no faster step (566.5 against 572.4 ps of logic at ``OVERLAP`` = 6 with ``ABC_AREA``), because ABC restructures both forms to the same depth, so the compare after the add was kept.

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
   Each valid block of decisions is compared with the 32-symbol pattern and its mask at all 96 alignments. The decisions are decoded once to one-hot before they fan out, and the match register holds four eight-symbol group results for each alignment. Alignments near lane 0 use the last 31 decisions of the previous valid block, which the top keeps as the decision history (62 bits). The history is cleared at disarm and at core reset, and an alignment matches only when every unmasked symbol it compares is a valid decision taken since the last arm.

Trigger
   The four group results of each alignment are ANDed, and a tree priority encoder picks the lowest matching alignment. After a trigger, the next ``HOLDOFF`` valid blocks are ignored. ``trig_index`` is reset and loads only with the flag, and neither trigger output is unknown after reset. Each edge that ends a cycle with the trigger disarmed clears the holdoff counter, and a new arm starts with no holdoff active.

Register file
   The AXI4-Lite slave and the configuration registers are in the AXI domain. ``awready``, ``wready`` and ``arready`` are driven from AXI-domain registers only, because a ready gated by the core's reset register could not meet the 900 ps output budget.

Arm sequencing
   The core's ``armed`` register follows ``CTRL.ARM``. At the edge at which it rises, the working copies of the levels, pattern, mask and holdoff are loaded. Writes to these registers while armed take effect at the next arm. ``armed`` is duplicated once for each column, and each duplicate drives the ``clk_en`` of the column's two tiles. The first window that can be valid is captured two edges after the arm edge, as given in Ascoli-MLSD interface, section "Arm and disarm".

Retiming
~~~~~~~~

The trellis stages are excluded from retiming by name. The latency limit leaves room for exactly one add-compare-select step a stage. Because the trellis is unrolled, a retiming pass could otherwise move registers between its stages and put parts of two steps in one cycle. Retiming combined with logic factoring across registers, as described in "Retiming-based factorization for sequential logic optimization" (S. Bommu, N. O'Neill and M. Ciesielski, ACM Transactions on Design Automation of Electronic Systems, vol. 5, no. 3, 2000), may be applied by hand to the branch metrics and the matcher, which are feed-forward logic. The matcher's group register is such a change. Part of each alignment's compare moved across the match register into the trigger stage, and the tap adaptation was restructured in the same change (commit 8f67c02). The top's placed worst slack went from -159.7 ps at the first placement to -60.0 ps before repair and -3.9 ps after placement repair. Two later changes of the tap adaptation (a tap step applied through two step flops, commit 546d2bd, and the period sum from one row of full adders, commit 04ba166) took it to -3.0 ps before repair and +3.7 ps after.

Floorplan
---------

The outline is a rectangle twice as wide as it is tall. The tiles stand in two rows of eight, and the top's logic lies in a horizontal spine between the rows. Column ``c`` (0 to 7, west to east) holds tile ``2c`` in the south row and tile ``2c+1`` in the north row. The 12 lanes that a column decodes enter on the south edge directly below it, and sample and decision nets stay within about one column of their tiles.

Tile size
~~~~~~~~~

The tile's flops are counted from the pipeline.

.. list-table:: Tile flops at ``W`` = 14
   :header-rows: 1

   * - Group
     - Rule
     - Flops
   * - Window
     - ``7*W``
     - 98
   * - Right-overlap valid bits
     - ``OVERLAP``
     - 4
   * - References
     - 16 x 8
     - 128
   * - Sample delay lines
     - ``7 * W*(W-1)/2``
     - 637
   * - Valid bits in the right-overlap delay lines
     - sum of ``k`` over the last ``OVERLAP`` steps (10 to 13)
     - 46
   * - Branch metrics
     - ``W`` x 16 x 6
     - 1,344
   * - State metrics
     - ``W`` x 4 x 8
     - 448
   * - Survivors
     - 8 x (1+2+3+4+5) + 48 x ``OVERLAP``
     - 312
   * - Output
     - 6 x 2
     - 12
   * - Total
     -
     - 3,029

Synthesis keeps 3,017 flops, 12 fewer than counted, and the same difference appears at every ``OVERLAP`` of the first synthesis. The tile's single scan chain holds all 3,017.

The die is sized from the synthesized cell area with 7% growth for the clock tree, repair buffers and scan stitch, at 58% utilization and a height of 1.9 times the width. The growth is the one that the first pass to GDS measured (5,166 to 5,530 um2, run record "Tile first pass to GDS"), where 20% had been allowed and the tile reached only 52.2%.

.. list-table:: Tile area and outline
   :header-rows: 1

   * - Item
     - Arithmetic or source
     - Result
   * - Synthesized cell area
     - synthesis, ``OVERLAP`` = 4
     - 5,166 um2
   * - Core area
     - 5,166 x 1.07 / 0.58, snapped to the placement grid
     - 9,526.2 um2 (70.848 x 134.46 um)
   * - Die
     - core and its margin of 1.08 um
     - 73.008 x 136.62 um (9,974.4 um2)
   * - Cell area after routing
     - flow's final report
     - 5,578 um2
   * - Utilization of cells and taps over the core
     - flow's final report and ``make check-top-floorplan``
     - 58.6%

Die and spine
~~~~~~~~~~~~~

The channels between the tiles of a row are at most 10 um wide, and a margin of about 5 um around the tile rows holds the pins and the top's grid. The top's flow derives the outline from the tile abstract, and ``make check-top-floorplan`` reads it from the placed top.

.. list-table:: Die
   :header-rows: 1

   * - Item
     - Arithmetic or source
     - Result
   * - Channels in both rows
     - placed top
     - 9.984 um
   * - Edge margin
     - (664.032 - 8 x 73.008 - 7 x 9.984) / 2
     - 5.04 um
   * - Die
     - placed top
     - 664.032 x 332.016 um (220,469 um2, 2.000:1)
   * - South row, north row
     - placed top, south row in R0, north row in MX
     - y = 5.130 um, y = 190.266 um
   * - Spine height
     - 190.266 - 5.130 - 136.62
     - 48.5 um

With a tile of width ``w`` and height ``h``, the die height is half the die width, and each step of the tile's height below ``2w`` adds twice that step to the spine. The aspect of 1.9 was chosen for the horizontal tracks of the spine, which carry the long buses.

.. list-table:: Horizontal tracks at the middle of the spine (48.5 um)
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks
   * - M4
     - 48 nm
     - 1,010
   * - M6
     - 64 nm
     - 758
   * - Total
     -
     - 1,768

The long buses at the middle of the spine need about 500 tracks (estimate), 28% of the 1,768 against a ceiling of 40%. Of these, the three buses that cross the whole width take 118 (the right overlap of tile 15 and the left overlap of tile 0, 28 bits each, and the matcher's 62 bits of history for the alignments near lane 0), and the reference bus to all tiles takes 128. Each of the three crossing buses has a full cycle. The congestion map of the top's global route has not been taken yet.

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

Each column receives 84 sample pins within its pitch of 83.0 um, one pin every 0.99 um, or about 15 tracks of M7. The tile pins are on M5, on the tile's spine-side edge. At ``OVERLAP`` = 4 a tile has 247 pins on an edge of 73.0 um, 0.24 um (5 tracks of M5) apart.

Clocking
--------

The core clock enters at the middle of the south edge, crosses the south row in the middle channel, and is distributed along the spine by a balanced trunk with one tap for each column. Each tap feeds the column's two tile clock pins and the top's flops in that column. Inside a tile the tree starts at its clock gate. The AXI clock enters on the north edge and gets a matching delay at its root, to keep the crossing registers within the skew limit.

The insertion delay to any flop must be at most 595 ps, and the skew at most 100 ps over all flops of both clocks. With RVT buffers the tree from the pin to the flops of a 4,000-flop tile would come to about 590 ps (estimate), which leaves nothing for the top's flops or the AXI tree. Clock buffers and clock gates are therefore SLVT.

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

The top's flops and the AXI flops are balanced to the tile flops. At the budget above their insertion delay lies between 430 ps (530 - 100) and 595 ps. Sign-off measures latency and skew one level at a time, and ``make check-clock-tree`` measures insertion and skew over every flop of both clocks on the flat design.

.. list-table:: Tile clock tree at the slow corner
   :header-rows: 1

   * - Figure
     - Source
     - Result
   * - Insertion delay to the tile flops, earliest to latest
     - tile flow after the clock tree (run 4)
     - 174.6 to 193.1 ps
   * - Tile share from its clock pin
     - ``make check-clock-tree``, tile alone
     - 181.4 ps against 330 ps
   * - Skew over the 3,017 flops
     - ``make check-clock-tree``, tile alone
     - 20.1 ps (13.0 ps at the fast corner)

The tree builder balances each clock alone. It puts the 16 tile clock pins on a tree of their own, two to a leaf buffer (``-macro_clustering_size 2``): with its own grouping of four to a leaf, up to 127 um from each pin, the tiles' clock gates saw 143 to 230 ps of clock slew at SS in flat timing, against 49 ps in the tile's own sign-off; with two, 62 to 85 ps (run record "Top fifth pass"). Its leaves pair neighbouring tiles of a row, not a column's two tiles as the trunk above describes. A register more than 55 um from its leaf buffer is moved to the nearest leaf of its tree. The tree builder clocks the tile pins earlier by the internal insertion that the tile's view gives, and leaves the AXI tree's 293 flops far ahead of the core flops (213.3 ps against 474.3 ps at SS on placement estimates, 135.6 ps against 313.1 ps at FF). ``flow/ascoli_mlsd/clock_balance.tcl`` therefore puts a chain of buffers at the AXI tree's root, between the ``s_axil_aclk`` pin and the tree. The synchronous crossings need the two trees to match at every corner, not at SS alone, so the chain must scale across corners as the core tree does:

.. list-table:: Delay of a 16-buffer chain at FF against SS, placement estimates of the same placement
   :header-rows: 1

   * - Chain
     - FF / SS
   * - ``BUFx2_ASAP7_75t_R``
     - 0.480
   * - ``BUFx2_ASAP7_75t_L`` (release 1.0)
     - 0.533
   * - ``BUFx2_ASAP7_75t_SL``
     - 0.583
   * - ``BUFx8_ASAP7_75t_SL``
     - 0.643
   * - ``BUFx16f_ASAP7_75t_SL``
     - 0.673
   * - ``BUFx24_ASAP7_75t_SL``
     - 0.677
   * - Mean arrival of the core flops
     - 0.660

The chain is of ``BUFx16f_ASAP7_75t_SL``, the core tree's flavour. The core tree's long wires come out faster once routed, and the chain's cells do not, so the offset moves from the tree stage to the routed extraction. With 16 ``BUFx2_ASAP7_75t_SL`` on the same placement it moved by +26.3 ps at SS and +14.7 ps at FF (from -27.9 ps and -40.6 ps at the tree stage to -1.6 ps and -25.9 ps routed, -15.9 ps at TT). The tree stage adds buffers while they lower the larger of the two predicted routed offsets, the offset on placement estimates plus that shift at each corner, and then gives each of the last six buffers the size among ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` (all SLVT) that lowers it further. A slower flavour is never used to trim, since it would scale differently again. The scripted ECO leaves the chain as it is, and after its swaps measures the offset of the AXI flops' mean arrival from the core flops' at SS, TT and FF on the flow's extraction (``flow/ascoli_mlsd/axi_offset.tcl``). It stops with an error where any corner lies beyond 10 ps, and ``make check-clock-tree`` reports the same offset in flat timing at the three corners and fails beyond 10 ps.

.. list-table:: Clock trees of the routed top (variant ``spine``, slow corner)
   :header-rows: 1

   * - Figure
     - Source
     - Result
   * - Buffers at the AXI root
     - flow, after the tree
     - 18 ``BUFx2_ASAP7_75t_SL``
   * - Insertion delay over all 51,637 flops of both clocks
     - ``make check-clock-tree``, flat
     - 425.3 to 495.7 ps (limit 595 ps)
   * - Skew over all flops of both clocks
     - ``make check-clock-tree``, flat
     - 70.4 ps (limit 100 ps)
   * - Tile share from its clock pin
     - ``make check-clock-tree``, flat
     - at most 183.1 ps against 330 ps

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

The step therefore has 678 ps of logic. Skew between the launch and capture flops of a stage comes out of this figure. If placement needs it, the metric and branch-metric registers (1,344 + 448 = 1,792 a tile) may be LVT, within the Vt mix. In the signed-off tile the trellis step has +16.1 ps of final slack, and the tile's worst placed path is the reference broadcast into the first branch-metric subtract.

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

The tile's constraints give every input a maximum delay of 60% of the period (542 ps) and a minimum of 30 ps, and ``dec_symbols`` an output delay of 70% (632.3 ps) with a minimum of 0, so the decisions must be ready 30% of the period after the clock. Scan ports get half the period. Each port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The last column is computed as for the top's ports.

.. list-table:: Tile port budgets
   :header-rows: 1

   * - Ports
     - Launched or captured in the top by
     - External delay in the tile's constraints
     - Left inside the tile
   * - ``win_samples``, ``win_right_valid``
     - ``IN``, ``HOLD``, ``TAIL`` and the release logic
     - 542 ps, min 30 ps
     - (903.3 - 542 - 27 - 33) / 1.05 = 287 ps
   * - ``ref_levels``
     - the top's reference register
     - 542 ps, min 30 ps
     - 287 ps
   * - ``clk_en``
     - the column's copy of ``armed``
     - 542 ps, min 30 ps
     - 287 ps
   * - ``dec_symbols``
     - the match register, through the matcher
     - 632.3 ps, min 0
     - (903.3 - 632.3 - 27 - 131.25) / 1.05 = 107 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - chain neighbours in the column
     - 451.65 ps in ``func``, half of 10 ns in ``shift``
     - not critical

The input budget is set by the two full-width overlap buses. A buffered M7 wire at SS takes about 463 ps/mm with a ``BUFx12f`` every 150 um. The buses cross about 690 um, which gives 322 ps of wire, 338 ps with the derate, and about 470 ps with the 131 ps clock to QN of the launch flop. This leaves about 70 ps of the 542 ps.

The output budget is set by the matcher. The top's side of a ``dec_symbols`` path takes about 440 ps: fan-out to 50 loads, the compare and a 32-input AND (180 ps), wire over three columns (120 ps), and the capture flop's setup (45 ps) and uncertainty (27 ps). The tile's side is about 180 ps from its clock, and the signed-off tile has an output slack of +68.1 ps on these ports. Note that the top's first placement missed the matcher's share by 159.7 ps, because its logic clustered at the middle of the spine (run record "Top first placement").

Power
-----

The tile's grid has M1 and M2 rails and M5 straps (0.216 um, VDD and VSS in pairs every 5.4 um). Its supply pins are pads of 0.4 um on the M5 straps at the points where the top's via stacks land (169 for VDD, 182 for VSS), not the whole straps. In the top's spine the rails are taken up the same way to M5 straps, which M8 straps (2 um, every 10 um) join to the M9 straps (2 um, every 10 um for each net) that carry the block's supply pins. Over the tiles, M8 straps (2 um, every 10 um) stack down onto the tiles' pads and are joined to M9. A stack from M5 to M8 has at most three rows of cuts, so that its M6 landing stays within the kit's 0.64 um (M6.W.2). The connections to M8 and M9 use a cut pitch of 0.114 um, which the kit's via spacing needs.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add. A tile may drop 1% and the top 2%. The tile's IR run is fed only at the points where the top's via stacks land on its M5 straps, so that the drop along the straps between stacks is counted in the tile's 1%. The same points are the tile's supply pins, where the top's analysis draws the tile's current, so the top's 2% counts the drop from the bumps to the stacks and the tile's 1% the drop from the stacks to its cells. Over a tile, VDD and VSS straps of M8 stand half a pitch apart and are placed symmetric about the tile's middle, so that the mirrored north row is fed at the same tile-local points as the south row. ``scripts/tile_power_sources.tcl`` reads those points from the top's grid into the tile's sign-off configuration, and ``flow/mlsd_tile/post_pdn.tcl`` makes the tile's supply pins from that configuration. The chip feeds the top through a bump array over it, VDD and VSS bumps alternating in a checkerboard of 40 um with pads of 16 um, each pad over two M9 straps of its net, and ``scripts/top_power_sources.tcl`` writes the M9 points under the pads into the top's configuration.

``make check-top-grid`` holds the top's grid to this on the floorplan database, before the top's own cells are placed. It fails where a pad lies over fewer than two M9 straps of its net, or where the drop from the feed points to the tiles, with only the tiles' current drawn, exceeds the top's 2%. It also reports the M6 landings of the stacks. Its figures for the grid in use and for two earlier grids are in the run record "Top third pass".

.. list-table:: Tile power and IR drop (sign-off of ``mlsd_tile``)
   :header-rows: 1

   * - Figure
     - Condition
     - Result
   * - Power
     - typical corner, testbench workload at the core clock
     - 23.7 mW
   * - Static IR drop, M8 straps every 20 um over the tile
     - fed at the 78 VDD and 91 VSS stack points
     - 1.61%, over the 1% share
   * - Static IR drop, M8 straps every 10 um over the tile
     - fed at the 169 VDD and 182 VSS stack points
     - 0.46% (3.2 mV)

The pitch of 10 um is used.

Vt mix
------

In each partition (the tile, and the top without its tiles), SLVT cells must be at most 25% of the cells and RVT cells at least 30%. This is set by the channel card's thermal budget.

.. list-table:: Planned Vt use
   :header-rows: 1

   * - Cells
     - Vt
   * - Flops and logic
     - RVT, the primary flavour
   * - Metric and branch-metric registers (1,792 a tile, about 4% of its cells)
     - LVT if placement needs it
   * - Clock buffers and clock gates
     - SLVT
   * - Logic on the trellis step that misses timing
     - LVT, then SLVT, within the 25% cap

Synthesis maps to RVT alone, and LVT and SLVT cells come only from repair and the clock tree. With every flavour allowed, synthesis gave 42% SLVT, over the cap. ``make check-vt`` counts the mix of each partition on the final database, leaving out fill, tap and decap cells and the hardened tiles.

.. list-table:: Vt mix of the signed-off tile (``make check-vt``)
   :header-rows: 1

   * - Vt
     - Cells
     - Share
   * - SLVT
     - 622
     - 1.5%
   * - LVT
     - 2,017
     - 4.7%
   * - RVT
     - 40,244
     - 93.8%

Leakage recovery
~~~~~~~~~~~~~~~~

The channel card's thermal budget pays for leakage at the hot corner, so after closure each level's routed database goes through a recovery that moves cells to a slower flavour of the same base cell (SLVT to LVT, LVT to RVT, and an SLVT cell that went to LVT on to RVT in a second round). A swap keeps the footprint, the pins and every wire, so the closed database's extraction stays valid, and only a new GDS is written. ``flow/common/leakage.tcl`` does the swaps, and ``mk/leakage.mk`` runs it on a copy of the closed database, tile first. The tile's views are then written again from the recovered tile, and the top's recovery and sign-off read them.

Candidates and order:

- every standard cell with a slower flavour of the same base cell, except the clock network: clock buffers, clock gates and every cell with a pin on a clock net, which leaves the registers and the tree as they were;
- in the tile, the cells on a port's net keep their flavour, because the top times through their drive and pin capacitance as well as their delay;
- candidates are taken in order of leakage saved at the slow corner per ps that the swap adds to the cell's slowest arc (at least 0.1 ps), in batches of 100. A cell whose worst setup slack less that added delay is under the setup guard is skipped.

Guards, timed by the flow's timer at the slow and fast corners on the closed database's extraction, with the flow's constraints (``scan_en`` free):

- the setup and hold slack of every endpoint stay at or above the level's guard. An endpoint already under its guard before recovery keeps its own slack as its floor (0 if it was positive), so that paths sign-off does not time set no floor for the others;
- no pin comes within 5% of its slew limit at the slow corner, and a pin that was already there gets no slower;
- in the tile, each port's setup slack, timed with the 150 ps input transition of the tile's slow view, falls by at most the port guard;
- the swaps to blame for a broken guard are undone and not tried again.

The guards come from figures measured before the recovery's first run:

.. list-table:: Recovery guards
   :header-rows: 1

   * - Level
     - Guard
     - Derivation
   * - Tile
     - setup 5 ps, hold 5 ps
     - Flat timing against the tile's own sign-off at the worst endpoints: 0.0 ps at setup (+9.8 against +9.8) and at hold (+9.0 against +9.0 at the fast corner), run record "Top fifth pass". The flow's timer against sign-off at the tile's worst hold endpoint: 0.8 ps (+8.2 against +9.0 at the fast corner, clean rebuild of 788277b). The router's spread at a pinned eight threads: none (two builds gave the same routed tile). These terms sum to 0.8 ps, but they were measured at the worst endpoints only, and flat timing clocks the tile's gate with 61.9 to 85.2 ps of slew where the tile's own timing has 40 ps, which has not been measured per endpoint. The guard is set at 5 ps to cover that, and flat timing after recovery checks it.
   * - Tile ports
     - setup 14 ps
     - The top's worst setup slack at sign-off, +25.3 ps (clean rebuild of 788277b), less the top's setup guard. The shift applies to the tile's slow view, whose arcs the top's paths through the tile's ports read.
   * - Top
     - setup 11 ps, hold 11 ps
     - Flat timing read a tile's scan input 10.2 ps worse at hold than the top's view (run record "Top fifth pass": -0.2 ps flat where the ECO had left +10 ps). The router's spread between two builds of the same flow at twelve threads (the clean rebuilds of 788277b and 94fd0a1): none, since every stage from placement to the ECO gave the same figures in both (after the ECO, setup +25.3 ps and hold -3.5 ps at the fast corner in the flow's own view). The setup gap at the top's ports was not measured apart, and the hold gap, whose cause (the tile input's slew and clock arrival in flat timing) moves setup as well, is taken for it. Both sums round up to 11 ps.

Each level's recovery is signed off by a configuration of its own (``signoff/mlsd_tile_leakage.toml``, ``signoff/ascoli_mlsd_leakage.toml``) with the same locked limits, a ``[frozen]`` table whose start is the closed database (logic, placement, pins, pin order, outline and clock tree kept), and a goal on ``leakage_power_mw`` below the closed database's figure. Insertion delay and skew over all flops, flat timing in both modes at both corners and the Vt mix are measured again on the recovered databases by ``make checks-leakage``.

Hand-off views
~~~~~~~~~~~~~~

The chip times each of its four instances of the block with the top's timing views, so a view must give every port the slack that flat timing of the routed block gives it, or less. The views are written for each mode (``func``, ``shift``) and corner (slow, typical, fast) from the timer's own paths on the signed-off netlist and extraction (``flow/handoff/top_model.tcl``). Each pair is a late library, read with ``read_liberty -max``, and an early library, read with ``read_liberty -min``:

.. list-table:: Arcs of the views
   :header-rows: 1

   * - Arc
     - Late library
     - Early library
   * - Setup at an input, against each clock pin it reaches
     - latest data path less the earliest capture clock, from the pins
     - as in the late library
   * - Hold at an input
     - as in the early library
     - latest capture clock less the earliest data path, from the pins
   * - Clock to output, at the 10 fF load of the constraints
     - latest path from the clock pin
     - earliest path from the clock pin
   * - Input capacitance
     - the port net's pins and wire
     - none

The arcs are taken from flat timing of the top's and the tile's signed-off netlists and extraction, so a tile's paths are those of its netlist, not of its view. They contain the block's own 5% derates, so the chip's timer must not derate the instance again. An input's checks hold at the transition that the constraints' ``BUFx4_ASAP7_75t_R`` driver gives it. A driver sees less than the whole wire of a port through the wire's resistance, so the late view's lumped capacitance makes the chip's driver slower than it is, which is safe for setup, and the early view's none makes it faster, which is safe for hold. A path from an input straight to an output stops the writer, since the views carry no such arc.

``make check-top-view`` reads each pair back in one instance of the block under the handed-off constraints of its mode and compares every port's setup and hold slack with flat timing's on the same netlists and extraction. The view's arcs are compared from the pins: each input gets flat timing's arrival at its pin, each clock flat timing's arrival at its pin, and each output delay moves from its reference register to the clock pin by flat timing's arrivals. A view slack may lie at most 10 ps above flat timing's (optimistic) and at most 30 ps below it (pessimistic), at every port, mode and corner. A port held by the mode's case analysis (``scan_en`` in ``func``) is left out.
