Mutant draw on the RTL
======================

Sign-off draws 30 mutants over all modules and 20 more in control logic. The first draw that ran with a
passing bench caught 23 of 30 and 18 of 20. All seven survivors over all modules lay in pilot
separation and preprocessing arithmetic, which the cases then in use reached only with values that
saturate the LLRs. Control logic reached 100% once the numerics and reset cases were added.

Cases added, each seen to fail on its mutant in a local build before the sign-off run:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Case content that catches it
   * - column bit 8 of the separator's tap column
     - priming: a pilot symbol of which only the last pilot, at column 300, arrives
   * - power code 12 of the pivot reciprocal (``reciprocal_sqrt``)
     - numerics: a pivot of exactly 2^24 (every entry of a Gram column at -2048)
   * - determinant LSB (``determinant``)
     - numerics: odd g00 and g11 with a determinant of 2,401
   * - saturation constant of the imaginary slope (``round_shift_saturate`` in ``u_slope_q``)
     - numerics: stream 2's column about 8j times stream 1's

The next draw caught 27 of 30 (90%) and 20 of 20. The three survivors change no output that a cell
carries, so no case can catch them, and the sign-off proof did not finish within its time. Each now
has a check of its own on its unit, outside CI (``make mutant-survivors``, about one minute in all).
Patches in tests/units/ make the mutants and the deliberately wrong copies from scratch copies of the
RTL in build/mutants_unit/, and the RTL and the draw stay as they are. Sign-off still counts the
three as survivors.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Result
     - Command, time
   * - ``newton_step`` bit 0 of ``tripled`` held at 1 (second step of the pivot reciprocal)
     - tested over every input
     - ``make newton-exhaustive``, 3 s: PASS
   * - reset term of ``u_gram.u_gate_first``'s enable
     - proven under the preprocessor's order of halves
     - ``make gram-first-gate``, 43 s: PASS
   * - ``upper_shift > 25`` against ``> 24`` in ``lane_parameters``
     - proven equivalent at the unit's ports
     - ``make lane-upper-shift``, 14 s: EQUIVALENT both ways

Pivot reciprocal
----------------

The mutant changes the result only if the step's sum modulo 2^17 is 2^17 - 1. The second step only
sees the first step's estimate of a normalized mantissa, so the value 0 and the 49,152 values from
2^14 to 2^16 - 1 give it every input it can see. The bench runs them through ``reciprocal_sqrt`` as
the pivot reciprocal instantiates it, compares both steps, the inverse and the mantissa with the
model, and reads the second step's sum at each valid value. No sum reaches 2^17 - 1. The largest
residue is 131,040, 31 short of it, in the RTL and in the model alike. The mutant itself can't make
the check fail, so a copy that moves that largest sum onto 2^17 - 1 without changing a result is the
bad input:

.. list-table::
   :header-rows: 1

   * - ``NEWTON_PATCH``
     - Result
   * - none
     - PASS, no sum at 2^17 - 1, largest residue 131,040
   * - ``newton_tripled_bit0.patch`` (the mutant, second step only)
     - PASS, every result equal to the model's
   * - ``newton_sum_offset.patch`` (rounding constant raised by 31, second step only)
     - FAIL, one sum at 2^17 - 1 (value 41,946), no result changed

Gram matrix
-----------

This mutant is not equivalent at the Gram unit's own ports. With a reset of two cycles or more the
original loads the held path 0 sums from the partial products, while the mutant keeps what they held
before, so the outputs differ until the first cell. The preprocessor sends path 1 of a cell only at
the advancing edge right after its path 0, which loads the held sums in both units. The SBY job
tests/units/gram_first_gate.sby puts the unit beside its mutant on the same inputs and assumes that
order. Its task ``proof`` shows with abc pdr that every output agrees once the first cell after a
reset has loaded them (PASS). The products are free values there, one for both units, which only
widens the proof. Task ``unpaired`` drops the assumption and must fail. It finds a path 1 half right
after reset that sets the outputs apart at step 5. Task ``reach`` covers the compared state at step 7.
What stays argued is that values loaded in reset and before the first cell reach no transfer at a
port, because every reader in the preprocessor takes the Gram outputs only with a valid cell.

Lane parameters
---------------

The two conditions differ only at a shift of 25, where both select a code of 25. The equivalence
checker, in the flow's mode with ``scan_en`` at 0, proves the mutant's netlist against the RTL and the
RTL's netlist against the mutant (equivalent each way). A copy compared with 23
(``make lane-upper-shift LANE_PATCH=tests/units/lane_upper_shift_23.patch``) gives NOT-EQUIVALENT
(exit 1) at ``a_cu_q``, so the check does see a code that changes.

Three lanes
-----------

With three lanes (runs 8 and 9) the draw over all modules has the same three survivors, and control
logic caught 19 of 20 (95%). The new survivor is mutant 109, ``u_sequencer.g_lane[1].last_q`` held at 1,
which makes lane 1 hand off its minima after every candidate instead of at the end of its share of a
group. The merge takes the minimum over every hand-off of a group until the one with the end flag, and
each lane starts fresh minima after a hand-off, so the LLRs should come out the same. We checked this
first by simulation and then proved it.

Simulation
~~~~~~~~~~

``tests/units/sequencer_last_lane1.patch`` makes the mutant from a scratch copy of the RTL. The
simulator ran the twelve runs of the bench and the three cases of the extra benches
(``+test=constellations +gaps=20 +stall=30`` with seeds 14, 15 and 16) at three lanes, on the mutant and
on the RTL. Sign-off's bench check was also run on a scratch copy of the project with the mutant in it.

.. list-table::
   :header-rows: 1

   * - Design
     - Runs
     - Result
   * - RTL
     - 12 bench runs and 3 extra cases
     - 15 of 15 BENCH PASS
   * - mutant 109
     - 12 bench runs and 3 extra cases
     - 15 of 15 BENCH PASS
   * - mutant 109, sign-off bench check
     - 12 bench runs
     - ``PASS  bench        15 of 15 items passed, 22 s``

We found no stimulus that could tell the two apart, and the proof below shows that none exists while
the constellation codes stay fixed with candidates in flight, which the input unit already ensures. So no
case was added.

Proof
~~~~~

A direct comparison of the sequencer, lanes and merge beside their mutant copies did not finish in 15
minutes with pdr. We split it at the lanes' last stage instead. A set of hand-off rules
(``tests/units/handoff_rules.sv``) is asserted on the sequencer's output stream and assumed by the
check of the lanes and the merge. Each candidate carries a group number modulo 4, counted from the
sequencer's state, whose low bit is its ordering. The rules say that a cycle's candidates come from the
oldest group not yet ended and from the next one, the next one only in the cycle where the oldest ends.
Only the oldest group can end, once, and its end candidate carries a last flag. A lane whose latest
candidate lacked the last flag gets its next candidate from the same group and must not still be owed a
last flag when that group ends. The job is ``tests/units/sequencer_last.sby``, and
``make sequencer-last`` runs it in under 4 minutes (it is also part of ``make mutant-survivors``).

.. list-table::
   :header-rows: 1

   * - Task
     - What it shows
     - Engine
     - Result, time
   * - stream
     - The sequencer and its mutant give the same valid, end, order and point, and the same last flags
       on lanes 0 and 2. Both streams keep the rules.
     - abc pdr after signal correspondence
     - PASS, 216 s
   * - stages
     - A lane's stage 7 holds each candidate's flags seven cycles later, and reset empties it.
     - abc pdr
     - PASS, under 1 s
   * - merge
     - On any stream that keeps the rules, with last flags free beyond them, each merge path closes every
       group three cycles after its end candidate with the minima over all of the group's candidates, and
       the difference register holds that close's differences whenever a pair is formed.
     - abc pdr after signal correspondence
     - PASS, 141 s
   * - reach
     - Cover: a group A whose lane 1 candidates carried two last flags closes with minimum 0 at 0.
     - smtbmc z3
     - reached at step 5
   * - wrong
     - A copy with lane 1's last flag held at 0 (``sequencer_last_lane1_low.patch``) in the mutant's place.
     - abc pdr
     - FAIL as required, rules broken at step 3
   * - stale
     - Lanes that keep their minima after a hand-off (``lane_stale_minima.patch``).
     - abc pdr
     - FAIL as required, minima of a group A wrong at step 10

The reference result of a group depends only on its candidates and not on where last flags fall beyond
the rules. The mutant's stream differs from the RTL's only in lane 1's last flags, and both keep the
rules, so both merges close the same groups with the same minima.

The proofs rest on these abstractions:

- Every lane's stage 7 registers are cut points driven by the stream, so the lane arithmetic drops out.
- A metric is either 0 or all ones. The lanes and the merge only compare and select metrics, and no
  control depends on them. If some 18-bit metrics gave a wrong minimum, mapping every metric at or above
  the larger of the two results to all ones and the rest to 0 would give a wrong one too. With four
  values the merge task had not finished after 15 minutes.
- Only minima 0 and 1 are checked. All sixteen run the same logic, and a free label bit 0 gives them any
  pattern of hits that another minimum can see.
- Clock gates become load enables on copies of the RTL (``tests/units/gate_enables.py``), since a gated
  register loads exactly when the enable was high before the edge. ``scan_en`` is 0.
- The minima, part, carry and difference registers start at zero. A read before the first write after
  reset would then show as a 0 where the reference has all ones.
- The constellation codes stay fixed for a run. The input unit writes them only while the block is
  empty, and every empty state is reached again with the new codes, since each cell moves the start
  lane by (M1 + M2) mod 3 = 2.

What stays argued is that rules shown at the sequencer's outputs also hold at stage 7, which follows
from the stages task because the rules' monitors restart with reset as the pipeline empties. The label
and metric that a lane forms are the same in both designs because the mutant changes only lane 1's last
flag. The merge's registers after the difference register take their values only from it, under flags
that are equal because the closes are. Everything is proven at three lanes only. Sign-off still counts
mutant 109 as a survivor, and we count it as proven equivalent at three lanes under these abstractions.
``make mutant-survivors`` now takes about five minutes.

The draw after the reset-edge repair
------------------------------------

The repair (commit 75cf8e4) changed the RTL, and with it the draw. ``make rtl-checks`` at that commit
caught 27 of 30 over all modules, the same three survivors as above, and 20 of 20 in control logic.
Mutant 109 of the earlier draw is not among this draw's mutants, so its proof stays as it was, last run
at commit ec6aed0. One of the new control mutants holds ``u_input.port_reset`` at 0, and the bench's
reset run catches it with its third-edge check.
