Closure at three lanes
======================

The specification sets the lane count to the accepted count whose first synthesis comes nearest the
cell estimate, and that is three (94,537 cells against 99,349 at four). The RTL was frozen again at
commit 8cfcfe1 with ``MIMO_LANES`` = 3, and the layout was closed again from the floorplan. Runs 8 and
9 were built with ``make gds`` at four threads, and each took about nine minutes to GDS.

Outline
-------

The floorplan of the three-lane synthesis takes 15,450 um2 of cells after the scan swap and the
11,236 um2 of the SRAMs at 53%. The SRAM rows alone would give an aspect of 1.72, so the height grows
to the aspect of 1.49 and leaves a 15.6 um channel between the rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Die
     - Core
   * - Width
     - 278.586 um
     - 274.266 um
   * - Height
     - 187.920 um
     - 183.600 um
   * - Area
     - 52,351.9 um2
     - 50,355.2 um2

The slice placement gives each lane a third of the core height (lane 0 north, lane 2 south), 35.5 um
wide between preprocessing and the merge, with 952 registers in nine columns. The merge region, 32.4
um wide against the east edge, holds 3,506 registers in six columns.

Run 8
-----

Run 8 (commit 3292cd7) took the layout scripts of run 7 unchanged but for the hold margin (see
*Cells added by the layout*). The router closed it at +27.5 ps setup and +4.1 ps hold. Sign-off gave
setup +20.3 ps at SS and hold +3.8 ps at FF, and failed three checks:

::

   FAIL  crossings    4 of 5 items passed
           fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset.sample (clk)
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 75.31 ps (at most 60), u_merge.g_path[1].part_low[213]$_DFF_P_/CLK; 40 of 19306 pins over
   FAIL  record       8 of 18 items passed

*Crossings.* Shift mode now leaves ``scan_en`` free, so the reset synchronizer's input is searched in
that mode too. The configuration lists the reset crossing for shift as it does for ``func``.

*Clock-pin slew.* All 40 pins over the limit hang on one leaf net, ``clknet_leaf_9_u_merge__02271_``,
which clocks bits 177 to 216 of ``part_low`` in one merge column. The tree builder had put its buffer
(already the largest size) at x = 231 um, y = 2.4 um, and legalizing moved it to x = 244 um, y = 8.1 um,
59 um from the centre of its registers. Across the tree, 187 leaf buffers stood more than 20 um from
their registers, most of them 30 um in the lane columns and up to 60 um in the merge. The tree stage
now moves every leaf buffer farther than 20 um from the centre of its registers to that centre before
legalizing. At the tree stage that moved 303 leaves, no leaf needed a larger buffer afterwards (70
before), setup went from +3.3 to +16.3 ps, and repair inserted 162 setup buffers in place of 514.

*Record.* The recorded figures were those of four lanes, and this run's differ as expected (cells,
area, cycles per cell, power).

Run 9
-----

Run 9 (commit 6e0829e) adds the leaf move.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - TNS (ps)
     - Worst hold (ps)
   * - Clock tree, repaired at SS and FF
     - +16.3
     - 0
     - +6.3
   * - Global route, before repair
     - -120.9
     - -688.0
     - -7.5
   * - Global route, repaired
     - -6.6
     - -35.1
     - -0.4
   * - Repair on extracted wires (router)
     - +11.5
     - 0
     - +5.1
   * - Sign-off, SS and FF
     - +6.2
     - 0
     - +7.8

Sign-off of run 9 passed every check but the record, whose figures were still those of four lanes.
The worst setup path starts at ``llr_ready`` and ends on the output register's data inputs
(``u_output.out_data[45]``, +6.2 ps), and clock-pin slew fell from 75.3 to 27.5 ps at TT.

Run 10
------

Run 10 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 700f2a7 with an empty
build folder, at four threads. Its final DEF is byte for byte the DEF of run 9. Every own check passed
(SLVT 10.83% of 109,074 cells, 0 of 6,362 slice registers outside their region, the clock report in
both modes with every SRAM inside its window, the scan shift through all eight chains, and the
four-state simulation), and the sign-off command gave:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS mimo_demod: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   7 passed, 0 failed

The clone stood outside the folder that holds the locked limits, so its lock check had nothing to
compare and reads N/A. The lock check passed in run 9 and in every CI run, on the same files. The
record check was N/A because the run wrote the record.

Views
-----

``make views`` and ``make check-views`` ran in the same clean checkout on run 10's layout. The views
took 63 s and the check 4 min 23 s:

::

   views: abstract mimo_demod.lef, 221 pins, M1 to M7 closed, M8 and M9 open but for the supply pins
   PASS  abstract: pins by edge and layer as in the DEF (2 on M8/M9, 19 on south/M5, 77 on west/M4, 123 on east/M4)
   PASS  timing at SS: 832 of 832 port times within 10.0 ps of the block, the largest difference 2.91 ps (llr_ready min fall required)
   PASS  timing at FF: 832 of 832 port times within 10.0 ps of the block, the largest difference 2.41 ps (llr_ready min fall required)

``make check-views-broken``, which moves ``llr_valid`` to the west edge of the abstract, failed as it
must on the same layout (in the main checkout's copy of run 9, whose DEF is the same):

::

   FAIL  abstract: pin llr_valid on west/M4 in the abstract and on east/M4 in the DEF
   FAILED: view check at SS, 2 failures

``rst_n`` is not judged by the check, because the block bounds it by a maximum delay that ignores the
clock latency, which a Liberty arc cannot express.

Release run
-----------

``signoff run signoff/mimo_demod.toml --release`` ran in the main checkout at commit 2356f35, on the
layout of run 9, whose final DEF is byte for byte run 10's. The release bars count coverage and mutants
by the design's own bench alone, and an open item would fail it. signoff/pending is empty.

::

   PASS  lock         2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mimo_demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Cells added by the layout
-------------------------

``make cell-kinds`` counts the cells of the final DEF by the step that added them, from the names that
each step gives its cells, against the synthesized netlist. Fillers and decaps are left out.

.. list-table::
   :header-rows: 1

   * - Kind
     - Run 7 (four lanes)
     - Run 8
     - Run 9
     - Run 9, share of the synthesized cells
   * - Synthesized, kept
     - 99,045
     - 93,655
     - 93,655
     - 99.1%
   * - Taps and end caps
     - 7,426
     - 6,994
     - 6,994
     - 7.4%
   * - Setup repair
     - 10,957
     - 9,073
     - 8,721
     - 9.2%
   * - Hold repair
     - 5,391
     - 4,048
     - 4,466
     - 4.7%
   * - Clock tree
     - 1,767
     - 1,633
     - 1,633
     - 1.7%
   * - Slew and load repair
     - 647
     - 377
     - 373
     - 0.4%
   * - Port buffers
     - 218
     - 218
     - 218
     - 0.2%
   * - Scan-out gates
     - 8
     - 8
     - 8
     - 0.0%
   * - Total
     - 125,459
     - 116,006
     - 116,068
     -

*Hold repair.* In run 7 the chains of the 5,391 hold buffers ended on 4,903 data inputs of scan flops
and 206 scan inputs, and 226 buffers followed input ports. Most lie on short register-to-register paths in preprocessing (the
delay lines and pipeline copies), where an inverter between two flops is the whole path and a few ps of
clock skew use up the hold time. Each repair brought them to the 10 ps margin, and the next stage's
wires pushed some just under it again: the tree stage inserted 3,197 and global routing another 2,130
for endpoints that were only a few ps short. Since the repair on extracted wires read hold within 1 ps
of sign-off (10.2 against 9.5 ps in run 7), the margin is now 4 ps. That cut the hold buffers by a
quarter in run 8. The leaf move of run 9 changed the skew between neighbouring leaves and added about
400 back. Scan links between gating groups account for only about 200 of them, because the chains are
stitched within gating groups.

*Setup repair.* About 7,800 of these buffers come from the timing-driven global placement, which keeps
the buffers of its last repair of slew, load and timing, and the rest from the placement repair (with
its 120 ps margin for what routing adds) and the tree stage. By fanout, 1,558 of run 8's drive more
than 16 pins and 2,936 drive 5 to 16: they build the fanout trees of wide nets that synthesis leaves to
layout, such as the hand-off minima into the merge and the configuration registers. Another 2,557
drive one pin and repeat long wires, mostly between the lanes, the merge and the east edge. This is the
buffering the design needs at 1 GHz, so it stays.

*Taps and end caps.* The kit's tap cells stand every 25 um in each of the 680 rows, and every row ends
in one at the core edge and at each SRAM halo. They are a physical requirement of the kit and carry no
logic.

Not checked
-----------

The hold margin of 4 ps rests on the agreement between the router's extraction and sign-off's in runs 7
and 8 (within 1 ps). The leaf move was judged at the tree stage and by the routed run, and was not tried
with other reaches than 20 um.
