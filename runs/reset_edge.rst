The reset-edge repair
=====================

The interface promises that ``fft_ready`` and ``llr_valid`` are low from the third rising edge after
``rst_n`` falls, and that no port accepts a transfer while the logic behind it is in reset. Up to
release 3.1 neither held at one edge of every reset. We mended the RTL and laid out both levels again
from it (the derivative as a new layout, not as a metal-only change). The sign-off of run 23 then showed
that the first mend feeds the synchronizer's first stage to logic, which its two-stage rule forbids;
an asynchronous clear from the second stage missed the output budget; and with the second stage on the
falling edge both levels were signed off in run 27.

The fault
---------

The synchronizer asserts through two flops (``sample``, then ``reset``), and ``cell_input`` and
``llr_output`` cleared their port flops only at an edge at which ``reset`` was already high. So at the
edge that cleared every other register, both port flops were still set. With the bench's ``rst_n``
falling at a falling edge of ``clk``, so that the next rising edge samples it:

.. list-table:: Edges of a reset, before and after the repair
   :header-rows: 1

   * - Edge after ``rst_n`` falls
     - Synchronizer
     - Port flops as the edge samples them, before
     - After the repair
   * - 1st
     - ``sample`` falls
     - high
     - high
   * - 2nd
     - ``reset`` rises
     - high
     - high, and cleared at this edge
   * - 3rd
     - every register cleared
     - high: a cell offered here is taken and lost, an output cell can be handed over
     - low
   * - 4th
     -
     - low
     - low

The locked bench now holds both ports low from the third edge of each reset (its check from the fourth
edge was weaker than the interface). On the RTL of commit 3eda8c8 its reset run failed::

   BENCH FAIL: fft_ready 1, llr_valid 0 inside reset (3 cycles low, 0 after release)

The repair
----------

``reset_sync`` gives ``port_reset``, the first stage inverted, and ``fft_ready`` and
``u_output.out_valid`` clear on it, at the edge at which ``reset`` rises (commit 75cf8e4). ``fft_ready``'s
gate opens on it too, since ``fft_ready`` sits behind the skid buffer's gate. ``out_valid`` takes it
in both next states that ``llr_ready`` selects between, so ``llr_ready`` stays one mux from its flops.
The release is unchanged: ``port_reset`` falls one edge before ``reset``, and ``fft_ready`` still rises
at the third edge after ``rst_n`` rises.

On the RTL (``make rtl-checks`` at commit 75cf8e4, four threads) the reset run passed with the third-edge
check, and so did the rest of the bench:

::

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed

Lines and branches stay at 100.0% and 97.6%. The mutant draw changed with the RTL: 27 of 30 over all
modules (the three survivors of *Mutants*, each with its unit check) and 20 of 20 in control logic.
One of the control mutants holds ``port_reset`` at 0, and the reset run catches it.

Both levels laid out again
--------------------------

The repair changes the logic of both levels. ``mimo_demod`` at the head is laid out from the RTL anyway.
For the derivative, a metal-only change on release 3.1 would have needed new logic at both port flops
and a wire from the synchronizer to each edge, and the symmetric LLRs are in the RTL already, so it is
laid out again from the head's RTL with the spare-cell settings of 3.1's base, and its sign-off
configuration freezes ports and pin order against ``mimo_demod`` of the same head, as for 3.0. Release
3.1's patch steps no longer run at the head; ``make check-release-3.1`` rebuilds 3.1 from commit
3b4b343, base and patch, and gave back its DEF (MD5 c664cc2024596ae84c32bd56dcbd0841, base
e82d9b2691732f650ee1399a4a080dd0) in 39 min 48 s.

The first layouts, with the flow of commit 693806c, showed two faults of the flow:

- ``mimo_demod``: the detailed router left 17 markers at five places in the merge, at x 247 to 260 um,
  each with more nets than tracks over a few AO222 and OA222 cells, and the eco stage's first
  extraction stopped on the shorts among them (RCX-0572). Further calls of the router (17, then 14 to 16
  markers) and the mend (17 left) did not close them, nor did routing the 24 nets of the markers again
  (9 to 17). Spreading the 211 cells within 1 um of the markers by two sites on each side, legalizing
  them and routing the nets of the 195 cells that moved (452 nets) closed all of them in one round.
  After the eco stage's repair rounds, 14 markers were back and the mend left them.
- ``mimo_demod_compact``: the layout routed clean and ended at +10.6 ps setup and +5.7 ps hold, and
  sign-off's slack and electrical checks passed, but its clocks check failed on port skew: the eco
  stage's input-capture step had put two BUFx4 ahead of ``u_input.u_gate_transfer``, and
  ``u_input.transfer_seen``, which takes ``llr_ready``, was clocked 45.6 ps after the mean at SS, over
  the limit of 45.45 ps.

Commits de57646 and 0c5446c mend both in the flow: the route stage spreads the cells under the router's
last markers and routes their nets again (flow/route_knots.tcl), the eco stage does the same before
its mend, and the input-capture step buffers a gate only while every register behind it is clocked at
most 5 ps after the mean at SS. On probes of the eco stage from the routed databases, the 17 cells at
``mimo_demod``'s two last markers already stood two sites apart, so a round that moves nothing now
widens the padding (85 cells at four sites, 151 moved, no marker left), the moved cells' nets crossed
pins again, and the derivative's mend left one ring of wire on ``net1451`` that a new route made again.
Commit e94ee98 takes crossings and markers in turn and names such a ring rather than stopping.

Run 23: both levels laid out, ``mimo_demod`` misses its sign-off
----------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a clean checkout of commit e94ee98, with an empty
build folder, started at 10:03. It rebuilt release 1.0, synthesized once and laid out both levels side
by side (an hour, with CI sharing the machine for half of it). The route stage of ``mimo_demod`` opened
its 17 markers in one round (211 cells padded, 195 moved, 452 nets), the eco stage its last two in a
second round, and the derivative's eco stage left the ring on ``net1451``:

.. list-table:: Run 23 at the end of the flow (finish stage, extracted wires)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold
     - Final DEF
   * - ``mimo_demod``
     - -5.3 ps, ``llr_ready`` to ``u_output.out_valid``
     - +3.9 ps
     - 7c9b43774148de7daeed7ffbcf9cecc3
   * - ``mimo_demod_compact``
     - +10.5 ps
     - +5.7 ps
     - 91fe3c7f777af1150d7082cc2f4a93f3

Every own check of ``mimo_demod`` passed (SLVT share, slice regions, clock report and its failing ICGx1
case, scan shift, four-state, floorplan check, spare report). Its whole sign-off (51 min) passed 26
checks, routing, drc on 107 of 532 windows, lvs, equiv and gatesim among them, with hold +6.2 ps at FF,
27.14 mW and 94,511 synthesized cells, and failed on three::

   FAIL  crossings    4 of 6 items passed
         fail reset/rst_n: rst_n to u_reset.sample: stage 1 of 2 (u_reset.sample) must feed one
         flip-flop of its own clock and nothing else, and feeds u_input.fft_ready,
         u_input.u_gate_buffer.u_cell.ENA, u_output.out_valid and 1 more
   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 3 pins over; worst rebuffer1392/A 0.3415 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.004006 ns (at least 0), llr_ready to u_output.out_valid$_DFF_P_/D;
         32 of 39941 endpoints miss, by 0.06834 ns in all

The crossing fault is the repair itself. ``port_reset`` is the synchronizer's first stage, which can
be metastable for part of the cycle after it samples ``rst_n``, and the repair feeds it to two port
flops and a clock gate's enable. The sign-off rule that the first stage feeds the second alone is sound,
so this is a fault of the design, not of the check, and it holds on the derivative too, which shares
the RTL. A clear at the second edge needs knowledge of ``rst_n`` from the first, so keeping both the
two-stage rule and the interface's third edge needs another structure, for example a second two-stage
synchronizer whose second stage is the port flop's own clear, with the port flops off gated clocks.
That change has not been made or laid out.

The setup miss was not caused by the knots: the eco stage's repair on extracted wires had already ended
at -5.1 ps at ``u_output.out_valid`` before the knots moved any cell. ``out_valid`` is sandwiched between
``llr_ready``'s budget and ``llr_valid``'s (its launched path kept 6.3 ps, so the input-capture step
could not delay its clock), and its next state now takes ``port_reset`` in both inputs of the select.
The slew miss sits on ``rebuffer1392``, which the eco stage's repair left over the limit already in the
first layout of ``mimo_demod`` (3 pins, the worst by 16%), before the eco stage had knots of its own.

The derivative's crossings check alone (``signoff run signoff/mimo_demod_compact.toml --only crossings``
on run 23's build) failed on the same two items. Every own check of the derivative passed, the clock
report with its port registers within 21.5 ps of the mean at SS (``u_input.transfer_seen``, +21.5 ps,
where run 23's first layout had 45.6 ps). Its whole sign-off in run 23 started after ``mimo_demod``'s
and had not ended when this record was written.

Run 24, the eco stage again from run 23's routed database (identical 9_route.def, MD5
70da685c624402ad3b67a0005e380d94) with a second repair after the knots, ended at -5.0 ps, so that change
was dropped and the head's flow is run 23's.

CI (.ci/run from a clean clone of e94ee98 with an empty HOME) passed 13 of 13 steps in 32 min 31 s,
with run 23 sharing the machine. runs/signoff.csv keeps the figures of run 22, since neither level of
run 23 was signed off.

The second stage on the falling edge
------------------------------------

The port flops must fall at the second rising edge from what the first edge sampled, and with the
two-stage rule only the second stage may carry that. So the second stage must change before the second
rising edge.

First tried, at commits f63d5a2 and 6a2194c: an asynchronous clear of both port flops (DFFASRHQNx1) from
the second stage ``reset``, their scan input selected in the RTL from ``scan_in[0]`` and ``scan_in[7]``,
each heading a chain. The bench's reset runs, ``make rtl-checks`` and the scan shift simulation passed,
and placement ended at +25.6 ps and the clock tree at -3.3 ps. A timing probe on the clock-tree database
(open timer, SS, estimated wires) then showed two faults. The flow's timer had left every path from
``u_reset`` untimed, because the synchronizer's clock gate had a constant enable, which the timer takes
for a stopped clock; so the repair had strung seven BUFx2 on the clear net. And with the clear's arcs
timed (``sta_preset_clear_arcs_enabled``), ``u_reset.reset`` to ``llr_valid`` through the clear missed
the output budget by 309 ps. Even without the buffers, clock to QN, the scan-enable gate and the clear's
own arc (84 ps) take about 185 ps, against 70 ps for the flop's clock to QN, inside a budget of 229 ps.
The equivalence check of CI on that netlist also ended undecided (a control hazard at
``u_reset.reset``). That structure was dropped, and the clean-checkout run 25 started on it was stopped.

Now (commit 78c9b3e, with e0bca57 and d9ee951): the second stage ``early`` takes the first stage at the
falling edge after it, half a cycle later, and ``reset`` follows ``early`` at the next rising edge, so
the internal reset still rises at the second rising edge. The port flops clear synchronously from
``early`` (``port_reset``) at that same edge, with the clock gate of ``fft_ready`` opened by it as
before; the first stage has half a cycle, about 380 ps at SS, to settle. Synthesis maps ``early`` to
DFFLQNx1, the scan swap to SDFL, and the stitch keeps the three flops together, first stage first, so in
shift too the first stage feeds the second alone. A falling-edge flop after a rising-edge one holds the
bit that the rising-edge flop took in the same cycle, so that chain shifts one cycle fewer than it has
flops; the stitch log gives flops, cycles and polarity for each chain, and the scan shift simulation
takes the cycles. The synchronizer's clock gate now has ``~scan_en`` as its enable and ``scan_en`` as
its test enable, so it passes every edge in both modes and the flow's timer times its registers.

Measured in the work build on this RTL:

- Bench reset runs (seeds 5 and 7) and the mixed run passed in four states.
- Synthesis: 94,745 cells, 19,306 registers, ``u_reset.early`` a DFFLQNx1 fed from the first stage's
  output alone.
- Placement of ``mimo_demod``: the floorplan check passed (0 flops without scan, 19,306 scan flops); chain
  2 holds the synchronizer, 2,413 flops and 2,412 cycles; the scan shift simulation passed on all
  chains (19,305 shift cycles in all, polarities as stitched).
- ``signoff run`` of the crossings check alone on a copy of the configuration whose layout is the placed
  DEF: both reset items pass; the one failure is the pending row that nothing fails under any more.

Run 25: the falling-edge stage laid out
---------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a clean checkout of commit 14e45b3 laid out both
levels side by side. ``mimo_demod`` ended the flow at -2.9 ps setup (5 of the word registers
``u_output.out_data``, from ``llr_ready``) and +6.8 ps hold. On its worst path two hold buffers of the
route stage, ``hold21846`` and ``hold21847`` (BUFx12f), stood on ``llr_ready``'s trunk and gave it
38 ps, while every load behind them kept 25.6 ps of hold at FF. The derivative's eco stage stopped:
after the first repair the router left one short on M7 (more nets than tracks), and the next
extraction stopped on it. The run was stopped in ``mimo_demod``'s own checks, which had passed so far
(SLVT share, slice regions, clock reports), and neither whole sign-off ran.

Commit c81d6fc mends the three causes in the flow: the eco stage takes out hold buffers on setup misses
while the hold slack through them, less their delay at FF, keeps the hold margin, and repairs once
more; it closes the router's markers after every route and repair; and the knot reader now reads a
marker whose numbers the report pads with spaces, as it does for an open, which the knots had missed.
Run 26, the eco stage of ``mimo_demod`` again from run 25's routed database in the work build with the
first of these, took out both buffers and ended the flow at +0.3 ps. ``signoff run ... --only
slack,electrical`` on that layout passed electrical (13 of 13, no pin over the slew limit) and failed
slack on two items: -1.4 ps on one merge register, ``u_merge.g_path[1].difference[36]``, from its carry
register, and in shift mode -988 ps at SS from ``scan_en`` to the SE pin of ``u_reset.early``. A
falling-edge flop samples half a shift period after the rising edge, and the tester may change
``scan_en`` up to 4 ns after that edge. Since that flop's data and scan inputs are one net, the first
stage's output, it takes the same bit in either mode, so the stitch now ties its scan enable low, and
the floorplan check accepts that only for such a flop (on a copy of the placed DEF whose SI was moved to
another net it fails, 4 failures).

Run 27: both levels laid out and signed off
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` in a clean checkout of commit d0167e2 whose build
folder started as a copy of the work build's, so that, the stamps being content hashes, the stages ran
again from the scan stitch, which d0167e2 changed, on both levels (synthesis, the floorplan and global
placement were the work build's, made from the same files; release 1.0's check passed on its copied
build, with its MD5). The stitch tied the scan enable of ``u_reset.early``, the eco stage took out no hold buffer on
either level (none stood on a setup miss), and the flow ended:

.. list-table:: Run 27 at the end of the flow (finish stage, extracted wires)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold
   * - ``mimo_demod``
     - +10.6 ps
     - +7.1 ps
   * - ``mimo_demod_compact``
     - +2.8 ps
     - +6.6 ps

``mimo_demod``: SIGNOFF PASS, 29 checks passed (antenna, rebuilt, levels, faults and record not
applicable), in about 58 min. Setup +4.4 ps at SS (``llr_ready`` to ``u_output.out_tag[24]``), hold +6.4 ps at
FF, ``llr_valid`` launched with +76.4 ps at SS; crossings 6 of 6 (both reset items); electrical 13 of 13;
port registers within 28.0 ps of the mean at SS; 27.72 mW on the workload at TT; IR drop 0.455%;
94,737 synthesized cells; lines 100%, branches 97.6%; mutants 27 of 30 and 19 of 20 (survivor 109 in
control logic, which ``make sequencer-last`` covers); drc on 107 of 532 windows; rtl with 2,531 of
59,162 compare points on random cycles. Every own check passed: SLVT share 14.82%, slice regions, the
clock reports and their failing ICGx1 case, the scan shift simulation (chain 2 with 2,413 flops and
2,412 cycles), four-state, the floorplan check and the spare report.

``mimo_demod_compact``: SIGNOFF PASS, 29 checks passed, in about 44 min after ``mimo_demod``'s. Setup
+13.5 ps at SS (``llr_ready`` to ``u_output.read_pointer[3]``), hold +5.5 ps at FF, 27.85 mW, IR drop
0.65%, ports and pin order unchanged against ``mimo_demod`` (frozen 2 of 2), crossings 6 of 6, drc on 94
of 468 windows, rtl with 2,544 of 59,162 compare points on random cycles. Every own check passed: SLVT
share 14.54%, slice regions, port registers within 17.1 ps of the mean at SS, the clock reports'
failing case, the scan shift simulation (chain 0 with 2,413 flops and 2,412 cycles), four-state, the
floorplan check and the spare report. The run's summary: 22 steps passed, 0 failed, 2 h 6 min in all.
runs/signoff.csv holds the figures of run 27 for both levels, and tb/pending is empty.

The whole sign-off of each level, as ``make signoff`` printed it (excerpt; the derivative's list is the
same but for the order, with frozen 2 of 2 and goals 6 of 6)::

   PASS  lock         3 of 3 items passed         PASS  crossings    6 of 6 items passed
   PASS  size         2 of 2 items passed         PASS  macros       7 of 7 items passed
   PASS  bench        15 of 15 items passed       PASS  lvs          7 of 7 items passed
   PASS  design       14 of 14 items passed       PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed         PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed         PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed         PASS  parasitics   3 of 3 items passed
   PASS  mutants      2 of 2 items passed         PASS  slack        36 of 36 items passed
   PASS  grid         7 of 7 items passed         PASS  corners      11 of 11 items passed
   PASS  frozen       3 of 3 items passed         PASS  power        3 of 3 items passed
   PASS  rtl          7 of 7 items passed         PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed         PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed       PASS  sdc          20 of 20 items passed
   PASS  clocks       10 of 10 items passed       PASS  routing      6 of 6 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS mimo_demod: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mimo_demod_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Rate at small constellations
----------------------------

``make rate-figures`` (scripts/rate_cases.py and tests/rate/rate_probe.sv) sends 400 data cells of one
symbol back to back after priming, with ``llr_ready`` high, through the bench, which checks every output
against the model, and a probe counts the cycles between output transfers after the first 50. It ran
96 streams on the RTL of commit 75cf8e4 (2 min 44 s at three jobs). Cycles per data cell:

.. list-table:: Cycles per data cell, LAST_COLUMN 1727 unless noted, Dx 4
   :header-rows: 1

   * - Lanes, pair
     - ``(M1 + M2) / LANES``
     - carriers 0 to 28 in turn (LAST_COLUMN 7)
     - rising by 1 to 3
     - rising by 4
     - rising by 16
     - rising by 20 to 100
     - random order, three seeds
   * - 3, QPSK/QPSK
     - 2.67
     - 2.668
     - 2.668
     - 3.000
     - 3.499
     - 5.167
     - 5.335 to 5.421
   * - 4, QPSK/QPSK
     - 2.00
     - 2.123
     - 2.413
     - 2.997
     - 3.496
     - 5.167
     - 5.335 to 5.421
   * - 4, QPSK/16QAM and 16QAM/QPSK
     - 5.00
     - 5.000
     - 5.000
     - 5.000
     - 5.000
     - 5.167
     - 5.347 to 5.424
   * - 6, QPSK/QPSK
     - 1.33
     - 2.123
     - 2.413
     - 2.997
     - 3.496
     - 5.167
     - 5.335 to 5.421
   * - 6, QPSK/16QAM and 16QAM/QPSK
     - 3.33
     - 3.335
     - 3.335
     - 3.335
     - 3.501
     - 5.167
     - 5.335 to 5.421
   * - 6, 16QAM/16QAM
     - 5.33
     - 5.335
     - 5.335
     - 5.335
     - 5.335
     - 5.333
     - 5.361 to 5.421

Every other stream (3 lanes with a 16QAM stream, 4 lanes at 16QAM/16QAM) ran at ``(M1 + M2) / LANES``
within 0.1%. Streams whose carriers stay near the interpolator's window run at the lanes' rate or at
the result FIFO's 2.12 cycles, and streams that need an SRAM read for most cells run at 5.2 to 5.4
cycles, whatever the lanes. A further 35 streams with other seeds and steps, run by hand before the
target existed, gave up to 5.45 cycles. *Chrysolite-MIMO interface*, section *Latency and rate*, then
stated 3.0, 3.5 and 5.5 cycles from these measurements, which covered data cells alone and are not
proofs. The bound that replaced them, with pilots between data cells and cells whose columns end an
SRAM word, is in the run record *Rate bounds at small constellations*.
