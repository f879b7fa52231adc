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
logic caught 19 of 20 (95%). The new survivor is ``u_sequencer.g_lane[1].last_q`` held at 1, which makes
lane 1 hand off its minima after every candidate instead of at the end of its share of a group. The merge
takes the minimum over every hand-off of a group until the one with the end flag, and each lane starts
fresh minima after a hand-off, so the LLRs come out the same. A second group of the same ordering never
meets the first one in a merge cycle, because a whole group of the other ordering (four candidates or
more) lies between them. This survivor is only argued equivalent. No test or proof covers it yet, and
it is listed here as open.

