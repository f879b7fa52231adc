Rate bounds at small constellations
===================================

*Chrysolite-MIMO interface*, section *Latency and rate*, gave the rate of small constellations as the
largest figures of sampled streams of data cells alone (3.0, 3.5 and 5.5 cycles a cell, run record *The
reset-edge repair*, section *Rate at small constellations*). Legal streams ran slower. Data cells whose
columns end an SRAM word took 7.5 to 9.0 cycles, and with one pilot of symbol ``n + Dy`` after every data
cell of ``n``, which the order rules allow, the rate fell to about 19 cycles. The design stays as it is,
because every such rate lies far above the channel's need. The documents now state costs derived from
the RTL and a bound built from them, and ``make rate-figures`` compares every stream with its bound.

Costs
-----

We read the costs off the RTL's sequence of stages and checked each on a directed stream with
``+rate_trace``, which prints every input and output transfer. A data cell leaves the interpolator's
fetch stage one cycle after it enters, or four cycles later for each SRAM word it reads (request,
access, capture and return), so a cell whose columns lie in two words takes 9 cycles. Cells whose
columns are held can leave sooner, but the interpolator's pipeline stops as a whole while the
preprocessor is busy, and a stream of such cells at one column apart ran at 3.0 cycles. The bound
therefore counts 5 cycles for every cell whose columns lie in one word.

A pilot is passed on in the cycle after the data cell before it leaves the fetch stage. Its entry
reaches the writer five cycles later and the word is read and merged in four more. The write-back
lets the next data cell go three cycles after that, and the cell takes two to reach the fetch stage,
14 cycles in all. The write clears the window and the capture registers,
so the next data cell reads again. The last pilot of a symbol has two entries, which add one cycle in
the same word and five in another word. In this excerpt of a stream at three lanes, each data cell reads
one word and a pilot follows it, so data cells are passed on 19 cycles apart:

::

   TRACE 11477 in pilot symbol 5 carrier 1196
   TRACE 11489 in data symbol 3 carrier 1274
   TRACE 11496 in pilot symbol 5 carrier 1204
   TRACE 11508 in data symbol 3 carrier 6841
   TRACE 11515 in pilot symbol 5 carrier 1212
   TRACE 11527 in data symbol 3 carrier 2665

.. list-table:: Costs read from directed streams at six lanes, QPSK on both streams
   :header-rows: 1

   * - Stream
     - Cycles from one data cell to the next (input transfers, output transfers for the last row)
   * - Data alone, one word each (``one_word``)
     - 5
   * - Data alone, columns ``8w + 7`` (``word_end``)
     - 9
   * - One pilot after every data cell (``pilot_1_one_word``, ``pilot_1_word_end``)
     - 19 and 23
   * - Two pilots after every data cell (``burst_2_one_word``)
     - 20 and 24, the second entry in the same word or in another
   * - Last pilot, two entries in two words (``last_pilot_9``)
     - 24, and 9 after the pilot that opens the next run
   * - Last pilot, two entries in one word (``last_pilot_13``)
     - 20
   * - Every pilot of a symbol between two data cells (``symbol_one_word``)
     - 1,744 at Dy 2 (bound 1,746) and 1,312 at Dy 4 (bound 1,314)

Pilots back to back, while the streams prime the memory, passed the input at 5, 1, 1 and 1 cycles apart
at Dy 2 and at 5 and 1 at Dy 4, one cycle for an entry in the buffered word and five for the first entry
of another word. That is two and three cycles a pilot. *Chrysolite-MIMO specification*, section *Pilot
writer*, had said that at Dy 4 the writer used its port every cycle, and now gives these figures.

Measurement
-----------

``make rate-figures THREADS=8`` ran on the RTL of commit 7c2c1ee in 5 min 34 s: 30 orders and six
constellation pairs (QPSK, 16QAM and 64QAM) at three, four and six lanes, 540 streams of 400 data cells,
every output checked against the model. Most streams use Dx 4 and Dy 2 with ``LAST_COLUMN`` 1727, and
eight orders use Dy 4, at Dx 4, 8 or 16. Every stream ran within its bound. The table gives the streams
whose bound lies above the lanes' figure, by order, apart from the data alone in increasing order at
most four columns apart (``word``, ``rising_1_3``, ``rising_4`` and ``rising_16``).

.. list-table:: Cycles per data cell where the stream's own cost is above ``(M1 + M2) / LANES``
   :header-rows: 1

   * - Order
     - Streams
     - Measured
     - Bound
   * - ``one_word`` and ``one_word+dx16dy4``
     - 10
     - 4.997
     - 5.003
   * - ``word_end`` and ``word_end+dx16dy4``
     - 22
     - 8.997
     - 9.003
   * - ``pilot_1_one_word`` and ``pilot_1_one_word+dx16dy4``
     - 26
     - 18.997
     - 19.003
   * - ``pilot_1_word_end`` and ``pilot_1_word_end+dx8dy4``
     - 30
     - 22.997
     - 23.003
   * - ``pilot_1_rising_1_3``
     - 15
     - 19.341 to 21.335
     - 19.347 to 21.479
   * - ``last_pilot_9``, ``last_pilot_13`` and ``last_pair_9``, ``last_pair_13``
     - 57
     - 17.140 to 21.335
     - 17.673 to 22.250
   * - ``last_pilot_9+dx8dy4`` and ``last_pilot_13+dx16dy4``
     - 30
     - 14.923 to 21.335
     - 16.181 to 21.863
   * - ``burst_2_one_word`` and ``burst_4_one_word``
     - 30
     - 14.991 to 23.553
     - 14.994 to 23.559
   * - ``pilot_3_rising_1_3`` and ``pilot_7_rising_1_3``
     - 29
     - 4.765 to 21.335
     - 7.352 to 21.365
   * - ``rising_20_100``, carriers 5 to 25 columns apart
     - 13
     - 5.167 to 13.333
     - 5.283 to 13.350
   * - ``random`` and ``random+dx16dy4``
     - 44
     - 5.335 to 8.000
     - 5.358 to 8.123
   * - ``symbol_one_word`` and ``symbol_one_word+dx4dy4``
     - 36
     - 8.739 to 45.206
     - 8.754 to 47.550

The closest measured stream lies 0.001 cycles under its bound, where the lanes set the rate. The bound
allows one cycle over the probe's window, because the window's ends fall anywhere within the lanes'
repeating pattern: without it, 64QAM/64QAM at six lanes read 21.335 against 21.333. Streams of data alone
in increasing order at most four columns apart kept to 3.0 cycles a cell at one column apart and 3.5 at
four where the lanes took fewer, against bounds of 5 and more.

The comparison was seen to fail. With every cost of ``pilot_1_one_word`` lowered by one cycle, it
printed ``rate-bound: lanes 3 bad: 18.997 cycles per cell measured, above the bound of 18.003`` and exited
1, and a log without the probe's line stopped it with ``no single RATE line``.

Not checked
-----------

The bound is derived by reading the RTL and holds on every measured stream, but no formal check proves
it. No stream had ``LAST_COLUMN`` above 1727, a configuration cell or a cell of the ignored kind among
its data cells, or 256QAM, whose rate the workload run of the bench measures.
