=============================
Chrysolite-MIMO design review
=============================

Before design work the plan was read against the requirements alone and broken where it could be, by
working concrete cases through it: ordinary streaming, limits, errors and mode changes, and the budgets
recomputed across boundaries and corners. Every fault was shown with a failing case. Rows R1 to R9 come
from that review, rows S1 to S5 from a second reading of the plan, rows T1 to T4 from a review of the
first full pass to GDS, rows E1 to E4 from a review of release 1.1, which added the SRAM clock gates
as an ECO, rows G1 to G5 from a review of release 2.0, the 1,100 MHz grade, and rows C1 to C5 (see
`Release 3.0: the compact derivative`_) from a review of release 3.0. Each fault is fixed in
*Chrysolite-MIMO specification* and *Chrysolite-MIMO interface*, and closes when the test or run named
beside it passes.

The covers of rows R1 to T4 pass as marked, and their sign-off parts passed in run 10, the sign-off of
release 1.0. Rows E1 to E4 name the runs on the ECO layout of run 12, whose sign-off passed every check
but equivalence and the record (see the run record *Release 1.1: SRAM clock gating as an ECO*). Rows G1
to G5 name run 14, the first layout at 909 ps, whose sign-off passed every check but the record,
which still held the figures of release 1.0, and run 15, the same layout rebuilt from a clean
checkout by ``make signoff``, which gave SIGNOFF PASS with every own check passing.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four lanes at 256QAM, one data cell and then a configuration cell. The lanes handed their minima
       on only when the ordering changed, so ordering B of the last cell never closed, the configuration
       cell waited for it and ``fft_ready`` stayed low. The last cell of every burst waited for the next
       cell.
     - serious
     - Candidates carry a group sequence number and a last flag. A lane hands off on the flag and starts
       the next group in the same cycle.
     - Bench run config, a single cell then a configuration cell at all 16 constellation pairs, with
       the latency bound asserted, and run constellations (both pass)
   * - R2
     - 32K, Dx 16, Dy 4. A configuration cell that waited for every earlier cell stood between the first
       pilot of a symbol, held for its pair, and the pilot that would complete it. Deadlock.
     - serious
     - A configuration cell waits for earlier data cells and written pilots, not for held pilots. A
       pilot-path write discards the held pilots and restarts priming.
     - Bench run config, a configuration cell between the first and second pilot of a symbol, once an
       ``LLR_SCALE1`` write and once a ``PILOT_GAIN`` write (passes)
   * - R3
     - 8K, Dx 4, Dy 2, and 32K, Dx 16, Dy 4. The writer kept the last merged word of a symbol, at the
       top of the band, until a later pilot showed that the symbol had ended. Data cells legally ahead of
       that pilot read the old word and used a pilot eight symbols old.
     - serious
     - A word is written back as soon as its last refreshed column is merged, with the last active
       column as a register.
     - Bench runs dx4 and dx16, full band at Dy 2 and 4 with interleaved data and pilots at the top
       columns, bit-exact against the model (both pass)
   * - R4
     - Power-up from a random state with ``rst_n`` low for the minimum length. Registers behind closed
       clock gates (configuration, lane and merge valid bits) never saw the synchronous reset, so
       ``llr_valid`` was unknown after reset.
     - serious
     - Every clock gate's enable includes the synchronous reset.
     - Four-state simulation from an all-unknown start at the minimum reset length, sign-off gatesim
       from random starts and all ones, and bench run reset (all pass)
   * - R5
     - ``llr_ready`` registered before use. In a cycle with ``llr_valid`` high the block could not tell
       whether the cell had been taken, so it repeated or lost a cell.
     - serious
     - ``llr_ready`` lands on flops through one mux level, as the output register's load enable and the
       result FIFO's read pointer.
     - Bench run mixed with random ``llr_ready``, one-cycle highs and lows included, and every cell
       counted once, and sign-off slack on the 650 ps budget (both pass)
   * - R6
     - Six lanes at QPSK. Lane 2 went from (cell 0, A) to (cell 1, A) with no change of ordering and mixed
       two cells' minima, and lanes 2 and 3 had no candidate of (cell 0, B), so a merge waiting for every
       lane never closed it. Three lanes at 256QAM (256 = 3 x 85 + 1) close a group over two cycles.
     - serious
     - Sequence numbers and last flags, all ones from a lane with no candidate of a group, and one merge
       path per ordering with a carry register, closing at most one group a cycle.
     - Bench builds at ``MIMO_LANES`` 3, 5 and 6 running constellations and workload bit-exact, with
       ``FIGURE cell_cycles`` equal to 512 / ``LANES`` (pass: 170.667, 102.4 and 85.333)
   * - R7
     - About 50,000 cells and 11,236 um2 of SRAM at 53% need about 34,500 um2. At an aspect of 1.1 to
       1.3 that gives a height of 163 to 177 um, but two 84 um macro rows with a 15 um channel need
       183 um or more.
     - serious
     - The macros set the height (two rows flush with the core edges, 1.5 um halos, no horizontal
       channel, about 171 um) and utilization sets the width.
     - Floorplan script deriving the outline from the synthesized area, and the floorplan check in CI
       on utilization, aspect and macro rows (pass on the placed design of run 2)
   * - R8
     - A preprocessor taking a cell every cycle needs about 90 real multipliers. The first synthesis
       would pass 50,000 cells and force three lanes, whose 170.7 cycles leave 1% against 172.4, while
       four lanes never take a cell more often than every two cycles.
     - moderate
     - Preprocessing at an initiation interval of two. The lane count is set after the first synthesis,
       three lanes need bubble-free packing, and five or six would need the interval revisited.
     - Cells per unit from the first synthesis in runs/, and the sign-off goals on bench run workload,
       ``cell_cycles`` at most 172.4 and ``cell_cycles x lanes`` within 511.5 to 512.5 (170.67 and
       512.0 in run 10, pass)
   * - R9
     - With about 75% of the flops behind a gate (about 48 ps at SS), ungated port registers arrive
       about 36 ps ahead of the mean, outside the 30 ps window. In shift at FF, links from ungated to
       gated flops fail hold by about 7 ps.
     - moderate
     - Every register bank with an enable is gated, FIFOs and skid buffers included, so every register
       is one gate deep. Chains are stitched within gating groups and shift hold is repaired at FF.
     - Sign-off clocks (port registers against the mean arrival) and slack in shift mode at FF, and the
       scan shift simulation through every chain (all pass)
   * - S1
     - Dx = Dy = 4, data of symbol 0 interleaved with pilots of symbol 4. The pilot at column 8 opens
       word 1, which is complete only at column 12. A data cell at column 8 needs column 9 and waits
       for the word, but pilot 12 is behind it. A configuration cell between pilots 8 and 12 hangs the
       same way.
     - serious
     - The writer writes a partly merged word back at once when a data or configuration cell waits at
       the input, and a data cell waits for the pilot path to drain. The next pilot of the word reads it
       again.
     - Bench runs dx4 and dx16 (data cells that arrive while a word is partly merged) and priming (a
       pilot-path write with a word partly merged) (pass)
   * - S2
     - 8K, Dx = Dy = 4, one path delayed by 16 samples and h01 = 0. Pairing a pilot with its lower
       neighbour places the estimate 8 carriers below its column, 5.6 degrees off, and puts 9.8% into
       h01. A 256QAM corner point moves by about 1.5 per axis and bits flip without noise.
     - serious
     - Three-tap separation ``(a + 2b + d) / 4`` and ``s (2b - a - d) / 4``, with the pair form at the
       band edges.
     - ``tests/test_model.py::test_three_tap_separation_is_centred`` (passes), and bench runs dx4, dx16
       and channels bit-exact on fading channels (pass)
   * - S3
     - Dy 4, last column 1727. The last data cell of symbol 6, at column 1726, then all pilots of symbol
       11, with ``llr_ready`` low for 1,000 cycles. The data cell stalls before its memory read while
       symbol 11 replaces symbol 3 at column 1727, and its LLRs are wrong with no erasure.
     - serious
     - A pilot waits at the input until every earlier data cell has read its channel entries.
     - Bench run overwrite: about 34 data cells of symbol n fill the block under back-pressure, the last
       at the first refreshed column of symbol n + 5, and every pilot of n + 5 follows it at once, on a
       channel that changes quickly over symbols (passes; with the wait removed from the input unit it
       fails at output 33)
   * - S4
     - Dy 2. Reset ends, or a pilot-path register is written, halfway through the pilots of symbol 0.
       Symbols 1 to 3 follow and the counter reaches 4, so a data cell of symbol 1 at column 0 uses
       column 0 of symbol 0, which was never written, and leaves with ``erased`` at 0.
     - serious
     - A pilot symbol counts only when its first and last refreshed columns both arrived after the
       restart, with no other symbol between.
     - Bench run priming, a restart after four pilots of symbol 1 (passes). The model stops on any read
       of a slot not written since the restart, which checks every case as it is generated.
   * - S5
     - The plan applied phase hopping before stream combining. With ``H = I``, ``C = [1 1; 1 -1] /
       sqrt(2)``, a 90 degree hop and streams (1, 1), the transmitter sends ``(sqrt(2), 0)`` and that
       detector returns ``(1, -j)``. A model and stimulus written from the same sentence would agree
       with the RTL.
     - serious
     - ``Heff = H R C``, combining first and then the rotation of the second transmit output.
     - ``tests/test_model.py::test_precoding_order`` and
       ``test_decisions_follow_transmitted_bits`` (both pass), and every bench run, whose stimulus is
       built in the transmitter's order (pass)
   * - T1
     - Lane count. The specification sets it to the accepted count, from 3 to 6, whose first synthesis
       comes nearest the 50,000-cell estimate. Three lanes gave 94,537 cells and four 99,349 on the same
       RTL, yet the block was frozen at four.
     - serious
     - ``MIMO_LANES`` is 3, and the planned size is the synthesized count at three lanes, by unit. The
       RTL was frozen again at that change.
     - The workload's ``FIGURE cell_cycles`` (170.67) and ``FIGURE lanes`` (3) under the locked goals,
       and the bench builds at four, five and six lanes (all pass), and sign-off's size check
   * - T2
     - ``scan_en`` was timed in no mode. Both sign-off modes held it by case analysis, so no path from
       it to the 19,306 scan-enable pins and 249 clock-gate test enables was checked, while the layout
       gave it ten cycles with no rule behind them.
     - serious
     - Shift mode leaves ``scan_en`` free, so its paths and both inputs of every scan flop are timed on
       the 10 ns clock against the 4 ns budget. *Chrysolite-MIMO interface*, section *Scan*, gives the
       tester's rule that backs the layout's ten cycles.
     - Sign-off slack in shift mode at SS and FF, and the scan shift bench's check of the rule, which
       fails on a stimulus that breaks it (``make scan-shift-broken``)
   * - T3
     - The SRAM clock advance was held to approximate plan figures (about 90 ps at SS and 45 ps at FF),
       so the check listed SRAMs as misses whose paths had room, and would pass one whose paths had
       none.
     - moderate
     - Each SRAM's window follows from its read and input paths at SS and FF (*Chrysolite-MIMO
       specification*, section *SRAM clock*), and the clock report holds the advance to it.
     - The own clock report in both modes, which fails on a narrowed window
       (``SRAM_WINDOW_MARGIN=25``)
   * - T4
     - The layout added about 18% to the synthesized cells (run 7: 125,459 with taps against
       100,017), with no account of where they came from.
     - moderate
     - The run record breaks the cells down by the step that added them (``make cell-kinds``). Hold
       repair keeps a 4 ps margin in place of 10 ps, which took its buffers from 5,391 to 4,466 (run 10).
       Setup repair and taps, the two kinds over 5%, are explained in the record.
     - Run record *Closure at three lanes*
   * - E1
     - The ICGx1 of the ``clock_gate`` wrapper, between a branch's last BUFx4 and the SRAM's 25 fF pin,
       adds about 75 ps at FF and 180 ps at SS. ``u_sram_h10_b0`` at FF drops from 23.5 ps of advance
       to about -37 ps against its 10.1 ps floor, and every SRAM fails input hold at FF and SS. The
       same gate ahead of the buffer still takes 18.4 ps from the 13.4 ps margin of the h10 SRAMs.
     - serious
     - An ICGx4 drives each SRAM pin from within about 3 um and adds about 12.5 ps at FF and 22 ps at
       SS. An SRAM whose FF input hold then falls below 8 ps is tapped one tree stage earlier, or
       else gives its branch's last buffer up to the gate. Only the h10 pair fell below (0.0 and
       0.2 ps before routing). Their branches already start at the root net ``clknet_0_clk``, so no
       earlier net exists, and the gates took the places of their last BUFx4 (14.1 and 14.4 ps),
       which the frozen table excepts with that reason.
     - ECO stage of run 12, at least 4 ps of FF input hold at every SRAM after routing (passes). Own
       clock report on the run 12 layout at SS and FF in both modes, every SRAM inside its window,
       smallest FF input hold 15.3 ps (passes). Sign-off slack at FF in run 12 (passes).
   * - E2
     - The ICGx1 into 25 fF gives about 220 ps of clock slew at TT and 357 ps at SS, past the 227 ps
       edge of the SRAM view's tables and the 60 ps held at register clock pins. Neither sign-off's
       clock-pin item nor the own clock report read the SRAM clock pins.
     - serious
     - The ICGx4 of E1. The clock report reads the slew at every SRAM clock pin and holds it to 60 ps
       at TT (42.1 to 43.5 ps on the 1.0 database of run 11).
     - ``make report-clocks-broken``, a copy of the run 12 layout with an ICGx1 at ``u_sram_h00_b0``
       that reads 140 ps and must fail (fails as required). The clock report on the run 12 layout
       (42.9 ps at most), and sign-off electrical in run 12 (passes).
   * - E3
     - Taking ``transfer_q`` out shortens its chain by one and reverses that chain's polarity, since
       every link inverts. The scan shift simulation would read the 1.0 stitch log's lengths and fail,
       and the chain table of the integration notes would be wrong.
     - moderate
     - The ECO traces every chain on its layout and writes each length, with a polarity line, in the
       stitch log's format. The ECO's scan shift simulation reads them and needs a polarity for every
       chain. *Chrysolite-MIMO integration notes*, section *Scan*, gives the new table.
     - Scan shift simulation of the run 12 netlist, 8 chains and 19,305 flops as stitched, chain 6 at
       2,412 flops and not inverting (passes)
   * - E4
     - The plan gave the gate's enable the period less the SRAM's advance, but the gate's clock pin is
       ahead of the SRAM's by the gate's own delay.
     - minor
     - Wording fixed in *Chrysolite-MIMO specification*, section *SRAM clock gates*. At least 855 ps
       remain at SS in run 12.
     - ECO stage of run 12, setup at SS after routing with the gates' enable checks, worst +11.5 ps
       over the block (passes). Sign-off slack at SS in run 12 (passes).
   * - G1
     - A full build of the folded RTL runs the clock-tree stage of 1.0, which disconnects every SRAM
       clock pin and taps it from an ungated tree net. The gates then drive nothing, the SRAM clock pins
       draw about 24 mW at 1,100 MHz against the 32 mW goal, and equivalence fails on the macros' clock
       sources. Leaving out the re-tap keeps the wrapper's ICGx1 at the pin, the case of E1 and E2
       (140 ps of slew at TT).
     - serious
     - The tree stage keeps each SRAM's gate as the only driver of its pin, sizes it to the x4 class
       beside the pin and aims the SRAM's branch at the gate's clock pin, with the gate's delay counted
       in the advance.
     - Own clock report on run 14 in both modes, every SRAM inside its window at SS and FF (39.0 to
       113.3 ps of advance at SS) and SRAM clock-pin slew 41.0 to 42.2 ps at TT (passes). Sign-off
       equiv and rtl on run 14 (pass), and sign-off power, 27.9 mW against the 32 mW goal (passes).
       Four-state simulation on the final netlist of runs 14 and 15, 256 gates watched, eight of them
       in front of SRAMs (passes).
   * - G2
     - The plan's first fallback for ``llr_ready`` let ``llr_valid`` fall after every transfer. The locked
       testbench holds valid through one-cycle highs and lows of ``llr_ready`` and needs back-to-back
       transfers, so five of its twelve runs fail. ``transfer_seen`` in the input unit samples
       ``llr_ready`` too.
     - serious
     - The fallback makes ``llr_ready`` part of the enable of the output word's clock gate in place of
       the mux select, reaching that gate, the valid flop, the read pointer and ``transfer_seen`` only,
       with a transfer possible in every cycle. Run 14 closed the path in the layout, so the fallback
       was not made.
     - The locked testbench, unchanged, on the unchanged RTL and netlists of run 14, sign-off bench 15
       of 15 and gatesim 24 of 24 (pass). ``llr_ready`` at global route in run 14, -10.1 ps before and
       -7.2 ps after the repair there, and +21.8 ps on the final layout with the views' parasitics
       (``make path-classes``). Sign-off slack on run 14, ``llr_ready`` at least +15.5 ps at SS, +101.9 ps at FF, and
       +3.5 ps of hold at FF, the block's worst (passes).
   * - G3
     - A new synthesis at 909 ps changes the cell area, and a floorplan that derives the die from it at
       53% leaves the locked die area (1% more area gives 52,644.8 um2). The placement repair places
       pins again, so the pins and their order move. Forcing the outline instead breaks the floorplan
       check's 53% band.
     - serious
     - Synthesis keeps the settings and netlist size of 1.1, so the 53% band holds on the fixed core.
       The floorplan takes die, core and pins of 1.1 as fixed figures, and no later stage places pins.
       A frozen table keeps pins, pin order and outline against a rebuilt 1.0 layout.
     - Synthesis in run 14, 94,820 cells against 94,541 in 1.1, and 53.1% at the floorplan. Sign-off
       frozen on run 14, pins, pin order and outline against the rebuilt 1.0 (3 of 3, passes), and the
       die-area goal of 52,352 um2 (passes). The floorplan check in CI on the grade's flow, 53.08% at
       the floorplan (passes).
   * - G4
     - After three missed attempts the plan left the grade unreleased, while the requirements send
       hand-off and the release on from the best routed database with the miss listed.
     - serious
     - The period goal and the setup slack stay in the pending list with the best figure and the
       limiting path, and hand-off and the release go on from the best routed database, with the README
       saying that the grade is not signed off at 909 ps.
     - Sign-off slack on runs 14 and 15 passed at 909 ps, so the rule was not needed. The README names
       release 2.0 and its figures, and the release run on the layout of run 15 passed with nothing
       open.
   * - G5
     - The plan's budget table called the ``llr_*`` outputs well inside at 909 ps, but their +97 ps at
       1,000 ps leaves about +6 ps. It took the +6.4 ps of 1.1 for register to register, where it is the
       ``llr_ready`` path, quoted the SRAM windows as advances, and did not list the M8 and M9 straps,
       which are the block's supply pins, among what the grade keeps.
     - minor
     - Table corrected. The clock report recomputes the windows at 909 ps, and the M8 and M9 straps are
       kept.
     - ``llr_*`` outputs at global route in run 14, +55.4 ps before and +27.1 ps after the repair there,
       and sign-off slack on run 14, +52.6 ps at SS (passes). Own clock report on run 14 with the
       windows at 909 ps (passes). The 44 M8 and M9 stripes of run 14's final DEF equal those of the
       rebuilt 1.0.

The first review also recomputed and found consistent the memory size (2,048 x 4 x 2 x 16 bits =
8 x 256 x 128), the bus widths, the bank alternation across the symbol wrap, the overwrite of
weight-zero slots by the pilots of ``n + Dy``, one read per SRAM per column change, the max-log method
for square QAM, the pin counts per edge, SRAM pin access from facing pairs, the SRAM read path (about
307 ps of 1,000, an estimate on the typical-only SRAM model), the running minimum (about 540 ps in LVT),
the port paths and the IR drop along the rails.

The review of release 1.1 also found consistent the read data held while an SRAM clock is stopped, the
enable shared with ``ce_in``, the enable known and open through reset, the switch between shift and
capture, the unread transfer flop and the power estimate of about 27 mW against the 32 mW goal.

The review of release 2.0 also found consistent the FFT side's margin at 909 ps, the SRAM gate enable
budget (about 764 ps), power of about 28 to 29 mW (the 12 mW of SRAM allowances does not scale with the
clock), IR drop of about 0.5%, and the period held by a goal rather than a second clock entry.


Release 3.0: the compact derivative
===================================

The plan of the derivative was read with the requirements, the whole specification with its section
*Release 3.0: the compact derivative*, the locked limits of both levels and the locked pending list, and
the project's floorplan, pin, slice, clock-tree and power-grid scripts, floorplan check, sign-off
configuration, constraints, makefile, CI script and the run records of release 2.0. Four serious faults
and three lesser points were shown with a failing case, and the plan was changed for each. The covers
quote run 16, the derivative's first layout at 909 ps, or runs 17 and 18, the released layout, where
they show a figure.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan check held the starting utilization to 53% plus or minus 0.3 points and the placed
       utilization under the 0.62 placement density, and read the settings of ``mimo_demod`` alone. The
       derivative starts at about 63.4%, so the check failed on it twice, and no 44,000 um2 die can
       start at 53%.
     - serious
     - The derivative's starting utilization, 63.4% plus or minus 0.3 points on its fixed core, is a
       setting of its own with its reason. The check reads each level's settings and takes the band,
       the density ceiling (the placement density) and the row-gap rule from them.
     - ``make check-floorplan`` on both levels in CI, at 53.1% and 63.38% at the floorplan (64.94%
       placed in run 16, under the ceiling of 70%), and ``make check-floorplan-broken``, a copy of the
       derivative 58 rows taller that must fail on the row gap
   * - C2
     - The plan kept the 187.92 um height of 2.0 as set by the two SRAM rows, but the rows need only
       171 um. That height came from the 1.5 aspect limit and leaves a 15.6 um channel between the rows,
       which the check allows only at an aspect within 0.01 of 1.5, so at 1.25 its row-gap verdict
       fails.
     - serious
     - The core is two SRAMs high, 634 rows (171.18 um), with the rows 3.168 um apart, in a die of
       250.668 x 175.500 um (43,992.2 um2) with a core aspect of 1.44. The west and east pins keep
       their heights, which fit.
     - The floorplan check's row and aspect verdicts on the derivative, and the frozen ``pin_order``
       item of its sign-off against ``mimo_demod`` built at the same head. ``make compare-lef`` on the
       views of runs 17 and 18, 221 pins by edge and order (passes), and its copy with ``llr_valid``
       moved, which fails.
   * - C3
     - With the lane and merge regions at the size of 2.0 (slice density 0.4) and the SRAM block giving
       at most about 8 um, the other 10,500 um2 of cells get about 16,200 um2 of rows, about 65% at
       placement against 43% in 2.0 and the 0.62 placement density.
     - serious
     - The regions are sized from the units' cell area at a slice density of 0.55, and the placement
       density is 0.70, each with its reason in the derivative's settings, so that the logic outside
       the regions stays near 55%. The trial's congestion map weighs the two.
     - CI's placement of the derivative, with the density outside the regions and the legalizer's
       displacement from the floorplan check (run 16: 55.8% outside, 56.5, 55.9, 56.2 and 57.5% in the
       regions, displacement 0.58 um mean and 63.75 um largest). The trial's path classes, overflow and
       congestion map at global route (run 16: no overflow, 22.4% of the resources, register to
       register -98.6 ps before and -3.2 ps after the repair, 0.37% of the die in full cells, 91.9% at
       the seam of the lanes and the merge).
   * - C4
     - The plan let run 15 stand for 2.0 and checked only its MD5, so no run of the head would sign off
       both levels, and the own checks of 2.0 and the current sign-off command would never run on it
       again.
     - serious
     - ``make signoff`` builds 1.0, 2.0 and the derivative side by side at four threads, checks the MD5
       of 2.0, and runs the sign-off command and the own checks on each level, one whole sign-off at a
       time for the machine's memory. Only SIGNOFF PASS on both levels signs off the head.
     - Run 18, ``make signoff`` from a clean checkout of 17929c5, which ended in SIGNOFF PASS for
       ``mimo_demod`` and ``mimo_demod_compact`` (29 checks each), with the MD5 line of 2.0 and both
       levels' own checks, 21 of 21 steps
   * - C5
     - Lesser points. The view sessions read about 5 ps less hold than the flow, so a port hold margin
       must be at least 5 ps. As a change in the shared constraints it would move the DEF of 2.0, and as
       a global margin it would cost thousands of buffers. The derivative had no CI steps, so C1 and C2
       would first show at ``make signoff``. The SRAM block with the input strip is 126 um wide, not
       110.
     - minor
     - The 86 input port paths, ``clk`` and ``rst_n`` left out, get 6 ps of hold margin beyond the
       register paths' 4 ps, as the derivative's setting. CI places the derivative and runs its
       floorplan check and early sign-off. The width is corrected to 126.1 um, and ``make signoff``
       runs at four threads.
     - The derivative's FF view session with its timing end checks: it failed on run 16 (two lane
       adders, see the run record) and passed on runs 17 and 18 with +5.1 ps, and ``check-views``
       passed on those views. CI's log of the derivative's steps (12 of 12 at commit 17929c5). The MD5
       line of 2.0 (``make check-head-2.0`` with 91641ece297c0050890f56cef265cb97, and ``make
       check-release-2.0`` rebuilt release 2.0 from 6713482 with the same sum).

The review of release 3.0 also found consistent the outline's arithmetic (area, aspect and utilization),
the derivative's limits equal to those of ``mimo_demod`` without the die-area goal, the period held by a
goal, power of about 28 mW and IR drop near 0.6%, the 77 west, 123 east and 19 south pins and their
order, a clear M5 strap offset for bank channels of 18 to 22 um, room for the slice regions, the SRAM
gate enable budget, and one whole sign-off at a time for the machine's memory.


Release 3.1: symmetric LLRs by a metal-only change
==================================================

The plan of release 3.1 was read with the requirements, the whole specification with its section
*Release 3.1: symmetric LLRs*, the earlier review rows, the project as released at 3.0 (RTL, model,
benches, flow, ECO stage and run records) and the sign-off command's notes on frozen checks, ECOs and
spare cells. Five serious faults were shown with a failing case, and the plan was changed for each. The
covers quote run 19, the base signed off from a clean checkout of commit 4a30009, and run 20, the head
signed off from a clean checkout, where they show a figure.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan routed only the touched nets with the flow's router on the base database. In release 1.1
       46 touched nets gave 160 rerouted nets, because the router moves neighbours and clock trunks
       whatever their wire type, and the ECO stage mirrors a cell whose net crosses its own pin twice
       (run 17 did so in ``u_merge``, where the patch goes). A mirrored cell fails ``base_layers``, and a
       moved clock trunk shifts arrivals where 3.0 has +4.7 ps of hold at FF and 25.1 of 30 ps at the
       port registers.
     - serious
     - Only the patch's nets change their wiring. They are routed in a scratch session from the DEF in
       which every other net, clock nets included, is held as special wiring, and their entries are
       spliced into the patched DEF. The patch stage has no mirroring. The frozen check's
       ``nets_rerouted`` must equal the patch's list, and the clock report runs again on the patched
       layout.
     - Sign-off's frozen check on the patched layout (``cells_moved`` 0, ``nets_rerouted`` 181, the
       181 nets of the patch's list) and the own clock report on it, in run 20
   * - M2
     - The plan took as equivalence reference the base's synthesis with the changed module synthesized
       again. Synthesis optimizes across module borders, and resynthesis rebuilds the four 19x17 scale
       multipliers of ``llr_merge``. In release 1.1 a fresh synthesis left 760 multiplier registers
       undecided, and an undecided point fails equiv.
     - serious
     - The reference is the base's synthesis netlist with the patch's cells applied, proven equal to
       the head's RTL by the project's equivalence run (``make patch-equivalence``). Sign-off's rtl check
       ties the final netlist to the head's Verilog.
     - Sign-off's equiv and rtl on the patched layout in run 20, and ``make patch-equivalence``
   * - M3
     - The plan gave the saturation values a case of their own. The bench already has twelve runs, the
       most that sign-off allows, and an extra bench is not run in gate simulation.
     - serious
     - The values join the numerics case, generated by the model's case generator, so the bench keeps
       twelve runs.
     - The numerics run failing on the base's RTL and synthesis netlist (first miss at output 33) and
       passing at the head on the RTL (``make numerics``, in CI) and in sign-off's gate simulation of
       run 20
   * - M4
     - The plan changed the model's ``LLR_MIN``, which the model defines and never uses. LLRs came from
       the shared ``sat()`` that also narrows the pilots, the interpolation and the preprocessing, so
       changing ``LLR_MIN`` alone changed nothing, and changing ``sat()`` broke every other narrowing.
     - serious
     - Only the LLR narrowing changes, to a clamp at ``LLR_MIN`` = -31 and ``LLR_MAX`` = +31. ``sat()``
       keeps its range elsewhere.
     - ``test_llr_clamp_is_symmetric`` and ``test_sat_keeps_twos_complement_range`` (pass, and each
       failed on a copy of the model with the fault), and the numerics run as in M3
   * - M5
     - The plan fixed the spare pool before the patch was known. The rounded value may not exist as nets
       in the optimized netlist, and the change is then needed once per LLR register (16, about 64 to 80
       cells), which a base without enough spares cannot take after sign-off.
     - serious
     - The patch is derived first, on the base's synthesis netlist, and the merge region's spares are
       sized from its cell count with a margin of 50%. The replaced logic stays in place.
     - The derivation (per-register form, 80 cells: NOR2 32, NAND2 16, INV 16, AO21 16) beside the 148
       spares of those kinds at the LLR registers (NOR2 56, NAND2 32, INV 32, AO21 28), and the patch
       mapped onto spares alone (80 used, within 3.1 um of their registers)

The review of release 3.1 also found consistent: the change has no effect in scan shift or reset; spare
cells are LVT, so they only lower the SLVT share, and they are not in the synthesis netlist, so the
cell ceiling is not at risk; IR drop; the time of one more whole sign-off inside a session, one at a
time for the machine's memory; and CI near 27 of its 45 minutes.
