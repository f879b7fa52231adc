Release 3.1: symmetric LLRs by a metal-only change
==================================================

Release 3.1 is release 3.0 with every LLR clamped to [-31, +31], so that -32, which has no positive
counterpart, never leaves the block. We made it the way a block on silicon is changed: a base of the
compact derivative with spare cells was laid out and signed off from RTL that still had 3.0's range
(commit 4a30009, run 19), and the change then went into that layout in metal only, by connecting 80 of
its spares. Release 2.0 and 3.0 keep [-32, +31] and are rebuilt from their own commits.

The patch, derived first
------------------------

Before the base was laid out, ``make patch-derivation`` looked for the rounded LLRs in the synthesis
netlist (scripts/derive_llr_patch.py). For each rounding instance, bit and pair slot it takes the nets
in the fan-in of the four slot registers, simulates them with the cells' Liberty functions on 4,096
products (every value from -80 to +79 among them), and keeps the nearest net that equals the rounded
bit, first after ``round_zero`` and then before it. Three of the four instances keep such nets at one
cell from the slot registers. Ordering B's odd LLR does not:

::

   derive: path 1 odd gated bit 5: no net carries it (34 candidates)
   derive: path 1 odd free bit 0: no net carries it (3 candidates)
   derive: form per LLR register, 16 sites
   derive: cells AO21 16, INV 16, NAND2 16, NOR2 32, total 80

So the patch takes the per-register form: at each of the sixteen LLR registers, bit 0's input becomes
``bit0 | (bit5 & ~(bit4 | bit3 | bit2 | bit1))`` in two NOR2, a NAND2, an inverter and an AO21, and the
RTL clamps at the same place (each register loads -31 where its next value is -32), so that the
patched netlist and the RTL match register by register. The derivation on the base's final netlist
(``PATCH_FORM=register``) finds the same 96 input nets as on the synthesis netlist. The base's
synthesis netlist with these 80 cells was proved equal to the new RTL by the equivalence checker
(``EQUIVALENT``, 4 min 25 s), and the same netlist without them gave no proof (exit 2, paired registers
differ).

Spare cells
-----------

flow/spare_cells.tcl runs after global placement. It sizes the four clusters at the LLR registers
from the derivation's count with a margin of 50% and places every cluster on a register of its group
(k-means of the group's register positions):

::

   spare cells: 666 cells, 58.92 um2, in 39 clusters
   spare cells: llr 4 clusters at 96 registers, in region merge
   spare cells: NOR2x1 56 in group llr for a patch of 32, 48 with the margin of 50%
   spare cells: NAND2x1 32 in group llr for a patch of 16, 24 with the margin of 50%
   spare cells: INVx1 32 in group llr for a patch of 16, 24 with the margin of 50%
   spare cells: AO21x1 28 in group llr for a patch of 16, 24 with the margin of 50%

.. list-table:: Spares of the base by kind (``make report-spares``, final layout of run 19)
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - NOR2x1, NAND2x1, INVx1
     - 126, 102, 102
     - 11.02, 8.92, 4.46
   * - AO21x1
     - 63
     - 5.51
   * - AOI21x1, OAI21x1, OA21x2, XOR2xp5, XNOR2xp5, BUFx4
     - 39 each
     - 4.55, 4.55, 3.98, 5.12, 5.12, 3.98
   * - TIELOx1
     - 39
     - 1.71
   * - Total
     - 666
     - 58.92

.. list-table:: Distance from each register to its nearest cluster, Manhattan (run 19)
   :header-rows: 1

   * - Unit
     - Registers
     - Median (um)
     - Largest (um)
   * - ``u_merge``, ``u_output``
     - 2,403, 1,102
     - 8.3, 11.5
     - 21.2, 19.3
   * - ``u_input``, ``u_separator``, ``u_queue``
     - 643, 993, 502
     - 11.1, 9.8, 11.3
     - 47.3, 27.4, 22.3
   * - ``u_sequencer``
     - 621
     - 9.3
     - 17.9
   * - ``g_lane[0]`` to ``g_lane[2]``
     - 952 each
     - 16.6, 19.7, 21.0
     - 36.8, 32.3, 37.1
   * - ``u_preprocessor``, ``u_interpolator``
     - 7,394, 1,146
     - 17.1, 15.8
     - 39.4, 32.4
   * - ``u_memory``, ``u_writer``
     - 1,030, 613
     - 18.9, 16.3
     - 33.7, 32.1

The spares hold no flops, so the eight chains keep their 19,305 flops (2,413 to 2,414 each) and the scan
shift check runs as before. The placed utilization rose from 64.94% to 65.08%.

The port-register clock step now prints the registers that its estimate finds late in each round and
stops after a round that leaves them as they were. On the base it found two and grew their buffers,
and the next round found none:

::

   clock tree: round 0, port register u_input.transfer_seen$_SDFF_PP0_ 16.7 ps after the mean
   clock tree: round 0, port register u_output.out_valid$_DFF_P_ 19.1 ps after the mean
   clock tree: 2 port registers over 15.0 ps after the mean of 299.9 ps, 2 buffers one size larger
   clock tree: 0 port registers over 15.0 ps after the mean of 299.9 ps, 0 buffers one size larger

The clock report names every port register later than half its 30 ps window after the mean.

Run 19: the base signed off
---------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a clean checkout of commit 4a30009, with an empty
build folder, took 2 h 11 min at a peak of 18.1 GB for the make and its children. It rebuilt release
1.0, built both levels (``mimo_demod`` with release 2.0's MD5, and the base), and ended with SIGNOFF PASS
on both (29 checks each) and 22 of 22 steps passing, the own checks of both levels and the base's spare
report among them::

   SIGNOFF PASS mimo_demod: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mimo_demod_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   22 passed, 0 failed

.. list-table:: The base against release 3.0 at sign-off
   :header-rows: 1

   * - Figure
     - 3.0 (run 18)
     - Base of 3.1 (run 19)
   * - Final DEF MD5
     - 9f005a77938269bc1dd8464c3339a399
     - e82d9b2691732f650ee1399a4a080dd0
   * - Setup at SS, hold at FF
     - +8.1 ps, +4.7 ps
     - +13.4 ps, +6.7 ps
   * - Power on the workload, static IR drop
     - 26.9 mW, 0.57%
     - 27.9 mW, 0.61%
   * - Placed cells, SLVT share
     - 110,791, 17.0%
     - 111,709, 15.8%
   * - Cell area, utilization
     - 16,907 um2, 67.2%
     - 17,024 um2, 67.5%
   * - Port registers from the mean clock arrival at SS (own clock report)
     - within 25.1 ps
     - within 10.9 ps, none later than 15 ps
   * - drc windows sampled, rtl points on random simulation
     - 94 of 468, 2,532
     - 94 of 468, 2,532

The power rose by 1.0 mW with the base's own placement and tree; the spares' inputs are tied and
draw leakage alone.

Release 3.0 rebuilt
-------------------

``make check-release-3.0`` rebuilt commit 17929c5 under build/releases/3.0 in 25 min 54 s at four
threads::

   release 3.0: build/mimo_demod_compact/11_final.def of commit 17929c5be6341c31df08c5914c946f1c698c155b has MD5 9f005a77938269bc1dd8464c3339a399

The function change and the numerics run on the base
-----------------------------------------------------

The model clamps only the LLR (``clamp_llr``), and ``sat()`` keeps its range for every other narrowing.
The case generator adds 31 data cells of a flat 256QAM channel at three LLR scales to the numerics case,
and stops unless every value lands in every rounding instance and pair slot. It printed (LLRs before
the clamp, pair slots 0 to 3):

.. list-table::
   :header-rows: 1

   * - Value
     - A even
     - A odd
     - B even
     - B odd
   * - -33
     - 2 2 1 1
     - 2 4 1 3
     - 2 1 1 2
     - 1 2 2 1
   * - -32
     - 1 1 1 1
     - 1 2 1 2
     - 2 1 1 1
     - 1 2 1 3
   * - -31
     - 1 1 1 1
     - 1 1 1 1
     - 1 1 1 1
     - 1 1 1 1
   * - +31
     - 1 1 1 1
     - 1 1 1 1
     - 1 1 1 1
     - 3 3 1 2
   * - +32
     - 1 1 1 1
     - 1 2 3 3
     - 2 1 1 1
     - 1 1 1 3

On the base's RTL (``make numerics`` with the RTL of 4a30009) and on its synthesis netlist the numerics
run fails, as it must::

   BENCH FAIL: 10 error(s), first: output 33: tag 0058024 data 00051f8197df000000001000, expected tag 0058024 data 00051f8597df000000001000

which is stream 2's LLR 3 at -32 where -31 is expected. At the head it passes on the RTL (715 outputs
checked) and on the head's synthesis netlist, and the bench passes its twelve runs. Every other case
held LLRs of -32, so their expected files changed in those LLRs alone. At the head, coverage is 100%
of lines and 97.6% of branches, and 27 of 30 mutants and 19 of 20 in control logic are caught, with
the four known survivors (8, 11, 27, 109) answered by their unit proofs.

The patch on the base
---------------------

scripts/map_llr_patch.tcl gives each of the 80 cells the nearest free spare of its kind to the register
that it serves (median 1.6 um, largest 3.1 um). flow/patch_connections.tcl makes the 256 connections on
the base's database and removes the wiring of the 181 nets whose pins changed: the 80 new nets, the 96
register input nets that the cells read or leave, and the tie nets of the four clusters. A scratch
session from the DEF holds the other 122,225 nets as special wiring and routes the 181 (flow/route_held.tcl),
and scripts/splice_routes.py takes only their entries into the patched DEF::

   route: 122225 nets held as special nets, 122166 of them with 2490143 shapes
   route: 0 violations after detailed routing of the patch nets
   route: every held net has its wiring as before
   route: 0 violations in the whole layout
   splice: 181 patch nets routed from build/mimo_demod_compact/13_held_route.def, 122225 other nets the same in both DEFs

Sign-off's frozen check on the patched layout (start: the base's final DEF) passed all seven items with
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted``
181, the patch's list.

.. list-table:: The LLR register inputs before and after the patch (``make patch-paths``, extracted, one corner a session)
   :header-rows: 1

   * - Corner and check
     - Base (ps)
     - Patched (ps)
   * - SS setup, bit 0
     - +291.0
     - +210.8
   * - SS setup, bits 1 to 5
     - +277.1
     - +270.3
   * - FF hold, bit 0
     - +32.6
     - +41.9
   * - FF hold, bits 1 to 5
     - +32.6
     - +34.2

The masks of the patched GDS against the base's, top cell by top cell (``make compare-gds-layers``, a
measurement):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes or vias in the base
     - Removed
     - Added
   * - M1, M2, M3
     - 35,870, 480,674, 426,578
     - 85, 436, 264
     - 144, 755, 667
   * - M4, M5
     - 167,446, 121,223
     - 47, 2
     - 352, 291
   * - M6, M7
     - 45,940, 20,279
     - 0, 0
     - 105, 37
   * - V1, V2, V3
     - 361,899, 523,397, 202,362
     - 304, 260, 75
     - 417, 703, 409
   * - V4, V5, V6
     - 115,490, 48,959, 38,167
     - 4, 0, 0
     - 201, 125, 73
   * - M8, M9, V7, V8, cell instances
     - 16, 24, 368, 192, 525,808
     - 0
     - 0

So the masks of M1 to M7 and V1 to V6 differ from the base's, and those of M8, M9, V7, V8 and every
layer inside the cells do not.

Run 20: the head
----------------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a clean checkout of commit 11818e0 rebuilt release
1.0, synthesized the new RTL and laid out ``mimo_demod`` with spares, and beside them rebuilt the base
from 4a30009 (``check-release-3.1-base``: MD5 e82d9b26..., as signed off) and applied the patch (final
DEF c664cc2024596ae84c32bd56dcbd0841, the same as on the working build). Every own check of both levels
passed, among them the clock report on the patched layout (port registers within 10.8 ps of the mean at
SS, the SRAMs 22.9 to 92.0 ps ahead and inside their windows, as on the base, since no clock wire moved).

Both whole sign-offs failed, for two causes. The machine's disk filled up while ``mimo_demod``'s drc
wrote its windows, which stopped that sign-off and the derivative's next to it (``No space left on
device``); a CI run, build copies and scratch layouts had filled it, and we cleared 50 GB. The
derivative's sign-off also showed a fault of ours: its netlist reader refused the reference netlist,
because the derivation named the patch's NAND2 and inverter like the nets they drive
(``patch_path0_llr0_nonzero``). Commit d75cc54 names the cells apart; the connections and the layout
are unchanged. In the same checkout at d75cc54, ``make signoff-step STEP=gds`` rebuilt the reference,
and ``make signoff-command LEVEL=mimo_demod_compact SIGNOFF_FLAGS=--record`` passed in 40 min::

   PASS  equiv        6 of 6 items passed, 606 s
   PASS  frozen       7 of 7 items passed, 737 s
   figures: ... power_mw=27.942 period_ns=0.909 setup_slack_ns=0.013156 hold_slack_ns=0.006744 ...
   SIGNOFF PASS mimo_demod_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equiv proved 19,313 of 19,313 registers' next states and 123 of 123 outputs against the reference, with
no undecided point, and ``make patch-equivalence`` proved the reference equal to the head's RTL
(``EQUIVALENT``, 7 min 27 s). The frozen check gave ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0 and ``nets_rerouted`` 181, the patch's list, with M8 and M9
unchanged. The rtl check rests 2,529 of 59,158 compare points on random simulation. Release 3.1 against
its base at sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 19)
     - 3.1 (run 20)
   * - Setup at SS, hold at FF
     - +13.4 ps, +6.7 ps
     - +13.2 ps, +6.7 ps
   * - Power, IR drop
     - 27.94 mW, 0.61%
     - 27.94 mW, 0.61%
   * - Placed cells, cell area, utilization
     - 111,709, 17,024 um2, 67.5%
     - 111,709, 17,024 um2, 67.5%
   * - Wire length
     - 951,857 um
     - 952,301 um

The drc run sampled 94 of 468 windows. Of the five 10 um squares of the die that hold the patch's new
wiring (``make compare-gds-layers DRC_WINDOWS=...``), three have wiring inside a sampled window (220 to
230 x 120 to 130 um, 230 to 240 x 90 to 100 um and 230 to 240 x 100 to 110 um), and two do not (220 to 230
x 130 to 140 um and 230 to 240 x 110 to 120 um). The router reported no violation in the whole layout
after the patch was routed.

The views of 3.1 (``make views LEVEL=mimo_demod_compact``) come from the patched layout: 221 pins as in
the DEF, model port times within 6.29 ps (SS) and 2.56 ps (FF) of the block's, and the comparison with
release 3.0's abstract (written by its rebuild) passed on outline and all 221 pins, supply straps
included. The copies with ``llr_valid`` moved fail both checks. The netlist handed off is the patched
one.

``mimo_demod`` at the head passed its layout and own checks in run 20 (109,545 cells, SLVT 13.7%, port
registers within 18.5 ps of the mean); its whole sign-off is in runs 21 and 22 below. CI (.ci/run from a clean clone) passed 13 of 13 at commit 99c264f in 27 minutes; an earlier
attempt at the same commit failed its later steps on the same full disk.

Release run
-----------

``signoff run signoff/mimo_demod_compact.toml --release`` on the same layout (DEF c664cc20...), with the
record of run 20 committed and tb/pending empty, passed in 34 min with nothing open::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mimo_demod_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 3.1 is that layout, built by commit d75cc54.

``mimo_demod`` with spares
--------------------------

``mimo_demod`` at the head is laid out from the new RTL with spares by the same plan. Its first layout
missed setup by 44.9 ps at the flow's final report. Placement repair had already left ``llr_valid``
93.6 ps short, because its buffering step was taken back: a cluster of the merge group stood 12 um from
the east edge, on the sites beside ``u_output.out_valid``, and another beside the ``llr_valid`` pin. The
same layout without spares, and the base RTL with spares, each met the same step with +43 ps. We keep
clusters 20 um inside the core (``spare_edge_margin``), where the port registers and their buffers stand;
placement repair then ended at +43.6 ps. The derivative's base keeps its clusters as laid out (margin
0). Its 41 clusters hold 574 spares.

Run 21: the head's ``mimo_demod`` misses its sign-off
-----------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a clean checkout of commit 3b4b343, with an empty
build folder, took 2 h 06 min; the largest process peaked at 20.8 GB. It rebuilt release 1.0 (MD5
d91a78b9...), the base of 3.1 (MD5 e82d9b26...) and its patch (DEF c664cc20..., as in run 20), and laid
out ``mimo_demod`` again to run 20's DEF (6ce63f7f...). Every own check of both levels passed. The
derivative's whole sign-off passed (29 checks, setup +13.2 ps, hold +6.7 ps, as in run 20), and
``mimo_demod``'s failed on two checks (22 passed, 1 failed)::

   FAIL  slack        35 of 36 items passed
   FAIL  drc          3 of 4 items passed
   SIGNOFF FAIL mimo_demod (not signed off): 27 passed; failed: drc, slack; ...

- ``setup/func/SS``: -7.2 ps from ``llr_ready`` to ``u_output.read_pointer[3]``, four endpoints, 21.7 ps
  in all; TT +50.4 ps, FF +83.8 ps. The input budget counts from the reference register, clocked at
  367.2 ps at SS, and ``read_pointer``, behind its own gate ``u_output.u_gate_read``, was clocked at
  299.5 ps, so the path lost 67.7 ps to its own capture clock. Its logic (input buffer, OA21, three
  inverters, AO332) took 145.7 ps. The flow's last stage read the same path at -4.3 ps. The paths that
  ``read_pointer`` launches, to the FIFO's tag gates, kept 119.7 ps and more on the flow's extraction.
- ``rule/V0.M1.AUX.3``: one marker at (244.43, 103.28) um, in one of the 107 windows that the drc run
  sampled. The router had run M1 along the A2 finger of ``u_merge._16383_`` (OAI22x1) on both sides,
  over the finger's V0 cut (net ``net777``). The eco stage's test found M1 only where it crosses a pin
  at right angles, and so missed it.

Both are fixed in the eco stage (commit 8347bbf). Where a register that an input port reaches misses
10 ps at SS on extracted wires, behind a clock gate whose registers keep 60 ps on their own launched
paths, the gate gets a BUFx4 ahead of its clock pin, placed alone and routed. And a net whose M1
touches one of its pin fingers on both sides of the finger's cut is routed again on M2 to M7, as a
crossing is; the cuts come from the cells' GDS (``scripts/cell_cuts.py``). On run 21's routed database
the stage put one buffer ahead of ``u_output.u_gate_read`` and ended at +10.5 ps setup and +5.4 ps hold
(against -4.3 and +5.4 ps). On run 21's eco database the new test flagged ``net777`` alone. 7,462 nets
have M1 against a finger on one side only, which had no marker in the drc run's windows.

The same test on release 3.1's patched layout flags one net: the patch's routing crosses the A2 pad of
the unused spare ``spare_llr_4_AOI21x1_1`` with M1 of its tie net ``spare_llr_4_low`` at about (235.2,
107.05) um, 33 nm beside the pad's cut. The base has none, since the eco stage routed such nets again
and the patch stage does not run that test. The spot lay in none of the 94 windows of run 21's drc run
on 3.1, and whether the deck marks a crossing that far from the cut was not checked. It stays an open
item of 3.1.

Run 22: the head signed off
---------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a clean checkout of commit 8347bbf, with an empty
build folder, rebuilt release 1.0 (MD5 d91a78b9...), the base of 3.1 with its signed-off MD5
(e82d9b26...) and the patch (DEF c664cc20..., as in runs 20 and 21), and laid out ``mimo_demod`` with the
new eco stage (final DEF 9e941160b510fdcf1d1ba600dec8f13f). The stage buffered ``u_output.u_gate_read``
once, as on run 21's database, flagged 99 nets in its first M1 round and none in its second, and ended at
+10.5 ps setup and +5.4 ps hold. Both whole sign-offs passed, and so did every own check of both
levels: 23 of 23 steps in 2 h 06 min, the largest process at 17.5 GB::

   SIGNOFF PASS mimo_demod: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mimo_demod_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   23 passed, 0 failed

The derivative's figures are those of runs 20 and 21 (setup +13.2 ps, hold +6.7 ps, 27.94 mW);
runs/signoff.csv holds both levels' figures of this run.

CI (.ci/run from a clean clone with an empty HOME) passed 13 of 13 steps at commit 97c8caa, which
records this run, in 26 minutes.

.. list-table:: The head's ``mimo_demod`` at sign-off (run 22, commit 8347bbf)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS
     - +5.1 ps, ``llr_ready`` to ``u_output.out_tag[24]``; the ``read_pointer`` paths now pass
   * - Hold at FF
     - +4.8 ps
   * - Power on the workload, IR drop
     - 27.93 mW (TT, SRAMs at their typical estimate), 0.48% VDD and 0.45% VSS
   * - Cells
     - 94,487 synthesized, 109,498 placed, cell area 16,946 um2, utilization 56.4%
   * - SLVT share
     - 13.69% (own check)
   * - Port registers against the mean clock arrival
     - within 23.6 ps at SS (``u_output.out_valid``, -23.6 ps), all modes and corners within 30 ps
   * - SRAM clock advance
     - 59.3 to 97.1 ps at SS, all inside their windows
   * - Equivalence with the synthesis netlist
     - 19,313 of 19,313 registers' next states and 123 of 123 outputs
   * - drc
     - no marker of a rule that stock blocks do not break, in the 107 windows sampled
   * - Coverage, mutants
     - 100.0% lines, 97.6% branches; 27 of 30 and 19 of 20 caught

``mimo_demod`` at the head is not a release. Its setup margin at sign-off (+5.1 ps) is the thinnest of
the signed-off layouts, and sits on an input port path whose budget counts from the reference register.

Registers that hold one value
-----------------------------

Synthesis keeps every register, so registers whose value never changes in operation stay in the
netlist. ``make constant-registers`` ran the twelve bench runs on the head's synthesis netlist with a
probe on every flop's output from 20 cycles after each reset release (4 min 27 s at four threads). 42 of
19,305 flops never changed in any run. This is a measurement on the bench's stimuli, not a proof: a
register that the bench never moves counts as constant.

.. list-table::
   :header-rows: 1

   * - Registers
     - Constant bits
     - Why, as far as the names tell
   * - bit 1 of ``lower_square_i4``, ``lower_square_q4``, ``upper_square_i2``, ``upper_square_q2`` in each lane
     - 12
     - a square is 0 or 1 modulo 4 (run 16 saw two of them at a lane adder)
   * - bit 1 of seven squares in the preprocessor, top bit of ``g00_high``, ``g00_low``, ``g11_high``, ``g11_low``
     - 11
     - squares, and the Gram diagonal is never negative
   * - column counters' bits 12:11 (``u_input.prime_record_column``, ``u_interpolator.in_column`` and ``window_column``, ``u_separator.in_column``), ``u_input.cells_in_block[7:5]``, ``u_sequencer.start_lane[2]``, ``u_sequencer.remaining[8]``
     - 13
     - the largest FFT size and three lanes, or limits that the bench does not reach
   * - ``u_input.cfg_last_column[0]``, ``u_input.cfg_sign_pattern[0]``, ``u_interpolator.read_stale``
     - 3
     - stimuli that the bench does not send
   * - ``u_reset.sample``, ``u_reset.reset``
     - 2
     - the reset synchronizer, constant only outside reset, and needed

The first two groups are constant by construction and are the open item for the next base respin; the
others need a review of their unit before any is removed.

Open items
----------

- The 40 flops above, reset synchronizer aside, are an open item for the next base respin.
- Release 3.1's patched layout keeps one M1 crossing of a spare's pin on its tie net (run 21 above),
  outside the drc windows, not checked by the deck.
- The head's ``mimo_demod`` signs off with +5.1 ps of setup (run 22), on an input port path.
- The patch uses the LLR registers' own input nets, so a second change at the merge can use the 68
  spares of those four clusters that the patch left free.
