Ascoli-MLSD interface
=====================

Ascoli-MLSD takes 96 PAM4 samples a cycle on an AXI4-Stream input, decodes them in 16 tiles with a four-state maximum-likelihood sequence detector, and raises a trigger when a masked 32-symbol pattern appears in the decisions. It is configured over AXI4-Lite. This document gives what is seen at the ports and registers, cycle by cycle, fully enough to verify the design from. The tile's own interface is given at the end.

Symbols are numbered 0 to 3. Symbol ``s`` is nominally at level ``LEVEL[s]``, and the four levels are programmable. ``OVERLAP`` is the number of samples that each tile reads on each side of its six lanes, and ``W = 6 + 2*OVERLAP`` is a tile's window. The design is built with the value in ``rtl/mlsd_defs.vh``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     - 
     - Core clock, 903.3 ps
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - Core reset, synchronous, active low
   * - ``s_axis_tdata``
     - 672
     - in
     - ``clk``
     - 96 samples, lane ``L`` at bits ``[7L+6:7L]``, 7-bit two's complement, lane 0 earliest
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - Beat valid. There is no TREADY, and every beat is taken unless the core is in reset
   * - ``trig_flag``
     - 1
     - out
     - ``clk``
     - High for one cycle for each trigger
   * - ``trig_index``
     - 7
     - out
     - ``clk``
     - Alignment of the trigger (lane 0 to 95 of the pattern's last symbol), loaded only with ``trig_flag``
   * - ``s_axil_aclk``
     - 1
     - in
     - 
     - AXI4-Lite clock, 1806.6 ps, rising edges coincide with rising edges of ``clk``
   * - ``s_axil_aresetn``
     - 1
     - in
     - ``s_axil_aclk``
     - AXI4-Lite reset, synchronous, active low
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - 8, 1, 1
     - in, in, out
     - ``s_axil_aclk``
     - Write address channel
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - 32, 4, 1, 1
     - in, in, in, out
     - ``s_axil_aclk``
     - Write data channel
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - 2, 1, 1
     - out, out, in
     - ``s_axil_aclk``
     - Write response channel, ``bresp`` always OKAY
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - 8, 1, 1
     - in, in, out
     - ``s_axil_aclk``
     - Read address channel
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - 32, 2, 1, 1
     - out, out, out, in
     - ``s_axil_aclk``
     - Read data channel, ``rresp`` always OKAY
   * - ``scan_en``
     - 1
     - in
     - 
     - Scan shift enable. It must be low in functional operation
   * - ``scan_in``, ``scan_out``
     - 17, 17
     - in, out
     - 
     - Scan chains. ``scan_out`` is low in the RTL and carries the chains after scan insertion

Clocks and resets
-----------------

Core edges are numbered so that every even core edge is also an ``s_axil_aclk`` rising edge. Paths between the two clocks are ordinary synchronous paths, and nothing is synchronized.

Both resets are synchronous and active low, and each can be asserted alone or with the other.

``rst_n`` passes through five core registers, ``rst_stage[0]`` at the pin to ``rst_stage[4]``, and the output of the last is the internal core reset. At every core edge that ends a cycle in which the internal reset is asserted, every core control register takes its reset value, so stream beats are dropped (``in_valid`` is a control register). Datapath registers are not reset. ``rst_n`` must be low for at least 4 ``clk`` cycles.

``s_axil_aresetn`` is registered at the pin in the AXI domain, and the registered value is the AXI domain's reset. It returns every AXI4-Lite register to its reset value, which clears ``CTRL.ARM`` and so disarms the trigger. ``s_axil_aresetn`` must be low for at least 2 ``s_axil_aclk`` cycles.

At every AXI edge the AXI domain registers ``s_axil_aresetn`` as its own reset, and registers whether any of the five core reset stages is asserted. No AXI4-Lite channel is ready in an AXI cycle in which either of these registers shows a reset. The core's internal reset is asserted only from the fourth core edge after ``rst_n`` is first seen low, so it starts after the last transfer that could have been accepted, and it ends before the first transfer that can be accepted again. If ``f`` is the first core edge that samples ``rst_n`` high, the channels are ready again from the first ``s_axil_aclk`` edge at or after core edge ``f + 5``. A transfer that was accepted but not completed when a reset of the AXI domain begins is abandoned. A write whose address and data are both held at the edge that samples ``s_axil_aresetn`` low is still made at that edge, and its response is dropped. ``bvalid`` and ``rvalid`` are cleared at the AXI edge that samples ``s_axil_aresetn`` low, so they are low in every cycle in which the AXI domain's reset register is set. A reset of the core alone does not abandon an AXI response that is already valid.

A reset of the core alone clears the trigger state, the decision history, the tap and the trigger count, and leaves the AXI4-Lite registers as they are. When it ends with ``CTRL.ARM`` still set, the core arms again as if ``ARM`` had just been written, and the working copies are loaded afresh. A reset of the AXI domain alone clears ``CTRL.ARM``, and the core disarms at the next core edge.

Stream input and windows
------------------------

Each beat with ``s_axis_tvalid`` high is a block of 96 samples, and the samples of successive blocks form one symbol stream with no gaps, whatever the idle cycles between beats. The core keeps three block registers: ``IN`` captures ``s_axis_tdata`` at every edge, and ``in_valid`` captures ``s_axis_tvalid`` at every edge (0 while the core is in reset). Whenever ``in_valid`` is high, ``HOLD`` loads ``IN`` and ``TAIL`` loads ``HOLD`` at the next edge.

A block in ``HOLD`` is released to the tiles once:

- in the first cycle in which ``in_valid`` is high after it entered ``HOLD`` (the next block is then in ``IN``), with its right overlap complete;
- or, if ``in_valid`` stays low for the first two cycles after it entered ``HOLD``, in the second of those cycles, with the right overlap that lies beyond lane 95 marked missing.

A released window is valid if the core is armed, has been armed for at least one full cycle, and both ``HOLD`` and ``TAIL`` hold blocks received since the last core reset. Tile ``t`` reads lanes ``6t - OVERLAP`` to ``6t + 5 + OVERLAP`` of the stream around the block in ``HOLD``, taking lanes below 0 from ``TAIL`` and lanes above 95 from ``IN``. Right-overlap sample ``r`` of tile ``t`` (lane ``6t + 6 + r``) is marked missing when that lane is above 95 and ``in_valid`` is low. Its branch metrics then count as 0.

With a continuous stream, a block presented in cycle 0 is captured in ``IN`` at edge 1, moves to ``HOLD`` at edge 2, is released in cycle 2, and its windows are captured by the tiles at edge 3.

Decoding
--------

References
   ``REF[i][j] = LEVEL[j] + round(TAP * LEVEL[i] / 64)`` for predecessor symbol ``i`` and symbol ``j``, with ``round`` to nearest and ties away from zero, from the working levels and the working tap. The result fits 8 bits. The reference register in the core is recomputed at every edge from the working copies as they stood in the cycle before. Each tile registers the references again at each of its edges. A working tap loaded at edge ``u`` is in the core's reference register from edge ``u + 1`` and in the tiles' reference registers from edge ``u + 2``, and every window in flight uses the new set for its steps computed from then on.

Branch metrics and trellis
   For window step ``k`` (0 to W-1), predecessor ``i`` and symbol ``j``, the branch metric is ``min(63, |y_k - REF[i][j]|)``, using the references held by the tile in the cycle in which step ``k``'s metric is computed (the window's capture edge plus ``k``). A missing right-overlap step has all its branch metrics at 0. The state metrics start at 0, are 8 bits modulo 256, and are compared modulo 256. Each state takes the candidate of the lowest-numbered predecessor among those with the least candidate, and the final best state is chosen by the same rule. The decisions are the six center symbols (window steps ``OVERLAP`` to ``OVERLAP + 5``) of the best path, which are lanes ``6t`` to ``6t + 5`` of the block.

Timing
   The decisions of a window captured at edge ``E`` are held in the tile's output register from edge ``E + W + 2``. A valid bit runs through the core beside the tiles, so that a block's 96 decisions are valid in the cycle after edge ``E + W + 2`` (cycle ``5 + W`` with a continuous stream). This cycle is the block's decision cycle.

Arm and disarm
--------------

The core register ``armed`` follows ``CTRL.ARM`` one core edge later and is cleared by the core reset. At the edge at which ``armed`` rises (the arm edge ``A``), the core loads its working copies of ``LEVELS``, ``PATTERN_LO``, ``PATTERN_HI``, ``MASK`` and ``HOLDOFF``, loads the working tap from ``TAP`` if ``CTRL.TAP_LOAD`` is set, and clears ``TRIG_COUNT``. Writes to these registers while armed take effect at the next arm.

The tile clocks run while ``armed`` is high. Their enable is ``armed`` itself, so the tiles' first edge after arming is ``A + 1``, and their last edge before a disarm is the edge at which ``armed`` falls. The tiles' reference registers hold the set computed from the new working copies from edge ``A + 2``, and the first window that can be valid is captured at ``A + 2`` (released in cycle ``A + 1``).

At every core edge that ends a cycle in which ``armed`` is low, the core clears the valid bit of every window and decision in flight, the match and trigger stages, the decision history, the holdoff counter, and the tap adaptation's period counter and sum. A new arm therefore starts with no holdoff active and no history. ``trig_flag`` can be high in the cycle in which ``armed`` falls (from a block already in the trigger stage), and never after.

Pattern match and trigger
-------------------------

In each decision cycle, the pattern is tested at all 96 alignments ``a`` (0 to 95). At alignment ``a``, pattern symbol ``k`` (0 to 31) is compared with the decision at stream position ``a - 31 + k`` relative to lane 0 of the block. Positions below 0 are the previous valid block's decisions (lanes ``65`` to ``95``), which the core keeps as the decision history. An alignment matches when, for every ``k`` with ``MASK`` bit ``k`` set, the decision equals pattern symbol ``k`` and is a valid decision taken since the last arm and the last core reset. With ``MASK`` at 0 every alignment matches.

The match results are registered at the edge ending the decision cycle, together with the history update. The trigger stage acts at the following edge:

- If the holdoff counter is 0 and some alignment matched, ``trig_flag`` is high for one cycle, ``trig_index`` loads the lowest matching alignment, ``TRIG_COUNT`` increments (modulo ``2^16``) and the holdoff counter loads the working ``HOLDOFF``.
- If the holdoff counter is not 0, no trigger is raised and the counter decrements by one, whether or not an alignment matched.

``trig_flag`` is therefore high in cycle ``7 + W`` after its block was presented with a continuous stream (25 cycles at ``OVERLAP`` = 6), and one cycle later when the block was released in the second cycle after it entered ``HOLD`` (a gap after it, whether or not its right overlap came). Blocks that are not valid change neither the holdoff counter nor the history. ``trig_index`` is reset to 0 and loads only at a trigger. With ``HOLDOFF`` at 0, triggers in consecutive blocks keep ``trig_flag`` high and reload ``trig_index`` each cycle.

Tap adaptation
--------------

The tap adapts in cycles in which ``armed`` and ``CTRL.ADAPT`` are both high (adapting). It works by sign-sign LMS on tile 0's decisions ``d_0`` to ``d_5`` (lanes 0 to 5) and the matching samples ``y_0`` to ``y_5``. In each decision cycle the core forms, for each lane ``k``, ``e_k = y_k - REF[p_k][d_k]`` from the core's reference register in that cycle, with predecessor ``p_k = d_(k-1)`` and ``p_0`` the last decision of the history. The term of lane ``k`` is ``sign(e_k) * sign(LEVEL[p_k])`` (sign of 0 is 0), and the term of lane 0 is 0 when the history is not valid. The sum of the six terms is registered at the edge that ends the decision cycle, if the core was adapting in that cycle. At the next edge, if the core is still adapting, it is added to the period sum and the period counter increments. A period is 256 decision cycles in which the core was adapting, which is 256 core cycles with a continuous stream. At the edge that adds the term of the 256th decision cycle of a period to the period sum, the working tap moves by one in the direction of the period sum including that term (none if it is 0), saturating at 0 and 63, and the sum and counter restart from 0. At every edge that ends a cycle in which the core is not adapting, the period sum, the counter and the registered term sum are cleared.

Register map
------------

Addresses are byte addresses of 32-bit registers, decoded on all 8 bits. Unlisted addresses, and addresses that are not a multiple of 4, read as 0 and ignore writes. Every response is OKAY. ``s_axil_wstrb`` selects the bytes written. Fields not listed read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``CTRL``
     - RW
     - ``[0]`` ARM, ``[1]`` ADAPT, ``[2]`` TAP_LOAD
     - 0
     - Arm the trigger, enable tap adaptation, load ``TAP`` at arm
   * - 0x04
     - ``STATUS``
     - RO
     - ``[0]`` ARMED
     - 0
     - The core's ``armed`` register
   * - 0x08
     - ``LEVELS``
     - RW
     - ``[6:0]``, ``[14:8]``, ``[22:16]``, ``[30:24]``
     - 0x3010_7050
     - ``LEVEL[0]`` to ``LEVEL[3]``, 7-bit two's complement (reset -48, -16, 16, 48)
   * - 0x0C
     - ``TAP``
     - RW
     - ``[5:0]``
     - 0
     - Write: start value of the tap. Read: the working tap
   * - 0x10
     - ``PATTERN_LO``
     - RW
     - ``[2k+1:2k]``
     - 0
     - Pattern symbol ``k``, ``k`` = 0 to 15
   * - 0x14
     - ``PATTERN_HI``
     - RW
     - ``[2k+1:2k]``
     - 0
     - Pattern symbol ``16 + k``, ``k`` = 0 to 15
   * - 0x18
     - ``MASK``
     - RW
     - ``[31:0]``
     - 0
     - Bit ``k`` set compares pattern symbol ``k``
   * - 0x1C
     - ``HOLDOFF``
     - RW
     - ``[19:0]``
     - 0
     - Valid blocks ignored after each trigger
   * - 0x20
     - ``TRIG_COUNT``
     - RO
     - ``[15:0]``
     - 0
     - Triggers since the last arm, modulo ``2^16``

The working tap is reset to 0 by the core reset and keeps its value from one arm to the next unless ``TAP_LOAD`` is set.

AXI4-Lite transfers
-------------------

The write address and write data channels are accepted independently, in either order or together. ``awready`` is high when no write address is held, no write response is pending and neither domain is in reset, and ``wready`` likewise for write data. Once both are held, the register is written at the next AXI edge and ``bvalid`` rises at that edge. The address and data are released when the response is taken. ``arready`` is high when no read response is pending and neither domain is in reset. ``rvalid`` rises at the edge that accepts the read address, and ``rdata`` holds the register's value as it stood just before that edge. ``rdata`` is 0 from an AXI reset until the first read. A read and a write of one register at the same edge return the value before the write. Core registers (``STATUS``, ``TAP``, ``TRIG_COUNT``) are read as they stood in the core cycle before the accepting edge. ``awready``, ``wready`` and ``arready`` are driven from AXI-domain registers only.

Scan
----

Chains 0 to 15 each enter at ``scan_in[k]``, pass through tile ``k``'s chain and then through core-domain flops of that tile's column, and leave at ``scan_out[k]``. Chain 16 holds every AXI-domain flop. In the ``shift`` mode chains 0 to 15 shift on ``clk`` and chain 16 on ``s_axil_aclk``, both at 10 ns. The flops are ``SDFHx*`` cells, which have only an inverted output, so each chain inverts at every flop. ``scan_en`` high makes every tile's clock gate pass every edge.

Tile ``mlsd_tile``
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``clk_en``
     - 1, 1
     - in
     - Core clock and its gate enable. Every tile register is on the gated clock
   * - ``win_samples``
     - ``7*W``
     - in
     - Window sample ``k`` at bits ``[7k+6:7k]``, ``k`` = 0 earliest
   * - ``win_right_valid``
     - ``OVERLAP``
     - in
     - Bit ``r`` high when right-overlap sample ``r`` (window step ``6 + OVERLAP + r``) is real
   * - ``ref_levels``
     - 128
     - in
     - ``REF[i][j]`` at bits ``[8(4i+j)+7 : 8(4i+j)]``
   * - ``dec_symbols``
     - 12
     - out
     - Center decision ``c`` at bits ``[2c+1:2c]``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 1, 1
     - in, in, out
     - Clock-gate test enable and the tile's chain. ``scan_out`` is low in the RTL

The tile has no reset. Its clock gate passes an edge when ``clk_en`` or ``scan_en`` was high in the cycle before it. At each gated edge the tile captures the window and the references. Step ``k``'s branch metrics are computed in cycle ``E + k``, where ``E`` is the capture edge, from the delayed sample ``k`` and the reference register of that cycle, the state metrics after step ``k`` are registered ``k + 2`` edges after capture, and the decisions are registered ``W + 2`` edges after capture.
