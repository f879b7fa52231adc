First full pass to GDS and sign-off
===================================

Run 4 took commit 50ef6db (the RTL of run 3) through the whole flow: repair at placement, the clock
tree with the SRAMs tapped ahead of their registers, setup and hold repair at both corners, routing on
M1 to M7, fill and GDS. The sign-off command then ran in full on its final DEF and GDS (a copy of them,
so that later builds could not change the files under the run).

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - TNS (ns)
     - Worst hold (ps)
     - Other
   * - Repair at placement
     - +98.1
     - 0
     - not timed
     -
   * - Clock tree, repaired at SS and FF
     - +17.0
     - 0
     - +10.0
     - insertion about 300 to 370 ps, skew about 50 ps
   * - Global route, repaired
     - -48.4
     - -2.74
     - +6.7
     - no overflow
   * - Final (router's extraction)
     - -39.5
     - -1.06
     - +9.4
     - 0 router violations after 7.5 minutes on eight threads

The final layout holds 115,608 cells, 12.5% of them SLVT (limit 28%), and every one of the 7,314 slice
registers lies inside its region. The SRAM clocks run ahead of their launching registers by 68 to 104
ps at SS and 32 to 67 ps at FF (the plan asks about 90 and 45): the north row, tapped on the same leaf
as the south row, sits about 35 ps short of the plan.

Sign-off
--------

These passed: lock, design, bench, coverage (99.5% of lines, 96.0% of branches), mutants (27 of 30 and
20 of 20), gatesim on the synthesized and final netlists, size, equiv, rtl, structure, placement,
macros, grid, power, ir, parasitics, corners, electrical, sdc, constrained and exceptions. Hold passed
in both modes at FF, and every check in shift mode passed. Antenna has nothing to judge on ASAP7.

What failed, from the report:

.. code-block:: text

   FAIL  slack     setup/func/SS: -0.02818 ns, u_preprocessor.u_det_reciprocal.inverse[11] to
                   u_preprocessor.u_lane.ratio_high[23]; 38 of 42094 endpoints miss, by 0.4201 ns in all
   FAIL  clocks    slew/func/TT: 63.029 ps (at most 60), g_lane[3].u_lane.minima[250]/CLK;
                   104 of 20382 pins over (the same in shift)
   FAIL  crossings reset/rst_n#2: an entry for rst_n in shift mode, which sign-off does not search
   FAIL  drc       gds/cells: 851548 cells differ between the GDS and the database (fillers not at
                   their place), and front-end rules (ACTIVE, LIG, LISD, M1) in the east of the die
   FAIL  lvs       gds/cells: the same difference, so the connections were not traced

Diagnosis and next fixes:

- The GDS does not hold the fillers where the database has them, and the front-end markers lie where
  the fillers are densest, so the streaming step is the first suspect for both drc and lvs. The
  routing itself is clean by the router's checker.
- Setup misses by 28 ps on the preprocessor's determinant-reciprocal to lane-parameter product, a
  product with one register cut; the sign-off extraction is about 12 ps worse than the router's.
- Clock-pin slew at TT reaches 63 ps on 104 lane register pins, where ASAP7's limit is 60: the leaves
  in the lane regions are loaded too heavily.
- The crossing entry for shift mode was wrong and is removed; the reset entry of the functional mode
  passed.

The project's own checks on this layout: scan shift through all eight chains of the final netlist
passed, the four-state simulation passed (it watched only the 23 clock gates still of the ICGx1 size,
of 260, since repair resized the rest), the SLVT share passed, the slice-region check passed, and the
clock report failed on 58 register clock pins without a clock arrival in its own timer session and on
the 73 ps clock-pin slew at its typical corner.

A second whole run on the same layout, with the shift-mode crossing entry removed, wrote the main
figures to runs/signoff.csv (``--record``) and passed 24 checks, with slack, clocks, drc and lvs open
as listed in the pending file.

Run 5 (partial sign-off)
------------------------

The flow was then changed at the causes above: the GDS stream now reads the cell LEFs, so flipped cells
keep their rows; the SRAMs get buffers of their own from the ungated tree; a repair runs after global
route; and the slice density fell from 0.6 to 0.4 against 405 overflowing edges at the seam between the
lanes and the merge. Sign-off run with ``--only slack,clocks,electrical,routing,drc,lvs`` on that layout
(118,617 cells, 19.4% SLVT): setup +14.6 ps at SS, hold +9.6 ps at FF, clock-pin slew 50 ps at TT,
routing and lvs pass. Open: three DRC markers of V0.M1.AUX.3 (router wire on M1 at a cell's via, with
116 of 580 windows checked), three pins of one merge net over the 320 ps slew limit (380 ps at SS), and
the north SRAM row 46 to 52 ps ahead at SS against about 90.

Run 6 (whole sign-off, SIGNOFF PASS)
------------------------------------

Each of the three DRC markers of run 5 sat where the router ran M1 straight across a finger of one of
the net's own cell pins, as a jog between two M2 tracks (for example net ``u_first._1911_`` at
137.28, 172.12 um, from one VIA12 at 172.071 um to the next at 172.143 um, across the output finger of
its driver). The V0 cut under the finger then no longer has M1 edges flush with it. Detailed routing
on M2 to M7 for every net, tried first, left five spacing markers at the lane and merge seam after 17
rounds. The flow now keeps M1 and adds a stage after detailed routing that searches the routed design
for such crossings and routes those nets again on M2 to M7. On run 5's routing the search found 103
nets, the three nets of the markers among them, and on run 6's 93, with none left after one reroute.

The slew misses came from merge nets that detailed routing lengthened after the last repair on the
global routes. That repair now keeps 25% of the limit in hand instead of 10%, which put 201 buffers
in place of a few. The new stage also repairs setup, hold and slew on extracted wires, and routes
and extracts each change again.

.. list-table::
   :header-rows: 1

   * - Stage (run 6)
     - Worst setup (ps)
     - TNS (ns)
     - Worst hold (ps)
     - Other
   * - Global route, repaired
     - +3.6
     - 0
     - +9.2
     - no overflow
   * - Detailed route (router's extraction)
     - +4.0
     - 0
     - +9.7
     - 0 violations after 19.6 minutes on eight threads, no pin over a limit
   * - Repair on extracted wires
     - +11.5
     - 0
     - +10.2
     - 93 nets routed again off the pins' M1

The whole sign-off on this layout (commit dbacbae, ``make signoff`` with ``SIGNOFF_FLAGS=--record``)
passed every check and wrote runs/signoff.csv:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1020 s
   PASS  lvs          7 of 7 items passed, 1065 s
   PASS  electrical   13 of 13 items passed, 1179 s
   PASS  slack        36 of 36 items passed, 1185 s
   PASS  clocks       10 of 10 items passed, 1725 s
   figures: ... cell_area_um2=18186 wire_length_um=1.0709e+06 power_mw=51.749 period_ns=1
            setup_slack_ns=0.013509 hold_slack_ns=0.009586 ...
   SIGNOFF PASS mimo_demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +13.5 ps at SS (``llr_ready`` to the output register) and hold +9.6 ps at FF. Clock-pin slew
is 49.5 ps at TT, port registers lie within 27.4 ps of the mean arrival, the static IR drop is 0.59%,
and the workload draws 51.7 mW (estimate, since the SRAM has a typical view only). The layout holds
118,691 cells, 19.3% of them SLVT, at 56.9% utilization, and no slice register lies outside its
region. The drc check ran the deck on 116 of the 580 windows of the die, as it does for a die of this
size, and a partial run on the same layout with another draw of windows (``--seed 2``) passed too. The
own checks in ``make signoff`` passed: SLVT share, slice regions, the clock report in both modes,
the scan shift through all eight chains and the four-state simulation. The four-state check then
watched only the 20 clock gates of the ICGx1 size; run again on the same netlist after the bench was
extended, it watched all 260 and passed, and it fails on a wrong count of gates (259).

Open after run 6: the north SRAM row is clocked 46 to 52 ps ahead of its launching registers at SS and
25 to 30 ps at FF, against about 90 and 45 in the plan, because every SRAM tap lies on the south row's
tree net. The layout was built with eight threads, while ``make`` runs four by default.

Run 7 (whole sign-off, SIGNOFF PASS)
------------------------------------

Every SRAM tap of run 6 lay on the south row's tree net, and the north row, farthest from the clock
root, came out about 40 ps short of the planned advance. The taps of that row must come from nets
near the root, 60 to 100 um away. A trial with one large buffer driving the whole branch reached 71
to 98 ps at SS but -15 to 21 ps at FF, because the wire delay stayed the same at FF while the tree got
faster. The branches are now repeated every 40 um, and the tap search counts the buffers of the
branch. The clock tree stage moved every other path too, and global routing ended at -52.3 ps after
its repair (run 6: +3.6 ps). The repair on extracted wires brought it back.

.. list-table::
   :header-rows: 1

   * - Run 7
     - Worst setup (ps)
     - TNS (ns)
     - Worst hold (ps)
     - Other
   * - Clock tree, repaired at SS and FF
     - +7.4
     - 0
     - +9.9
     -
   * - Global route, repaired
     - -52.3
     - -2.74
     - +9.2
     - no overflow
   * - Detailed route (router's extraction)
     - -38.6
     - -1.31
     - +9.6
     - 0 violations, one pin over its slew limit
   * - Repair on extracted wires
     - +11.3
     - 0
     - +10.2
     - two rounds kept; 102 nets routed again off the pins' M1, then 3, then 1

SRAM clock advance over the launching registers, by the own clock report on the extracted layout:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Run 6, SS (ps)
     - Run 7, SS (ps)
     - Run 6, FF (ps)
     - Run 7, FF (ps)
   * - h00_b0, h00_b1
     - 72, 76
     - 73, 74
     - 50, 52
     - 49, 50
   * - h01_b0, h01_b1
     - 91, 90
     - 92, 94
     - 63, 61
     - 64, 68
   * - h10_b0, h10_b1
     - 52, 50
     - 63, 91
     - 30, 29
     - 50, 62
   * - h11_b0, h11_b1
     - 46, 46
     - 102, 97
     - 25, 25
     - 72, 70

The layout was built by ``make gds`` at its default of four threads, and gave the same final DEF as
the trial build of the same commit. The whole sign-off on it (commit d1ee0ab, ``make signoff`` with
``SIGNOFF_FLAGS=--record``) passed and wrote runs/signoff.csv:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 752 s
   PASS  electrical   13 of 13 items passed, 1047 s
   PASS  slack        36 of 36 items passed, 1054 s
   PASS  clocks       10 of 10 items passed, 1539 s
   PASS  routing      6 of 6 items passed, 1923 s
   figures: ... cell_area_um2=18081 wire_length_um=1.073e+06 power_mw=51.614 period_ns=1
            setup_slack_ns=0.018247 hold_slack_ns=0.009474 ...
   SIGNOFF PASS mimo_demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +18.2 ps at SS (inside the pivot reciprocal) and hold +9.5 ps at FF. Clock-pin slew is 43.8 ps
at TT, port registers lie within 27.4 ps of the mean arrival, the static IR drop is 0.60%, and the
workload draws 51.6 mW (estimate). The layout holds 118,033 cells, 13.2% of them SLVT, at 56.7%
utilization. The own checks in ``make signoff`` passed, the four-state check watching all 260 clock
gates.

Still open: h10_b0 is 63 ps ahead at SS, although its branch already starts on the root net, and
h00_b0 and h00_b1 are 73 and 74 ps ahead, just outside the 15 ps that the flow aims for. At FF every
SRAM is 49 to 72 ps ahead, more than the 45 ps of the plan, which adds hold margin at the SRAM inputs
and costs setup only on the registers beside their pins. Not checked: the drc check ran the deck on
116 of the 580 windows, and the rtl check rests 2,699 of its 62,502 compare points on random
simulation rather than a proof. The equivalence check of the final netlist is a full proof.
