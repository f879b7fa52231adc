First synthesis and placement at full size
==========================================

The first full build took the whole RTL (four lanes, eight SRAMs) through synthesis, floorplan, scan
swap, power grid, slice regions, global placement and scan stitching. It answered three questions: how
many cells the design needs, what outline 53% gives, and which paths miss the clock before any repair.

Size
----

Synthesis gave 100,159 cells, of which 20,136 are registers, against the 50,000-cell estimate. The
counts by unit, from the synthesized netlist of the first build:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - Preprocessing
     - 44,811
     - 7,394
   * - Four candidate lanes
     - 21,252
     - 3,792
   * - Merge
     - 11,895
     - 2,283
   * - Interpolation
     - 5,410
     - 1,137
   * - Pilot separation
     - 5,265
     - 897
   * - Pilot writer
     - 2,346
     - 613
   * - Output
     - 2,217
     - 1,103
   * - Sequencer
     - 1,979
     - 741
   * - Channel memory (capture registers)
     - 1,120
     - 1,030
   * - Input
     - 917
     - 642
   * - Cell queue
     - 767
     - 502

Preprocessing alone is near the whole estimate. Its three reciprocal square roots, the 26-bit matched
filter and Gram terms and the lane-parameter products with 16-bit reciprocals need 53 multipliers even
at an initiation interval of two. The lane count moves the total by about 4,800 cells a lane (lane and its
share of the sequencer and merge), so no setting from 3 to 6 comes near 50,000. We keep the planned four lanes,
which leave a quarter of the cycle budget at 256QAM (128 cycles against 172.4), where three would leave
1%. The three-lane synthesis is recorded in *LANES trial* below.

Outline
-------

The floorplan script took 16,364 um2 of placed cells and 11,236 um2 of macros at 53%, with the height
set by the two macro rows: a core of 278.7 x 186.8 um (aspect 1.49), die 283.1 x 191.2 um. The aspect
is inside the 1.5 limit with little room, so a larger netlist would need a channel between the rows.

Timing at placement
-------------------

With ideal clocks at SS and no repair stage yet, timing-driven placement left a worst slack of
-462 ps and a TNS of -65.6 ns. Grouped by unit, the worst endpoints were:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ps)
     - Cause
   * - ``u_input.cells_in_block``
     - -445
     - the count of cells in the block took the output transfer from the east edge and the input
       handshake in one cycle, built as a ripple of full adders
   * - ``u_merge`` scale products
     - -269
     - pair select, 19 x 17 multiply and the scale register in the input unit, across the die
   * - preprocessing
     - -100 to -158
     - multipliers with one cut, slow adder cells, no sizing yet
   * - lanes, separator, output
     - -75 to -112
     - no sizing or buffering yet

Fixes
-----

The input unit now registers the output transfer before the count. The merge picks its LLR pair into an
operand register ahead of the multiplier. The lanes, sequencer and merge keep local copies of the
constellation codes and LLR scales, one cycle behind the register file, which is safe because
configuration changes only while the block is empty. ``llr_valid`` now leaves straight from its flop.
A repair stage (sizing and buffering after placement) is added to the flow. The second build, on the
input-unit fix alone, read -320 ps and TNS -90.1 ns; the interpolator's weight products (-318 ps) and
the merge scale path (-304 ps) led it.

LANES trial
-----------

The same RTL with ``MIMO_LANES`` at 3 synthesized to 94,537 cells (19,306 registers), against 99,349
(20,242) at 4 in the build of the same commit, both by synthesis's own count. A lane with its share of
the sequencer and merge is about 4,800 cells, so even three lanes stay near twice the estimate, and the
lane count is kept at four.

Third build
-----------

With the merge operand register, the local configuration copies and ``llr_valid`` from its flop, the
third build (still without a repair stage) read a worst setup slack of -138 ps and a TNS of -24.3 ns at
placement, from -320 ps and -90.1 ns. Synthesis gave 100,025 cells (20,382 registers), a core of
279.0 x 186.8 um (aspect 1.49) and a die of 283.3 x 191.2 um. Because the macro rows alone would give a
171 um core and an aspect of 1.76, over the limit of 1.5, the floorplan grows the height and leaves an
18.8 um channel between the two SRAM rows, as the plan allows for larger designs.
