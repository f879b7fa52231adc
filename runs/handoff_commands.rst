Hand-off commands from a clean checkout
=======================================

We ran the commands of *Chrysolite-MIMO integration notes* (sections *Reference model and testbench*
and *Slice placement*) exactly as written there, in a fresh clone of commit 0954a2c with build/ linked
to a folder outside the clone, at four threads. The layout of the main checkout was being rebuilt at
the same time, so the times below are indicative only.

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Command
     - Time
     - Result
   * - ``make model-tests``
     - 1.1 s
     - 4 passed
   * - ``python3 model/make_cases.py``
     - 1.7 s
     - 11 cases written, each equal to the committed one (no change in the work tree)
   * - ``signoff run signoff/mimo_demod.toml --only design,bench -j 4``
     - 24 s
     - design 14 of 14, bench 15 of 15, all 12 runs BENCH PASS
   * - ``make slices THREADS=4``
     - 16 s
     - synthesis and four layout stages pass, four regions placed
   * - ``make check-slices CHECK_DEF=build/mimo_demod/4_slices.def``
     - 2.2 s
     - 0 of 6,362 slice registers outside their region
   * - ``make check-slices CHECK_DEF=`` (run 7's routed DEF)
     - 12.8 s
     - 0 of 7,314 slice registers outside their region

The bench ran at the shipped lane count:

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        15 of 15 items passed, 22 s
   figures: bench_cell_cycles=170.67 bench_lanes=3
   SIGNOFF PARTIAL mimo_demod (not signed off): 2 passed; not run: lock, coverage, mutants, ...

The slice stage reported its regions as the notes quote them:

.. code-block:: text

   slice placement: lane0 region 208.47 124.74 243.99 185.76, 5354 cells, 952 registers in 9 columns
   slice placement: lane1 region 208.47 63.72 243.99 124.74, 5348 cells, 952 registers in 9 columns
   slice placement: lane2 region 208.47 2.70 243.99 63.72, 5391 cells, 952 registers in 9 columns
   slice placement: merge region 243.99 2.16 276.43 185.76, 13290 cells, 3506 registers in 6 columns

The synthesized netlist and the DEF of the slice stage came out byte for byte equal to those of the
main checkout's build of the same commit, so the rebuild from the RTL repeats the delivered slice
placement. Synthesis gave 94,537 cells and 19,306 registers.

At that commit ``make views`` did not exist yet, and no routed three-lane layout did. The routed DEF
checked above is run 7's, with four lanes, and its regions differ accordingly. The slice check of the
clone's own DEF only confirms that the script left every register in its region, because the rest of
the cells are not placed at that stage. The routed three-lane layouts were checked later by ``make
signoff`` (run 10: 0 of 6,362 slice registers outside their region), and their views by ``make views``
and ``make check-views`` (run record *Closure at three lanes*).
