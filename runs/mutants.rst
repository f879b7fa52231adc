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

The next draw caught 27 of 30 (90%) and 20 of 20. The three survivors change no output, by the
reasoning below, which the sign-off proof did not finish within its time.

- ``newton_step`` bit 0 of ``tripled`` held at 1 (second step of the pivot reciprocal) changes the
  result only if the step's sum modulo 2^17 is 2^17 - 1. The step only sees the first step's estimate
  of a normalized mantissa; none of the 49,152 mantissas gives that sum, by an exhaustive run of the
  RTL unit and of the model.
- The reset term of ``u_gram.u_gate_first``'s enable: the registers behind that gate have no reset
  value and are read only after a valid cell has loaded them, so what they hold at reset never
  reaches a port.
- ``upper_shift > 25`` against ``> 24`` in ``lane_parameters``: the two differ only at 25, where both
  select a shift of 25.
