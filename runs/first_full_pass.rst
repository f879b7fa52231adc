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
the north SRAM row 46 to 52 ps ahead at SS against about 90. The pending list still describes run 4
until a whole run on this layout records its figures.
