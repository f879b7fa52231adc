=========================
Chrysolite-MIMO interface
=========================

``mimo_demod`` has one clock, an FFT input on the west edge, an LLR output on the east edge, and reset
and scan on the south edge. Both data interfaces are valid/ready. Every port is timed against ``clk``,
and every transfer takes place at a rising edge of ``clk`` at which valid and ready are both high. The
arithmetic behind the outputs is given in *Chrysolite-MIMO specification*.

.. contents::
   :local:
   :depth: 1


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 8 25 40

   * - Port
     - Dir
     - Width
     - Edge
     - Budget (``func``)
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - 909 ps period
     - The only clock
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     - Reset, active low, at least 4 cycles
   * - ``fft_valid``
     - in
     - 1
     - west
     - input delay 450 ps
     - A cell is offered on ``fft_data`` and ``fft_tag``
   * - ``fft_ready``
     - out
     - 1
     - west
     - output delay 450 ps, from a flop
     - The block takes a cell at this edge if one is offered
   * - ``fft_data``
     - in
     - 48
     - west
     - input delay 450 ps
     - Two received samples, or a configuration word
   * - ``fft_tag``
     - in
     - 27
     - west
     - input delay 450 ps
     - Kind, flags, symbol and carrier of the cell
   * - ``llr_valid``
     - out
     - 1
     - east
     - output delay 650 ps, from a flop
     - An output cell is on ``llr_data`` and ``llr_tag``
   * - ``llr_ready``
     - in
     - 1
     - east
     - input delay 650 ps, onto flops
     - The deinterleaver takes the output cell at this edge
   * - ``llr_data``
     - out
     - 96
     - east
     - output delay 650 ps, from flops
     - Sixteen 6-bit LLRs
   * - ``llr_tag``
     - out
     - 25
     - east
     - output delay 650 ps, from flops
     - Erasure flag and the data cell's tag
   * - ``scan_en``
     - in
     - 1
     - south
     - 40% of the period
     - 0 in operation, 1 in scan shift
   * - ``scan_in``
     - in
     - 8
     - south
     - 40% of the period
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - 40% of the period
     - Scan chain outputs, low in the RTL

Every input is driven by a BUFx4 cell and every output drives 4 fF in the constraints. In shift mode the
period is 10 ns and the scan budget is again 40% of it.


Input cells
===========

.. list-table:: ``fft_tag``
   :header-rows: 1
   :widths: 16 10 74

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - [26:25]
     - 0 data, 1 scattered pilot, 2 configuration, 3 ignored
   * - ``first``
     - [24]
     - In a data cell, restarts the phase-hopping index and is copied to ``llr_tag``. Ignored otherwise.
   * - ``pilot_ref``
     - [23]
     - In a pilot cell, the reference sign, 1 for a negated pilot. Ignored otherwise.
   * - ``symbol``
     - [22:15]
     - OFDM symbol index, counting modulo 256
   * - ``carrier``
     - [14:0]
     - Carrier index within the symbol

.. list-table:: ``fft_data`` of a data or pilot cell
   :header-rows: 1
   :widths: 20 14 66

   * - Field
     - Bits
     - Meaning
   * - rx0 I
     - [11:0]
     - Receive path 0, in-phase, signed
   * - rx0 Q
     - [23:12]
     - Receive path 0, quadrature, signed
   * - rx1 I
     - [35:24]
     - Receive path 1, in-phase, signed
   * - rx1 Q
     - [47:36]
     - Receive path 1, quadrature, signed

A configuration cell carries the register address in ``fft_data[39:32]`` and the value in
``fft_data[31:0]``. Bits [47:40] and every tag field other than ``kind`` are ignored. A cell of kind 3 is
taken and dropped, and has no effect on any other cell.


Output cells
============

Each data cell gives exactly one output cell, and the output cells leave in the order of their data
cells. Pilot, configuration and ignored cells give none.

.. list-table:: ``llr_data``
   :header-rows: 1
   :widths: 24 20 56

   * - Field
     - Bits
     - Meaning
   * - stream 1, LLR ``j``
     - [6j+5:6j]
     - ``j`` from 0 to 7, signed, -31 to +31
   * - stream 2, LLR ``j``
     - [48+6j+5:48+6j]
     - ``j`` from 0 to 7, signed, -31 to +31

LLR ``j`` below ``q`` belongs to bit ``q - 1 - j`` of the Gray code of the I axis, and LLR ``q + j`` to
bit ``q - 1 - j`` of the Q axis, for a stream with ``q`` bits per axis. A positive LLR favours bit 0. LLRs
that the stream's constellation does not have are 0. For example a 16QAM stream fills LLRs 0 to 3 and
leaves 4 to 7 at 0.

The LLR range is symmetric, and the code 100000 (-32) never appears on ``llr_data``. Releases 2.0 and 3.0
give [-32, +31], with -32 for every LLR that saturates low.

.. list-table:: ``llr_tag``
   :header-rows: 1
   :widths: 16 10 74

   * - Field
     - Bits
     - Meaning
   * - ``erased``
     - [24]
     - 1 when the cell came before priming ended. All sixteen LLRs are then 0.
   * - ``first``
     - [23]
     - Copied from the data cell
   * - ``symbol``
     - [22:15]
     - Copied from the data cell
   * - ``carrier``
     - [14:0]
     - Copied from the data cell


Transfers
=========

FFT input
   The block takes a cell at a rising edge of ``clk`` at which ``fft_valid`` and ``fft_ready`` are both
   high. ``fft_ready`` comes from a flop, so it does not depend on ``fft_valid`` in the same cycle. The
   sender may raise, drop or change ``fft_valid``, ``fft_data`` and ``fft_tag`` in any cycle without a
   transfer. ``fft_ready`` can stay low for long, for example while a configuration cell waits for the
   output to drain.

LLR output
   The deinterleaver takes a cell at a rising edge at which ``llr_valid`` and ``llr_ready`` are both
   high. Once ``llr_valid`` is high it stays high, with ``llr_data`` and ``llr_tag`` unchanged, until
   that transfer. ``llr_ready`` may change in any cycle, and a one-cycle high takes exactly one cell.
   With ``llr_ready`` low the block keeps accepting input until its buffers are full, and then holds
   ``fft_ready`` low. No cell is lost or repeated.

Latency and rate
   A data cell sent into an empty block (every earlier output cell transferred), with ``llr_ready``
   high, leaves at most ``96 + ceil((M1 + M2) / LANES)`` cycles after its input transfer, with ``M1``
   and ``M2`` the points per stream.

   With input offered every cycle and ``llr_ready`` high, the lanes take ``(M1 + M2) / LANES`` cycles
   a data cell on average, for example 128 cycles at 256QAM with four lanes. The result FIFO keeps the
   average at 2.12 cycles or more, because each of its eight entries is held about 17 cycles, from the
   cell's entry into the lanes until its output transfer. Interpolation works ahead of the lanes, and
   each data cell costs it some cycles of its own, together with the pilot cells that follow it up to
   the next data cell. The two kinds take turns there, because a data cell is passed on only when the
   pilot path is drained, and a pilot only when every earlier data cell has read its SRAM words. The
   table gives the costs. For every stream of data and pilot cells that keeps the order rules, the
   average over the data cells is at most the mean, over the data cells, of the larger of
   ``(M1 + M2) / LANES`` (2.12 where that is less) and the cost of each cell with its pilots.

   .. list-table:: Cost in interpolation of a data cell and the pilots after it
      :header-rows: 1
      :widths: 70 30

      * - Part of the stream
        - Cycles, at most
      * - Data cell whose columns lie in one SRAM word (``c0`` alone where ``fw`` is 0 or
          ``c0 >= LAST_COLUMN``)
        - 5
      * - Data cell whose columns ``c0`` and ``c0 + 1`` lie in two words (``c0 = 8w + 7``)
        - 9
      * - Pilot that opens a run, and so yields no entry yet
        - 4 more
      * - First pilot after the data cell that yields an entry
        - 14 more
      * - The same pilot, where it is the last of its symbol and its two entries lie in one word
        - 15 more
      * - The same pilot, where it is the last of its symbol and its two entries lie in two words
        - 19 more
      * - Each later entry before the next data cell, in the word of the entry before it
        - 1 more
      * - Each later entry before the next data cell, in another word
        - 5 more

   An SRAM read costs a data cell four cycles. The word of the first pilot entry after the cell is read,
   merged and written back while the next data cell waits, and that write clears the interpolator's
   window, so the next data cell reads its words again. With at most one pilot between two data cells, a
   data cell and its pilot cost at most 28 cycles (9 + 19), so ``(M1 + M2) / LANES`` alone sets the rate
   of every such stream where it is 28 cycles or more. A run of pilots between two data cells costs its
   whole time once. For example, at Dx 4, Dy 2 and ``LAST_COLUMN`` 1727, the 864 pilots of a symbol sent
   between two data cells cost at most 1,741 cycles. Where the other 6,048 carriers of that symbol are
   data cells, that adds at most 0.26 cycles a cell to the 170.67 cycles of 256QAM with three lanes.

   A data cell whose columns are still in the interpolator's window or in the read capture registers
   costs less than the table gives. Data cells alone in increasing carrier order therefore run faster
   wherever the lanes take fewer cycles.

   .. list-table:: Data cells alone in increasing carrier order
      :header-rows: 1
      :widths: 70 30

      * - Carriers of consecutive data cells
        - Cycles per data cell, the largest measured
      * - At most one pilot column apart
        - 3.0
      * - Four pilot columns apart
        - 3.5

   The costs follow from the stages of the RTL. ``make rate-figures`` measures them on the RTL, with
   directed and random streams at three, four and six lanes, and compares each stream with its bound
   (run record *Rate bounds at small constellations*). No measured stream exceeded its bound, but no
   formal check proves the bound for every stream. The costs are those of data and pilot cells, and a
   configuration cell waits until the block is empty (section *Requests that meet*). While
   ``llr_ready`` stays high, cells never leave faster than one every two cycles. After ``llr_ready``
   has been low, cells held in the result FIFO can leave in consecutive cycles.


Order of cells
==============

The sender must keep these rules. The block relies on them and does not check them.

1. Every pilot of symbol ``n + Dy - 1`` arrives before any data cell of symbol ``n``.
2. Every data cell of symbol ``n`` arrives before any pilot of symbol ``n + Dy + 1``. The pilots of
   symbol ``n + Dy`` may arrive among the data cells of ``n``.
3. The pilots of one symbol arrive in increasing column order, at every refreshed column from the first
   (column below Dy) to the last (``column + Dy > LAST_COLUMN``), with no pilot of another symbol among
   them. Data and configuration cells may come between them.
4. Pilots come only at refreshed columns, every pilot symbol is sent, and no pilot or data cell has a
   column above ``LAST_COLUMN``.

Here the column of carrier ``k`` is ``k >> log2(Dx)``, and the refreshed columns of symbol ``l`` are
those with ``column mod Dy = l mod Dy``. For example, at Dy 2 the data of symbol 10 may start once the
pilots of symbol 11 are complete, may interleave with the pilots of symbol 12, and must end before the
first pilot of symbol 13.

When the rules hold, every output cell equals the reference model's for the same input stream, its
erasure flag included. When they are broken, the LLRs and erasure flags of the cells concerned may differ
from the model's, but every data cell still gives one output cell, with its ``first``, ``symbol`` and
``carrier``, in order, and the block does not hang.


Configuration registers
=======================

A configuration cell writes one register. Unknown addresses (0x07, 0x0D to 0x0F and 0x20 to 0xFF) have
no effect, and bits that a register does not list are ignored. The registers cannot be read.

.. list-table::
   :header-rows: 1
   :widths: 10 16 30 16 28

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``PILOT_CFG``
     - [1:0] Dx code, [2] Dy code
     - 0 (Dx 4, Dy 2)
     - Dx code 0: 4, 1: 8, 2: 16, 3: 16. Dy code 0: 2, 1: 4.
   * - 0x01
     - ``LAST_COLUMN``
     - [10:0]
     - 1727
     - Last active pilot column
   * - 0x02
     - ``SIGN_PATTERN``
     - [3:0]
     - 0
     - Bit ``l mod 4`` flips the second transmitter's pilot sign in symbol ``l``
   * - 0x03
     - ``PILOT_GAIN``
     - [11:0] unsigned
     - 256 (1/16)
     - Pilot gain, value / 4096
   * - 0x04
     - ``CONSTELLATION``
     - [1:0] stream 1, [3:2] stream 2
     - 0xF (256QAM, 256QAM)
     - 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
   * - 0x05
     - ``LLR_SCALE1``
     - [15:0] unsigned
     - 4096 (1/16)
     - LLR scale of stream 1, value / 65536
   * - 0x06
     - ``LLR_SCALE2``
     - [15:0] unsigned
     - 4096 (1/16)
     - LLR scale of stream 2, value / 65536
   * - 0x08
     - ``COMBINE_00``
     - [11:0] signed
     - 256 (1.0)
     - Combining matrix ``C[0][0]``, value / 256
   * - 0x09
     - ``COMBINE_01``
     - [11:0] signed
     - 0
     - ``C[0][1]``
   * - 0x0A
     - ``COMBINE_10``
     - [11:0] signed
     - 0
     - ``C[1][0]``
   * - 0x0B
     - ``COMBINE_11``
     - [11:0] signed
     - 256 (1.0)
     - ``C[1][1]``
   * - 0x0C
     - ``HOP_LENGTH``
     - [3:0]
     - 0
     - Phase-hopping table length minus one
   * - 0x10 to 0x1F
     - ``HOP_0`` to ``HOP_15``
     - [9:0] cos, [25:16] sin, signed
     - 0x00000100 (cos 1.0, sin 0)
     - Hop table entry, value / 256

``C[i][k]`` weights stream ``k`` into transmit output ``i``, before the second output is rotated by the
hop entry. The registers at 0x00 to 0x03 are the pilot-path registers. A write to one of them, even of
the value it already holds, discards the held pilots and restarts priming. A data cell leaves erased
until 2 Dy complete pilot symbols have been stored after such a write.

A configuration cell waits at the input until every earlier data cell has been transferred on the output
and every entry of earlier pilots has been written, except for the pilots held for their neighbours. It
then writes, and the new value holds for every later cell and for no earlier one.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Pilot write and interpolation read on one SRAM
     - They never fall in the same cycle. A data cell reads only after every entry of earlier pilots has
       been written, and a later pilot is passed on only after the data cell has read. Each read
       returns the contents that the stream order gives.
   * - Configuration cell and cells in flight
     - The configuration cell waits until every earlier data cell has left on the output and the pilot
       path is drained, held pilots excepted. Later cells wait behind it, and the input takes at most
       one of them. While ``llr_ready`` stays low it waits, and so does the input.
   * - Held pilot and a pilot-path write
     - The held pilots are discarded and their columns are not written. The next pilot of that symbol
       starts a new run with the first-pilot form, and the symbol does not count for priming.
   * - Held pilot and any other configuration write
     - The held pilots stay and pair with the next pilot, as if the configuration cell were absent.
   * - Back-pressure and a cell whose groups share a cycle with other groups
     - A cell enters the lanes only when the result FIFO has room for its output, so every candidate of
       it is issued whatever ``llr_ready`` does, including the cycles shared with the cell before or
       after. Back-pressure only delays the entry of later cells.
   * - Data cell and a partly written pilot word
     - The data cell waits at the input, and the pilot writer writes the partial word back at once.
       The next pilot of that word reads it again and merges. The same holds for a waiting
       configuration cell.
   * - Pilot and an earlier data cell that has not read its entries
     - The pilot waits at the input until every earlier data cell has read its channel entries. Later
       cells wait behind it.
   * - Pilot of another symbol and held pilots
     - The held pilots are discarded and the new pilot starts a run. Entries already produced stay
       written.
   * - ``HOP_LENGTH`` write below the current hop index
     - The next data cell uses the current index, and the index then returns to 0.
   * - Reset and traffic
     - Every cell in flight is lost, the cells taken at the input up to the edge at which the internal
       reset rises included. An output cell on the port can be taken up to that edge and is lost if it
       is not. After the reset no output comes from a cell sent before it. The SRAM contents stay, and
       priming keeps them unused.

No other requests meet, because the input passes at most one cell a cycle, in stream order, and the
block has no other resource that two requests can reach in one cycle.


Reset
=====

``rst_n`` must be low for at least 4 rising edges of ``clk``, with the clock running. It may fall and
rise at any time relative to ``clk``, so the first rising edge after a change can miss it, and a
two-stage synchronizer samples it.

.. list-table:: Reset edges
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - First edge samples the change
     - First edge misses it
   * - Internal reset rises, ``fft_ready`` and ``llr_valid`` fall
     - 2nd edge after ``rst_n`` falls
     - 3rd edge
   * - ``fft_ready`` and ``llr_valid`` low as the edge samples them, until the reset ends
     - from the 3rd edge after ``rst_n`` falls
     - from the 4th edge
   * - ``fft_ready`` rises
     - 3rd edge after ``rst_n`` rises
     - 4th edge

The first transfer can take place at the edge after ``fft_ready`` rises. At every edge at which the
internal reset is high, ``fft_ready`` and ``llr_valid`` are already low, so no port accepts a transfer
while the logic behind it is in reset.

After reset the configuration registers hold their reset values, the priming counter and the hop index
are 0, and no pilots are held. The first 2 Dy complete pilot symbols prime the memory, and data cells
before that leave erased.


Scan
====

``scan_en`` is 0 in operation and 1 in scan shift at 100 MHz. The eight chains run from ``scan_in[i]``
to ``scan_out[i]``. They are stitched in the layout, so in the RTL ``scan_out`` is tied low. The chains
invert from stage to stage, because the scan flop has only a QN output. One chain holds the reset
synchronizer's falling-edge stage right after its first stage, and shifts in one cycle fewer than it
has flops. After scan shift, a reset must come before operation.

The tester changes ``scan_en`` only while ``clk`` is high, within the limits below. Each change then
reaches the SE pin of every flop and the test enable of every clock gate before the first rising edge
that uses the new value, and the edge before the change still sees the old value.

.. list-table:: ``scan_en`` changes
   :header-rows: 1
   :widths: 60 40

   * - Limit
     - Value
   * - From the last rising edge of ``clk`` to the change
     - 1 ns to 4 ns
   * - From the change to the next rising edge of ``clk``
     - at least 6 ns
   * - Each value held, before and after a change
     - at least 10 ns

The 4 ns is the scan input budget, 40% of the 10 ns shift period. The 1 ns keeps the change clear of
the clock's arrival at the registers, from which the budgets are counted. The 10 ns is one shift period.
The layout flow times ``scan_en`` on the functional clock as a multicycle path of ten cycles (9.09 ns
at 909 ps), with its hold check at the launching edge. For example, the scan testbench raises
``scan_en`` 4.0 ns after a rising edge, so the edge 6 ns later is the first shift, and lowers it 1.0 ns
after the last shift edge. In shift it changes ``scan_in`` 4.0 and 0.1 ns
after the rising edge in alternate cycles, at both ends of the 4 ns input budget.

In shift mode ``scan_en`` is not held by case analysis, so sign-off times the paths from it, and both the
data and the scan input of every flop, on the 10 ns clock. In ``func`` it is held at 0.
