Release 3.0: the compact derivative
===================================

Release 3.0 is ``mimo_demod_compact``, a second level of the top module ``mimo_demod`` for an SoC slot
16% smaller: the RTL, function, clock, modes, port budgets and limits of release 2.0 in a die of
250.668 x 175.500 um (43,992.2 um2) against 52,351.9 um2. Both levels are built from one head and one
synthesis. The derivative's settings file (flow/levels/mimo_demod_compact.tcl) changes the outline, the
pin file, the densities, the port hold margin and three repair settings, and nothing else.

Release 2.0 at the head
-----------------------

Every change to the shared scripts is either a setting that is off for ``mimo_demod`` or a loop that
only runs further on the derivative's layout. ``make check-head-2.0`` built ``mimo_demod`` at the head
three times during this work, the last with the scripts of commit 6ce83b3, and each final DEF came
back with release 2.0's MD5::

   head: build/mimo_demod/11_final.def has MD5 91641ece297c0050890f56cef265cb97

``make check-release-2.0`` rebuilt release 2.0 from its own commit (6713482) under build/releases/2.0
in 16 minutes at four threads, with the same sum.

Run 16: the first layout of the derivative
------------------------------------------

``make gds LEVEL=mimo_demod_compact`` at four threads from the shared synthesis, before any tuning, in
about 20 minutes. The trial took the widest die that the goal allows. Two SRAMs of 84.0 um and their
inner halos need 171.0 um, which is 634 rows of 0.27 um (171.18 um), and with the 2.16 um margins the die
is 175.50 um high. 44,000 um2 then allows 250.71 um of width, and the widest core on the 0.054 um site
grid under that is 4,562 sites (246.348 um), a die of 250.668 um and 43,992.2 um2. A narrower die would
start above the 63.4% band and leave less room at the seam, and this one routed without overflow, so
the width stayed as the figures in the derivative's settings. The floorplan started at 63.4% (cells 15,491.0 um2 and SRAMs 11,235.8 um2 on a
core of 246.348 x 171.180 um), and the SRAM rows stand 3.168 um apart. The floorplan check passed on
the placed design:

::

   PASS  outline: starting utilization 63.38%, 63.4% +- 0.3 points
   PASS  outline: placed utilization 64.94% with taps and repair, placement density 0.70
   PASS  SRAMs: 3.168 um between the rows, no horizontal channel (3.000 to under 3.270 um)
         placement: density outside the slice regions 55.8%, 10769.1 um2 of cells on 19313.9 um2 of rows less taps
         placement: legalizer displacement of 94660 cells, mean 0.58 um, largest 63.75 um (rebuffer4935), Manhattan

The regions at a slice density of 0.55 came out at 56.5%, 55.9%, 56.2% (lanes) and 57.5% (merge),
and the logic outside them at 55.8%, as planned. Release 2.0's placed design reads 44.8% outside
and about 41% inside with the same check.

Global routing had no overflow on any layer and used 22.4% of the resources (M3 30.9%, M4 25.1%),
against 18.5% in 2.0. The congestion map (doc/images/compact_congestion.png, ``make congestion-map
LEVEL=mimo_demod_compact``) has 0.37% of the die in full cells of the heat map, and its tightest 10 um
windows lie on the seam between the lanes and the merge, 91.9% at (220, 70) um and 91.8% at (210, 70)
um. The same script on 2.0's layout finds 0.30% and 89.0% at (250, 80) um, also on that seam.

Worst path of each class at SS at global route, before and after the repair there (flow/path_classes.tcl):

.. list-table::
   :header-rows: 1

   * - Class
     - 2.0, run 14 (ps)
     - 3.0, run 16 (ps)
     - Worst path of run 16 before repair
   * - ``llr_ready`` to its flops
     - -10.1 / -7.2
     - +17.0 / +17.1
     - ``llr_ready`` to ``u_input.transfer_seen``
   * - output flops to ``llr_*``
     - +55.4 / +27.1
     - +4.1 / +16.8
     - ``u_output.out_valid`` to ``llr_valid``
   * - ``fft_*`` inputs
     - +77.1 / +78.7
     - +65.3 / +107.0
     - ``fft_data[32]`` to ``u_input.slot0_data[32]``
   * - ``fft_ready``
     - +242.3 / +240.6
     - +200.4 / +201.5
     -
   * - register to register
     - -99.5 / -12.9
     - -98.6 / -3.2
     - ``u_merge.g_path[1].part_low[34]`` to ``carry[26]``
   * - SRAM read
     - +614.2 / +613.1
     - +589.0 / +589.0
     -
   * - SRAM input
     - +247.3 / +224.8
     - +235.0 / +234.4
     - ``u_writer.writer_request`` to ``u_sram_h01_b1`` ``addr_in[4]``
   * - SRAM gate enable
     - +157.7 / +129.8
     - +215.9 / +208.0
     - ``u_writer.writer_request`` to the enable of ``u_sram_h11_b0.u_gate``
   * - scan ports in func
     - +93.7 / +182.7
     - +180.7 / +177.7
     -

The shorter die helped the SRAM gate enables and ``llr_ready``, and the denser merge cost the ``llr_*``
outputs. The router closed the layout at +10.6 ps setup and +7.2 ps hold after the repair on extracted
wires, with 110,215 placed cells and 19.5% of them SLVT (cap 28%).

The tree stage kept each SRAM gate (ICGx4) beside its pin as in 2.0. The derivative's tree is
shallower (mean insertion 266.7 ps at SS on the final layout against 328.7 ps in 2.0), so every branch
starts at the root net and the north SRAMs get less advance: h10 9 to 11 ps and h11_b0 27 ps at SS,
where the south row gets 83 to 99 ps. The clock report's windows come from the slack of the read and
input paths, and every SRAM stayed inside its window at SS, FF and TT.

Three faults showed on run 16:

- Sign-off failed ``slack`` with -9.8 ps at SS on the paths from ``llr_ready`` to ``u_output``, where the
  router read +10.7 ps. The budgets count from the register nearest the mean clock arrival. The flow's
  stages chose it on the wires that they knew when they read the constraints (``u_merge.held_a[25]``)
  and sign-off on extracted wires (``u_merge.g_path[0].part_high[174]``), which the extracted tree
  clocks 19.3 ps later. Every other check of sign-off passed but the record, which had no row of the
  derivative yet (28 passed, power and area goals included).
- The clock report failed one item: ``FAIL  func slow: port registers within 30.0 ps of the mean,
  worst +34.7 ps (u_output.out_valid$_DFF_P_)``. Its clock path runs through two BUFx4 leaf buffers in a
  chain below a BUFx12 leaf, 97 ps for the last three stages.
- The FF view session, which now ends on its timing checks, read -3.9 ps of hold at two lane adders
  (``g_lane[0].u_lane.upper_square_q2[1]`` to ``upper_sum3[1]``, and lane 1), and the func constraints
  session the same -8.6 ps setup as sign-off. The views time the mode ``func``, where ``scan_en`` is
  held low. The router then takes inputs A and B of the FAx1, which come from two registers whose D is
  tied low (bit 1 of a square), as one signal switching together and times the arc 16 ps faster. The
  two never change in operation; the stages, with ``scan_en`` free, read +7.2 ps there and OpenROAD
  +12.2 ps.

Run 17: closure attempt 1
-------------------------

Each fault got a setting of the derivative, all in one run (commit 6ce83b3):

- ``port_budgets_extracted``: the eco stage extracts, reads the constraints again and then repairs,
  so the repair works to the reference that sign-off takes. It chose
  ``u_preprocessor.u_gram_delay.g_stage[0].stage_q[81]``, read -11.8 ps before the repair and +10.2 ps
  after its first round.
- ``port_clock_late`` of 15 ps: after the leaf sizes, the tree stage gives the first buffer below the
  trunk on the clock path of a port register clocked over 15 ps after the mean at SS the next size, up to
  four rounds. The log reads five such registers in each round and two buffers grown each time, so it
  did not converge on its own estimate; on the extracted layout every port register is within 25.1 ps.
- ``hold_repair_functional``: the eco stage repairs hold a second time with ``scan_en`` held at 0.

The eco stage then stopped once on a net (``u_merge._01533_``) that kept an M1 wire across a finger of
the INVx1 pin it serves after three reroutes, because the router took the same way into the pin each
time. The stage now mirrors such a cell in its row (R0 and MY, MX and R180 are both legal on the
symmetric site), which moves its pins, and routes its nets again; one cell was mirrored and no crossing
was left. On 2.0's layout the loop ends after its first round, as before.

Run 17 met 909 ps. ``signoff run --only slack,clocks,electrical`` read +8.1 ps setup at SS and +4.7 ps hold
at FF in ``func`` (+1,769.7 ps and +4.7 ps in ``shift``), and passed all three checks. The clock report
passed in ``func`` with every port register within 25.1 ps of the mean and every SRAM in its window, the
narrowest h11_b1 at FF, 13.2 ps above its input-hold bound. All five view sessions ended on their timing
checks and passed: FF model hold +5.1 ps, SS setup +21.5 ps.

.. list-table:: SRAM advance of run 17 from the clock report, ps
   :header-rows: 1

   * - SRAM
     - SS advance
     - SS window
     - FF advance
     - FF window
   * - h00_b0
     - 79.6
     - -28.1 to 149.3
     - 52.0
     - 16.6 to 164.7
   * - h00_b1
     - 81.2
     - -28.8 to 155.5
     - 53.4
     - 15.9 to 169.1
   * - h01_b0
     - 87.8
     - -23.2 to 142.7
     - 61.7
     - 20.0 to 159.7
   * - h01_b1
     - 92.2
     - -25.1 to 158.7
     - 65.5
     - 18.6 to 174.7
   * - h10_b0
     - 10.1
     - -66.7 to 148.8
     - 10.5
     - -3.1 to 160.3
   * - h10_b1
     - 6.3
     - -66.9 to 144.8
     - 8.2
     - -3.4 to 163.5
   * - h11_b0
     - 26.8
     - -38.8 to 144.7
     - 24.8
     - 10.7 to 157.4
   * - h11_b1
     - 56.8
     - -4.4 to 153.5
     - 42.0
     - 28.8 to 172.6

Views
~~~~~

``make views LEVEL=mimo_demod_compact`` on run 17's layout, then ``check-views``, ``compare-lef`` and the
two broken copies:

::

   views: timing model mimo_demod_SS.lib and mimo_demod_SS.spef, worst setup slack 21.5 ps, worst hold slack 21.6 ps
   views: timing model mimo_demod_FF.lib and mimo_demod_FF.spef, worst setup slack 99.3 ps, worst hold slack 5.1 ps
   views: timing model mimo_demod_TT.lib and mimo_demod_TT.spef, worst setup slack 75.0 ps, worst hold slack 12.0 ps
   PASS  timing at SS: 832 of 832 port times within 10.0 ps of the block, the largest difference 5.49 ps (llr_ready min rise required)
   PASS  timing at FF: 832 of 832 port times within 10.0 ps of the block, the largest difference 2.69 ps (llr_ready min rise required)
   PASSED: abstract comparison, 221 pins by edge and order as in the reference (77 west, 123 east, 19 south) on a 250.668 x 175.5 outline
   FAIL  edges: 1 pin on another edge or layer: llr_valid

Every view session ended on its timing checks and passed. The FF model gives ``llr_ready`` a hold of
113.2 ps (rise) and 107.9 ps (fall) at the smallest transitions, where the mean clock arrival at FF is
161.9 ps. The last line is the comparison of the copy with ``llr_valid`` on the west edge, which fails
as it must, as does ``check-views-broken``.

Run 18: make signoff from a clean checkout
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` in a clean clone of commit 17929c5 beside the
project's folder, with an empty build folder, took 1 hour 48 minutes. It rebuilt release 1.0 from its
commit beside synthesis and the two layouts, checked the head's ``mimo_demod`` against release 2.0,
then ran the two sign-offs one after the other in one lane and the own checks of both levels in the
other::

   mimo_demod: check-release-1.0 passed
   head: build/mimo_demod/11_final.def has MD5 91641ece297c0050890f56cef265cb97
   SIGNOFF PASS mimo_demod: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mimo_demod_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   21 passed, 0 failed

The derivative's final DEF (MD5 9f005a77938269bc1dd8464c3339a399) equals run 17's, so the views and
figures of run 17 stand for it. The own checks of the derivative passed: SLVT 17.0% of 110,791 cells,
0 of 6,361 slice registers outside their regions, the clock report in both modes (port registers within
25.1 ps of the mean, SRAM clock-pin slew at TT 42.3 ps at most), its ICGx1 case failing at 140.4 ps as it
must, scan shift through the eight chains (19,305 flops), four-state with 256 gates watched and the
floorplan check. The frozen check passed on ports and pin order against the ``mimo_demod`` of the same
run (2 of 2). The record wrote the derivative's 16 figures to runs/signoff.csv and left the rows of
``mimo_demod`` as they were.

.. list-table:: Release 2.0 and release 3.0 at sign-off, run 18
   :header-rows: 1

   * - Figure
     - 2.0, ``mimo_demod``
     - 3.0, ``mimo_demod_compact``
   * - Die
     - 278.586 x 187.920 um, 52,351.9 um2
     - 250.668 x 175.500 um, 43,992.2 um2 (-16.0%)
   * - Utilization at the floorplan, routed
     - 53.1%, 56.2%
     - 63.4%, 67.2%
   * - Cells placed, cell area
     - 108,894, 16,848 um2
     - 110,791, 16,907 um2
   * - SLVT share
     - 14.2%
     - 17.0%
   * - Setup at SS
     - +15.5 ps
     - +8.1 ps
   * - Hold at FF
     - +3.5 ps
     - +4.7 ps
   * - Mean clock arrival at SS
     - 328.7 ps
     - 266.8 ps
   * - SRAM advance at SS
     - 39.0 to 113.3 ps
     - 6.3 to 92.2 ps
   * - Wire length, vias
     - 945,336 um, 1,169,070
     - 922,509 um, 1,210,960
   * - Power on the workload (estimate)
     - 27.9 mW, 13.1 mW of it the SRAMs
     - 26.9 mW, 13.1 mW of it the SRAMs
   * - Static IR drop
     - 0.51%
     - 0.57%
   * - Clock-pin slew at TT
     - 34.6 ps
     - 34.0 ps

Release run
-----------

``signoff run signoff/mimo_demod_compact.toml --release`` in the project's own folder, on
build/mimo_demod_compact, whose final DEF equals run 18's, with the record of run 18 committed and the
derivative's row gone from tb/pending::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 739 s
   PASS  slack        36 of 36 items passed, 1039 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mimo_demod_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing is open. Release 3.0 is therefore the layout of run 18, built from commit 17929c5, and release
2.0 at the same head is the layout released from 6713482, byte for byte.

Not checked
-----------

The drc check ran its deck on 94 of the derivative's 468 windows (107 of 532 on ``mimo_demod``). The rtl
check rests 2,532 of 59,158 compare points on random simulation. Power, IR drop and the SRAM margins
rest on the SRAM's typical view and are estimates. The port-register step of the tree stage did not
converge on its own estimate (five registers late in each of its four rounds); the clock report on the
extracted layout is what holds the 30 ps rule. Only one closure attempt was run, since it met every
goal, so other ways to give the north SRAMs more advance on the shallower tree were not tried.
