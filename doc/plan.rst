=============================
Chrysolite-MIMO specification
=============================

Chrysolite-MIMO (``mimo_demod``) is the 2x2 MIMO demodulator in the ATSC 3.0 receiver of a television
SoC. It takes OFDM cells from the two cross-polar receive paths after the FFT, estimates the 2x2 channel
from the scattered pilots, and sends sixteen 6-bit max-log LLRs per data cell to the time deinterleaver.
The block is flat, runs on one clock (``clk``) in ASAP7, and contains about 50,000 standard cells
(estimate) and eight 256x128 SRAMs. This document describes release 2.0, the 1,100 MHz speed grade
(909 ps at SS) of the 1.0 GHz design of releases 1.0 and 1.1, with the same function, cycles per cell,
netlist size, outline and pins (see *Release 2.0: the 1,100 MHz grade*). Release 3.0 is a compact
derivative of 2.0 with the same function and clock in a die of at most 44,000 um2 (see *Release 3.0:
the compact derivative*). Release 3.1 is the derivative with a symmetric LLR range, made as a metal-only
change (see *Release 3.1: symmetric LLRs*). The reference model (model/mimo_model.py) carries out the
arithmetic of this document on Python integers, and the RTL must give the same bits for every input
stream. Ports, tags and the register map are given in *Chrysolite-MIMO interface*.

.. contents::
   :local:
   :depth: 1


Data flow
=========

Cells enter on the west edge, at most one a cycle, and the kind field of the tag routes them. A pilot
goes through pilot separation, which turns it into four complex channel entries, and the pilot writer
stores them in the channel memory. A data cell reads its entries from the memory, is interpolated and
preprocessed, waits in the cell queue, and is detected by the candidate lanes. Its sixteen LLRs leave on
the east edge, in input order. A configuration cell writes one register.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Unit
     - Module (instance)
     - Function
   * - Input
     - ``cell_input`` (``u_input``)
     - Skid buffer with a registered ``fft_ready``, tag decode, configuration registers, the ordering
       rules between cells, priming counter, phase-hopping index
   * - Pilot separation
     - ``pilot_separator`` (``u_separator``)
     - Removes the reference sign and the gain, and forms h00, h01, h10 and h11 from up to three pilots
   * - Pilot writer
     - ``pilot_writer`` (``u_writer``)
     - Read-modify-write of one word in each entry SRAM of a bank, with a one-word write buffer
   * - Channel memory
     - ``channel_memory`` (``u_memory``), eight ``sram_256x128``
     - The macros, their read capture registers and the selection between writer and interpolator
   * - Interpolation
     - ``channel_interpolator`` (``u_interpolator``)
     - Two-column window per SRAM, linear in time and then linear in frequency
   * - Preprocessing
     - ``preprocessor`` (``u_preprocessor``)
     - Effective channel, Gram matrix, determinant, reciprocals and the lane parameters of both orderings
   * - Cell queue
     - ``cell_queue`` (``u_queue``)
     - FIFO of lane parameters and tags
   * - Sequencer
     - ``candidate_sequencer`` (``u_sequencer``)
     - Issues ``LANES`` candidates a cycle as one stream over orderings and cells
   * - Lanes
     - ``candidate_lane`` (``g_lane[i].u_lane``)
     - One candidate a cycle: metric, lower-layer slice and per-bit running minima
   * - Merge
     - ``llr_merge`` (``u_merge``)
     - Minimum over the lanes, LLR difference, scale, rounding and saturation
   * - Output
     - ``llr_output`` (``u_output``)
     - Result FIFO and the output register
   * - Wrappers
     - ``reset_sync`` (``u_reset``), ``clock_gate``, ``sram_256x128``
     - Reset synchronizer, ICG with test enable, SRAM macro behind its own clock gate

The RTL is Verilog, one module per file under rtl/. The lane count is ``MIMO_LANES`` in
rtl/mimo_params.vh, which the testbench includes as well. It is 3, the accepted count whose first
synthesis comes nearest the 50,000-cell estimate (see *Figures set by the first synthesis*).


Number formats
==============

Every value is a two's complement or unsigned integer. A fixed-point value is an integer with a stated
number of fractional bits (Q.f). Results are exact until one of the narrowing operations below is
applied, and the RTL must carry enough bits for that. The widths in the table hold every value that the
fields feeding them allow.

``rhu(x, s)``
   Round half up and drop ``s`` fractional bits, ``floor((x + 2^(s-1)) / 2^s)``. For ``s <= 0`` it is
   the exact product ``x * 2^(-s)``. A tie goes towards plus infinity, so ``rhu(5, 1) = 3`` and
   ``rhu(-5, 1) = -2``.
``satN(x)``, ``usatN(x)``
   Saturate to an N-bit signed field, ``[-2^(N-1), 2^(N-1) - 1]``, or to an N-bit unsigned one,
   ``[0, 2^N - 1]``.
``clamp(x, lo, hi)``
   Limit to ``[lo, hi]``.

Complex values are pairs (I, Q), ``*`` between complex values is the complex product and ``conj(a) * b``
uses the conjugate of ``a``. Rounding and saturation of a complex value act on each axis.

.. list-table:: Fields of the datapath
   :header-rows: 1
   :widths: 30 9 9 9 43

   * - Field
     - Bits
     - Sign
     - Q.f
     - Source
   * - received sample ``y`` (per path and axis)
     - 12
     - s
     - 0
     - ``fft_data``
   * - pilot after reference sign
     - 13
     - s
     - 0
     - ``y`` or ``-y``
   * - ``G`` (``PILOT_GAIN``)
     - 12
     - u
     - 12
     - register
   * - stored channel entry ``h``
     - 8
     - s
     - 0
     - pilot separation
   * - time-interpolated entry ``T``
     - 10
     - s
     - 2
     - interpolation
   * - interpolated channel ``H``
     - 10
     - s
     - 2
     - interpolation
   * - hop ``cos``, ``sin``
     - 10
     - s
     - 8
     - ``HOP_n`` registers
   * - rotated second column ``Hr[r][1]``
     - 11
     - s
     - 2
     - effective channel
   * - combining entry ``C[i][k]``
     - 12
     - s
     - 8
     - ``COMBINE_ik`` registers
   * - effective channel ``Heff[r][k]``
     - 12
     - s
     - 0
     - effective channel
   * - ``g00``, ``g11``
     - 25
     - u
     - 0
     - Gram matrix, exact
   * - ``g01``, ``z0``, ``z1`` (per axis)
     - 26
     - s
     - 0
     - Gram matrix, exact
   * - ``det``
     - 49
     - u
     - 0
     - ``g00 * g11 - |g01|^2``, exact and never negative
   * - mantissa ``m``, exponent ``p``
     - 16, 6
     - u, s
     - 0
     - normalization, ``x ~ m * 4^p``
   * - seed and Newton estimates ``e``
     - 16
     - u
     - 23
     - ``e ~ 2^23 / sqrt(m)``
   * - reciprocal ``q``
     - 16
     - u
     - 30 + 2p
     - ``1 / x ~ q * 2^(-30-2p)``
   * - centres ``cu``, ``cl``
     - 14
     - s
     - 8
     - lane parameters, grid units
   * - slope ``k``
     - 12
     - s
     - 8
     - lane parameters
   * - weights ``wu``, ``wl``
     - 16
     - u
     - 0
     - lane parameters
   * - distances ``du``, ``dl`` (per axis)
     - 12
     - s
     - 8
     - lane, clamped to ±2047
   * - lower estimate ``v``
     - 18
     - s
     - 8
     - lane
   * - squares ``usq``, ``lsq``
     - 23
     - u
     - 16
     - lane
   * - candidate metric
     - 18
     - u
     - 0
     - lane, saturating
   * - ``LLR_SCALE1``, ``LLR_SCALE2``
     - 16
     - u
     - 16
     - registers
   * - LLR
     - 6
     - s
     - 0
     - merge


Pilot separation
================

The pilot of carrier ``k`` lies in column ``c = k >> log2(Dx)``, with Dx of 4, 8 or 16. In symbol
``l`` the refreshed columns are those with ``c mod Dy = l mod Dy``, with Dy of 2 or 4. The reference
sign is removed first. Each of the four 12-bit components (rx0 I, rx0 Q, rx1 I, rx1 Q) is negated when
the tag's ``pilot_ref`` bit is 1, which gives 13-bit values.

Both transmitters send the pilot, and the second one multiplies it by a sign ``s`` that alternates from
one refreshed column to the next. The pattern register can flip that polarity for each symbol:

::

   s = -1  if (((c / Dy) & 1) ^ SIGN_PATTERN[l mod 4]) == 1,  else +1

After the reference sign, the pilot at column ``c`` on receive path ``r`` is ``h_r0 + s * h_r1``
(times the pilot amplitude). Its two neighbours in the same symbol, at ``c - Dy`` and ``c + Dy``, carry
the opposite sign. So the centred sum ``a + 2b + d`` of the three pilots gives ``4 h_r0`` and
``2b - a - d`` gives ``4 s h_r1``, both centred on column ``c``. We use the three-tap form because the
pair of one pilot and its lower neighbour estimates the channel half a pair spacing away from ``c``. At
8K with Dx = Dy = 4 the pair spacing is 16 carriers, and a delayed path turns by 11.25 degrees between
the two pilots, so a pair average is off by 5.6 degrees and leaks about 10% of ``h_r0`` into ``h_r1``.
That is enough to flip bits of 256QAM corner points without noise.

With ``a``, ``b`` and ``d`` the 13-bit pilot values at ``c - Dy``, ``c`` and ``c + Dy`` (one receive
path, one axis) and ``G = PILOT_GAIN``, the entries are:

::

   interior     h_r0 = sat8(rhu((a + 2b + d) * G, 14))    h_r1 = sat8(rhu(s * (2b - a - d) * G, 14))
   first pilot  h_r0 = sat8(rhu((b + d) * G, 13))         h_r1 = sat8(rhu(s * (b - d) * G, 13))
   last pilot   h_r0 = sat8(rhu((a + b) * G, 13))         h_r1 = sat8(rhu(s * (b - a) * G, 13))
   lone pilot   h_r0 = sat8(rhu(b * G, 12))               h_r1 = 0

The sign multiplies the sum before the gain and the rounding, so a tie rounds up for either sign. The
gain is ``G / 4096`` and the three-tap divisor of 4 is in the shift of 14. The result for a receive path
``r`` and transmitter ``t`` is entry ``h_rt`` (h00, h01, h10, h11).

A pilot is the last pilot of its symbol when ``c + Dy > LAST_COLUMN``. It is the first pilot when it opens a
run. A run is a sequence of pilots of one symbol, and it ends with the last pilot of the symbol, with a
pilot of another symbol (which opens the next run), with a write to a pilot-path register, or with
reset. A lone pilot is both first and last. At the band edges the pair form stands in for the missing
neighbour.

The separator holds the last two pilots of the current run. The entry of column ``c`` is produced when
the pilot of ``c + Dy`` arrives. The last pilot produces two entries, its lower neighbour's and its own,
so it takes one extra cycle. A pilot of another symbol while a run is held discards the held pilots,
whose entries are never produced, and starts a new run.


Channel memory
==============

Layout and bank rule
--------------------

SRAM (e, b) holds entry ``e = 2r + t`` (h00, h01, h10, h11) of bank ``b``. The instances are
``u_sram_h00_b0``, ``u_sram_h00_b1``, ``u_sram_h01_b0`` up to ``u_sram_h11_b1``, each holding the macro
``u_macro`` (``fakeram_256x128``). Word ``w = c >> 3`` holds columns ``8w`` to ``8w + 7``, and column
``c`` occupies bits ``[16j+15:16j]`` with ``j = c mod 8``, as {Q[7:0], I[7:0]}.

The pilots of symbol ``l`` go into bank ``(l / Dy) mod 2``, so the pilots of one column alternate
between the banks and each column keeps its two newest estimates. The symbol index is 8 bits wide, and
256 is a multiple of 2 Dy, so the alternation continues across the wrap from 255 to 0. For example, at
Dy = 4 symbols 252 to 255 use bank 1 and symbols 0 to 3 use bank 0.

The size follows from the largest pilot grid. An 8K FFT at Dx 4, a 16K FFT at Dx 8 and a 32K FFT at
Dx 16 all give 2,048 columns, and the memory holds 2,048 columns x 4 entries x 2 banks x 16 bits =
262,144 bits, which is exactly eight macros of 256 words x 128 bits. ``LAST_COLUMN`` gives the last
active column (1727 after reset), because the FFT size alone does not give it.

Pilot writer
------------

The macro has no write mask, so every pilot write is a read-modify-write of one word in each of the
four entry SRAMs of a bank. When the first entry of a word arrives, the writer reads the word into its
write buffer. It merges each entry of the word into the buffer, and writes the word back in the same
four SRAMs:

* when the entry just merged is the last refreshed column of the word, that is when ``c + Dy > 8w + 7``
  or ``c + Dy > LAST_COLUMN``,
* at once when a data cell or a configuration cell is waiting at the input (a drain request),
* before it opens a word of another bank or address.

After an early write-back the next entry of that word reads the word again. The early write-back keeps
the input from waiting on a pilot that is behind the waiting cell. With Dx = Dy = 4 a data cell at
column 8 needs column 9, and a partly merged word 1 would wait for the pilot at column 12, which can
only arrive after that data cell.

With pilots back to back, an entry in the buffered word merges in one cycle, and the first entry of
another word takes five, for the write-back of the buffered word and the read of the new one. A word
holds four refreshed columns at Dy 2 and two at Dy 4, so pilots pass at two and three cycles each.
While the writer cannot take an entry, it holds the separator, which holds the input.

Order of cells
--------------

A data cell of symbol ``n`` at column ``c`` uses the newest stored pilot of that column at or before
``n`` (symbol ``p``) and the one after it (``p + Dy``). Both are in memory because the sender keeps the
order rule of *Chrysolite-MIMO interface*, section Order of cells. In short, every pilot of symbol
``n + Dy - 1`` comes before any data cell of ``n``, and every data cell of ``n`` before any pilot of
``n + Dy + 1``. The pilots of symbol ``n + Dy`` may interleave with the data of ``n``. They refresh the
columns with ``c mod Dy = n mod Dy``, and they overwrite there the pilot of ``n - Dy``. For those
columns a data cell of ``n`` has time weight zero and uses only the pilot of ``n``, so the term of the
other bank must be selected away and not multiplied by zero. This keeps the result bit-exact and free
of unknown values.

The order at the port is not enough by itself, because pilots and data cells take separate paths
inside the block. The input therefore applies two rules, which make the SRAMs see every read and write
in stream order:

* A data cell is passed on only when the pilot path is drained, that is when no entry is due except
  those of held pilots and the write buffer has been written back.
* A pilot is passed on only when every earlier data cell has read its channel entries.

So a read and a write of one SRAM never fall in the same cycle. Without the second rule, pilots of
``n + Dy + 1`` arriving right after the last data cell of ``n`` could overwrite entries of that cell
while it is stalled behind back-pressure before its read, and its LLRs would be wrong without an
erasure.

Priming and erasures
--------------------

The memory is not cleared. A priming counter counts complete pilot symbols since reset or since the
last write to a pilot-path register. A symbol is complete when its first refreshed column (``c < Dy``)
and its last (``c + Dy > LAST_COLUMN``) both arrived after the restart, in one run. The counter stops at
2 Dy. A data cell passed on while the counter is below 2 Dy is erased: ``llr_tag.erased`` is 1, all
sixteen LLRs are 0, and no SRAM is read. The phase-hopping index advances for an erased cell as for any
other.

We need 2 Dy symbols because a data cell of symbol ``n`` that arrives after the ``k``-th complete symbol
``s0 + k - 1`` has ``n >= s0 + k - 1 - Dy`` by the order rule, and it uses pilots back to
``n - Dy + 1``. That is at or after ``s0`` only for ``k >= 2 Dy``. A symbol that was only partly
received after the restart must not count, because its lower columns hold old or random contents.

The reference model records which slots were written since the last restart, and it stops with an error
when a data cell that is not erased reads any other slot. Every case stream is checked this way when
it is generated.


Interpolation
=============

For a data cell of symbol ``n`` at carrier ``k``, the base column is ``c0 = k >> log2(Dx)`` and the
frequency weight is ``fw = (k mod Dx) * (16 / Dx)``, in sixteenths. For each column ``c`` that it uses,
with ``m = (n - c) mod Dy``, the older pilot is ``p = (n - m) mod 256`` in bank ``(p / Dy) mod 2`` and the
newer one is ``p + Dy`` in the other bank. The time weight is ``tw = m * (4 / Dy)``, in quarters.

::

   T(c) = 4 * h[p](c)                               if tw == 0   (the other bank is not read)
        = (4 - tw) * h[p](c) + tw * h[p + Dy](c)    otherwise

   H    = T(c0)                                     if fw == 0 or c0 >= LAST_COLUMN   (c0 + 1 unused)
        = sat10(rhu((16 - fw) * T(c0) + fw * T(c0 + 1), 4))   otherwise

Here ``h[p](c)`` is the entry of column ``c`` stored from the pilots of symbol ``p``. ``T`` and ``H``
are 10-bit signed with 2 fractional bits, for each of the four entries and both axes.

.. list-table:: Interpolation weights
   :header-rows: 1
   :widths: 20 40 40

   * - Setting
     - Weights
     - Note
   * - Dx 4
     - ``fw`` in {0, 4, 8, 12}
     - carrier step 4/16
   * - Dx 8
     - ``fw`` in {0, 2, 4, ..., 14}
     - carrier step 2/16
   * - Dx 16
     - ``fw`` in {0, 1, 2, ..., 15}
     - carrier step 1/16
   * - Dy 2
     - ``tw`` in {0, 2}
     - ``m`` in {0, 1}
   * - Dy 4
     - ``tw`` in {0, 1, 2, 3}
     - ``m`` in {0, ..., 3}

As an example, take Dx 4, Dy 2 and a data cell of symbol 5 at carrier 37. Then ``c0 = 9`` and
``fw = 4``. Column 9 was refreshed in symbol 5 (``m = 0``), so ``T(9) = 4 h[5]`` from bank 0. Column 10
has ``m = 1``, so ``T(10) = 2 h[4] + 2 h[6]``, with symbol 4 in bank 0 and symbol 6 in bank 1. The result
is ``H = sat10(rhu(12 T(9) + 4 T(10), 4))``. A data carrier beyond the last pilot column uses column
``c0`` alone, which is why ``c0 >= LAST_COLUMN`` selects it.


Detection
=========

Effective channel
-----------------

The transmitter combines the two streams first and then rotates its second output by the phase-hopping
angle, as the MIMO precoding of the ATSC 3.0 physical layer standard (Physical Layer Protocol) does.
With streams ``s``, combining matrix ``C`` and ``R = diag(1, e^(j theta))`` it sends ``x = R C s``, so
the receiver sees ``y = H R C s`` and the effective channel is ``Heff = H R C``. The two matrices do not
commute. With ``H = I``, ``C = [1 1; 1 -1] / sqrt(2)``, a hop of 90 degrees and both streams at 1, the
transmitter sends ``(sqrt(2), 0)``, and a detector built on ``H C R`` returns stream 2 turned by
90 degrees.

In integer terms, for each receive path ``r``, with ``(cos, sin)`` the hop table entry of the cell:

::

   Hr[r][0]   = H[r][0]
   Hr[r][1]   = sat11(rhu(H[r][1] * (cos, sin), 8))
   Heff[r][k] = sat12(rhu(Hr[r][0] * C[0][k] + Hr[r][1] * C[1][k], 10))     k = 0, 1, per axis

``C[i][k]`` is register ``COMBINE_ik``. ``Heff`` is in received-sample units per grid unit, where the
constellation points of a stream lie on the odd integers. The registers carry the constellation
normalization and the ratio of data to pilot amplitude, so the block needs no other scaling.

The hop index of a data cell is kept in the input unit. It is 0 after reset. For every data cell, erased
ones included, the index is first set to 0 when the cell's ``first`` bit is 1; the cell then uses the
index ``i``, and the index becomes 0 if ``i >= HOP_LENGTH`` and ``i + 1`` otherwise. Configuration
writes leave it alone.

Gram matrix
-----------

With ``y_r`` the received sample of path ``r``, all sums over ``r = 0, 1`` and no rounding:

::

   g00 = sum |Heff[r][0]|^2          g11 = sum |Heff[r][1]|^2
   g01 = sum conj(Heff[r][0]) * Heff[r][1]
   z0  = sum conj(Heff[r][0]) * y_r  z1  = sum conj(Heff[r][1]) * y_r
   det = g00 * g11 - |g01|^2

``det`` is the product of the eigenvalues of ``G``. It is never negative, because ``G`` is the Gram
matrix of integer vectors, and it is at most 2^48.

Reciprocals
-----------

The block takes three reciprocals per cell, of ``g00``, ``g11`` and ``det``, each through a reciprocal
square root. A value ``x > 0`` is normalized to a 16-bit mantissa ``m`` in ``[2^14, 2^16)`` and an
exponent ``p`` with ``x ~ m * 4^p``:

::

   L = bit length of x,  p = ceil((L - 16) / 2)
   m = x << (-2p)                          if p <= 0
   m = rhu(x, 2p)                          if p > 0;  if that gives 2^16, then m = 2^14 and p = p + 1

``p`` runs from -7 to 5 for ``g00`` and ``g11`` and from -7 to 17 for ``det``. For example
``x = 100,000`` has ``L = 17``, so ``p = 1`` and ``m = 25,000``.

The seed comes from a table of 48 entries indexed by ``(m >> 10) - 16``. Entry ``i`` is the value of
``2^23 / sqrt(c)`` rounded half up, at the centre ``c = (2 (i + 16) + 1) * 512`` of its interval, and is
computed exactly from integers (the largest ``t`` with ``t^2 * c <= 2^48``, then ``(t + 1) >> 1``):

.. list-table:: Seed table, entries 0 to 47 in rows of eight
   :widths: 10 90

   * - 0
     - 64535, 62664, 60947, 59364, 57898, 56535, 55265, 54076
   * - 8
     - 52961, 51912, 50923, 49989, 49104, 48265, 47467, 46707
   * - 16
     - 45983, 45292, 44630, 43997, 43390, 42808, 42248, 41710
   * - 24
     - 41192, 40693, 40211, 39746, 39297, 38863, 38443, 38036
   * - 32
     - 37642, 37260, 36889, 36529, 36179, 35840, 35509, 35188
   * - 40
     - 34875, 34571, 34274, 33985, 33703, 33427, 33159, 32897

Two Newton steps refine the estimate ``e ~ 2^23 / sqrt(m)``, and its square gives the reciprocal:

::

   step(e):   sq = rhu(e * e, 16)
              t  = rhu(m * sq, 14)                   (about 2^16 when e is right)
              e' = usat16(rhu(e * (3 * 2^16 - t), 17))
   e2 = step(step(seed))
   q  = usat16(rhu(e2 * e2, 16))                     1 / x ~ q * 2^(-30-2p)

A zero value gives ``q = 0``, ``p = 0`` and ``m = 0``. For ``x = 100,000`` the result is ``q = 42,949``,
and ``42,949 * 2^-32`` is 1.0000e-5. The relative error stays below 1.1e-4 for every value up to 50
bits. It is largest at ``m = 64,302`` (``q = 16,700``), 9.46e-5 where ``x`` is exactly ``m * 4^p`` and up
to 1.024e-4 where ``x`` lies just under the rounding step above it, for example 1.0238e-4 at
``x = 67,426,058,239``. The model test holds the bound on every mantissa at that worst offset and on
random values.

Lane parameters
---------------

Ordering A enumerates every point of stream 2 (the upper layer) and slices stream 1 (the lower layer).
Ordering B does the reverse. For an ordering with lower stream ``l`` and upper stream ``u``, the pivot
is ``g_ll``, the cross term is ``g_lu`` (``g01`` for A, ``conj(g01)`` for B), and ``(q_l, p_l, m_l)`` and
``(q_d, p_d, m_d)`` are the reciprocals of ``g_ll`` and ``det``:

::

   cl = sat14(rhu(z_l  * q_l, 22 + 2 p_l))                 lower centre, Q.8
   k  = sat12(rhu(g_lu * q_l, 22 + 2 p_l))                 slope, Q.8
   wl = usat16(rhu(g_ll, 6))                               lower weight
   wu = usat16(rhu(m_d * q_l, 36 + 2 p_l - 2 p_d))          upper weight
   nu = z_u - rhu(conj(g_lu) * cl, 8)                      per axis
   ra = rhu(m_l * q_d, 16)
   cu = sat14(rhu(nu * ra, 6 + 2 p_d - 2 p_l))              upper centre, Q.8, per axis

In real terms ``cl ~ z_l / g_ll``, ``k ~ g_lu / g_ll``, ``wl ~ g_ll / 64``, ``wu ~ det / (64 g_ll)``
and ``cu ~ (g_ll z_u - conj(g_lu) z_l) / det``, the zero-forcing estimate of the upper stream. Over the
field ranges the shift of ``wu`` lies in -12 to 60 and that of ``cu`` in -18 to 54, and a shift of zero
or less is an exact left shift before the saturation. A zero pivot gives zero parameters for its ordering,
so every metric and every LLR of that ordering is 0. A zero determinant (a rank-one channel) gives
``wu = 0`` and ``cu = 0``, and the metric then rests on the lower layer alone.

Preprocessing is pipelined with an initiation interval of two cycles, and each multiplier serves two
steps of a cell. The cell queue holds the parameters of both orderings and the output tag of each cell.

Candidates and metric
---------------------

A stream with ``q`` bits per axis has ``L = 2^q`` levels per axis and ``M = L^2`` points (QPSK ``q = 1``
up to 256QAM ``q = 4``). Level index ``i`` in 0 to ``L - 1`` has amplitude ``a = 2i - (L - 1)``. Candidate
``j`` of a group, for ``j`` from 0 to ``M_u - 1``, has I index ``j >> q_u`` and Q index ``j & (L_u - 1)``.
Its metric, with ``a_I`` and ``a_Q`` the amplitudes of the upper point:

::

   du  = clamp(a * 256 - cu, -2047, 2047)                     per axis
   usq = du_I^2 + du_Q^2
   v   = cl - k * (a_I, a_Q)                                  complex product, Q.8
   s   = clamp(2 * (v >> 9) + 1, -(L_l - 1), L_l - 1)          per axis, arithmetic shift
   dl  = clamp(s * 256 - v, -2047, 2047)                      per axis
   lsq = dl_I^2 + dl_Q^2
   metric = min(2^18 - 1, rhu(wu * usq, 10) + rhu(wl * lsq, 10))

The lower point ``s`` is the odd integer nearest to ``v / 256``, limited to the lower constellation. The
lanes may saturate either term at 2^18 or above before the sum, because the result is the same.

The label of a point uses the Gray code ``g = i ^ (i >> 1)`` of each axis. LLR index ``j`` below ``q`` is
bit ``q - 1 - j`` of the I axis's code, and index ``q + j`` is bit ``q - 1 - j`` of the Q axis's code. For
16QAM, I index 2 (amplitude +1) has code 3, so LLR 0 and LLR 1 are both 1 for every point at that I level.

Running minima and LLRs
-----------------------

Each lane keeps, for its current group, sixteen running minima of 18 bits, ``min0[j]`` and ``min1[j]``
for LLR index ``j`` from 0 to 7. They start at ``2^18 - 1``, and a candidate lowers ``min_b[j]`` where
``b`` is its label bit ``j``. Indices ``j >= 2 q_u`` are never updated. The merge takes the minimum of each
of the sixteen over the lanes, and then:

::

   LLR_j = clamp(rhu((min1[j] - min0[j]) * scale, 16), -31, 31)     for j < 2 q_u, else 0

A positive LLR favours bit 0. Ordering A gives the LLRs of stream 2 with ``scale = LLR_SCALE2``, and
ordering B those of stream 1 with ``LLR_SCALE1``. An erased cell gives sixteen zeros.

The LLR range is symmetric, so -32 never appears, and a rounded -32 leaves as -31 like any value below
it. This clamp applies to the LLR alone. Every other narrowing in this document keeps the full range of
``satN``. Releases 2.0 and 3.0 narrow the LLR with ``sat6`` and give [-32, +31] (see *Release 3.1:
symmetric LLRs*).


Sequencing and throughput
=========================

The sequencer issues ``LANES`` candidates each cycle as one continuous stream, with groups in the order
(cell 0, A), (cell 0, B), (cell 1, A) and so on, and candidates in point order within a group.
Candidate ``g`` of the stream goes to lane ``g mod LANES``, and there is no bubble between orderings or
cells. Each candidate carries its group's sequence number and a last flag, which is set on each lane's
final candidate of the group. On the flag the lane hands its minima to the merge and starts the next
group in the same cycle. A lane that had no candidate of a group hands over all ones. The merge has one
path for ordering A and one for ordering B. Each keeps a carry register, takes a segmented minimum over
the lanes' hand-offs, and closes at most one group a cycle.

Two examples show why the flags are needed. With 3 lanes at 256QAM, group (0, A) has 256 = 3 x 85 + 1
candidates. In its last cycle lane 0 takes candidate 255, while lanes 1 and 2 take the first two
candidates of (0, B), so the group closes over two cycles. With 6 lanes at QPSK, lanes 0 to 3 take
(0, A) and lanes 4 and 5 start (0, B). In the next cycle lanes 0 and 1 finish (0, B) and lanes 2 to 5
take (1, A), so lanes 2 and 3 go from (0, A) to (1, A) and have no candidate of (0, B).

A cell enters the lanes only when the result FIFO has room for its output, so the lanes never stall
inside a cell. The minimum update is a one-cycle loop, an 18-bit compare and select, and the squarers
and metric adders have pipeline stages of their own.

A cell with ``M1`` and ``M2`` points per stream takes ``(M1 + M2) / LANES`` cycles on average in the
lanes, and never less than the preprocessing interval of two cycles. Where that is below 28 cycles,
interpolation and the result FIFO can set the rate instead. A data cell costs interpolation up to 5
cycles where it reads one SRAM word and 9 where it reads two, and the first pilot after it costs up
to 19 more for the drain, the write-back and the new reads of the next data cell
(*Chrysolite-MIMO interface*, section *Latency and rate*, gives every cost and the bound). A 6 MHz
channel needs 5.8 million cells per second, which is 172.4 cycles per cell at 1 GHz. The table gives
the rates at 1 GHz. At the 1,100 MHz of release 2.0 the three lanes carry 6.45 million cells per
second, 11% above the channel's need, and the cycle count that verification holds stays at most 172.4.

.. list-table:: Cycles per 256QAM cell
   :header-rows: 1
   :widths: 20 25 25 30

   * - ``LANES``
     - Cycles per cell
     - Cells per second
     - Margin against 172.4
   * - 3 (built)
     - 170.7
     - 5.86 million
     - 1.0%
   * - 4 (first plan)
     - 128
     - 7.81 million
     - 25.8%
   * - 5
     - 102.4
     - 9.77 million
     - 40.6%
   * - 6
     - 85.3
     - 11.7 million
     - 50.5%

Three lanes leave only 1%, so the packing must be free of bubbles, and it is: a group closes over two
cycles where the lanes straddle it, with no idle lane between orderings or cells. Four lanes never take a
cell more often than every two cycles (QPSK on both streams, 8 candidates), and at five or six lanes a
QPSK cell would be held at two cycles by preprocessing. At every lane count the lanes alone set the
rate of every pair whose ``(M1 + M2) / LANES`` is 28 cycles or more, 256QAM among them, in streams
with at most one pilot between two data cells. A whole pilot symbol between two data cells is paid
once per symbol. At Dy 2 with ``LAST_COLUMN`` 1727, where the other 6,048 carriers of the symbol are
data cells, it adds at most 0.26 cycles a cell to the 170.67 of three lanes. Below 28 cycles the stream decides, through the SRAM reads of interpolation,
the pilots between data cells and the result FIFO. With at most one pilot between two data cells, no
stream takes more than 28 cycles a data cell (35.7 million cells per second at 1 GHz), far above the
channel's 5.8 million.


Configuration order
===================

A configuration cell waits at the input until every earlier data cell has left the block (its output
transfer has taken place) and the pilot path is drained, held pilots excepted. It then writes its
register, and every later cell sees the new value. Because it waits for nothing behind it, the order of
configuration and other cells is kept for every register without a deadlock. The held pilots are
excepted because the pilot that completes them may come only after the configuration cell.

A write to a pilot-path register (``PILOT_CFG``, ``LAST_COLUMN``, ``SIGN_PATTERN``, ``PILOT_GAIN``)
also discards the held pilots and restarts priming, because the stored estimates no longer match the
new setting. Any other write leaves the held pilots to pair with the next pilot. The register map is in
*Chrysolite-MIMO interface*, section Configuration registers.


Reset
=====

``rst_n`` is asynchronous at the pin. ``reset_sync`` samples it in two stages and gives the synchronous
reset of every other register, because the ASAP7 scan flops have no asynchronous reset. The first stage
samples ``rst_n`` at a rising edge, and the second stage (``early``) takes the first at the next falling
edge, so the first stage has half a cycle, about 380 ps at SS after its clock to output and the second
stage's setup, to settle, and feeds the second alone. The internal reset follows the second stage at the
next rising edge: the first rising edge that samples ``rst_n`` low clears the first stage, and the
internal reset rises at the next. The two port handshake flops, ``fft_ready`` and
``u_output.out_valid``, are cleared from the second stage (``port_reset``) at that same edge, so they
are already low at every edge at which the internal reset is high, and no transfer completes at an edge
that clears the logic behind its port. The internal reset falls at the second rising edge that samples
``rst_n`` high. The synchronizer's clock gate has ``~scan_en`` as its enable and ``scan_en`` as its test
enable, so it passes every edge in both modes. Every other clock gate's enable includes the reset, so
registers behind closed gates are cleared too.

Reset clears all control and data registers: the skid buffer, the held pilots, the write buffer, every
pipeline valid bit, the cell queue, the sequencer, the lane minima, the merge carries, the result FIFO
and the output register. It loads the configuration registers with their reset values, sets the
priming counter and the hop index to 0, and so restarts priming. The SRAM contents are not cleared,
and priming keeps them from being used.

``rst_n`` must be low for at least 4 rising edges of ``clk``, with the clock running. Where the first
edge after ``rst_n`` falls samples it low, the second raises the internal reset and clears ``fft_ready``
and ``llr_valid``, and the third clears every other register, those behind gates included. The first
edge can miss the fall, since ``rst_n`` is asynchronous, and every step then comes one edge later:
the internal reset rises at the third edge, and ``fft_ready`` and ``llr_valid`` are low from the fourth.
The bench applies exactly four edges, with ``rst_n`` falling at a falling edge of ``clk``.
``fft_ready`` rises one edge after the internal reset falls, at the third edge after ``rst_n`` rises, or
at the fourth where the first edge misses the rise.


Clocking and test
=================

There is one clock, ``clk``, and no other clock or generated clock. The constraints have two modes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Mode
     - Period
     - ``scan_en``
     - Use
   * - ``func``
     - 909 ps
     - 0 (case analysis)
     - Operation at 1,100 MHz, setup at SS, hold at FF
   * - ``shift``
     - 10 ns
     - free
     - Scan shift at 100 MHz, hold repaired at FF, and the paths from ``scan_en`` timed

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes, with 5% OCV. The sign-off corners are
SS at 0.63 V and 100 C for setup, FF for hold, and TT for power and IR drop.

Every register bank with an enable is gated by a ``clock_gate`` wrapper around an ICG cell, whose test
enable is ``scan_en``: the lanes, the preprocessing stages, the window and capture registers, the
configuration registers, the merge, the FIFO entries and both skid buffers. Registers with no enable sit
behind an always-enabled gate, and each SRAM macro has a gate of its own (see *SRAM clock gates*).
Every register is therefore one gate deep, so the tree balances gated and free branches, and the port
registers stay within 30 ps of the mean clock arrival. With about 75%
of the flops behind gates (about 48 ps at SS), ungated port registers would arrive about 36 ps early.

Every flop is a scan flop, in eight chains with scan in and scan out on the south edge. The chains are
stitched by location after the first global placement, within gating groups where they can be. The
ASAP7 scan flops (SDFH, and SDFL for the synchronizer's falling-edge stage) have only a QN output, so the
chains invert from stage to stage. The synchronizer's stages stand together in one chain, first stage
first, so that in shift too the first stage feeds the second alone. The falling-edge stage takes the
bit that the first stage took at the same cycle's rising edge, so it adds no shift cycle, and that chain
shifts in one cycle fewer than it has flops. Its data and scan inputs are both the first stage's output,
so the stitch ties its scan enable low: ``scan_en``, which the tester may change up to 4 ns after a
rising edge, would have only 1 ns to reach a flop that samples at the falling edge.

Library flavours: LVT for the flops, the clock tree and most logic. SLVT goes only where a path needs it,
on at most 28% of the cells, and RVT where it saves leakage.

SRAM clock
----------

The SRAM read data are registered beside the macro pins. Each macro is clocked by a branch of its own
from the tree, which reaches the macro ahead of the registers that launch its inputs. In release 1.0
the branch ended in a buffer at the macro's ``clk`` pin, and from release 1.1 it ends in the macro's
clock gate.
We call this lead the advance. It is the mean clock arrival of the launching registers less the arrival
at the macro's ``clk`` pin. The north row lies farthest from the clock root, where every tree net
arrives late, so its branches start on nets near the root and are repeated about every 40 um. A repeated
branch speeds up at FF with the rest of the tree, where a long unrepeated wire would not.

The advance serves only the macro's own paths, and they also bound it. Clocking a macro d earlier adds d
to the setup slack of its read paths (``clk`` to ``rd_out`` into the capture registers) and to the hold
slack of its input paths (address, write data, ``we_in`` and ``ce_in``), and takes d from their other
two slacks. At each corner the advance can therefore lie anywhere in a window:

::

   low  = advance - min(read setup slack, input hold slack)
   high = advance + min(input setup slack, read hold slack)

Each slack is the worst of its kind at that macro. They are measured on the routed and extracted layout
with propagated clocks, the constraints' 30 ps setup and 8 ps hold uncertainty, 5% OCV and the 10%
derate on the macro's own arcs. Setup and hold are both taken at SS and at FF. The window does not
depend on the advance it was measured at, apart from the OCV derate on the part of the branch that
moves. The macro has a typical view only (218 ps clock to output, 50 ps setup and hold), so every window
is an estimate. The clock report prints the four slacks, the window and the advance of each macro at SS
and FF in both modes, and fails where an advance lies outside its window.

For example, ``u_sram_h00_b0`` in run 7 is 49.3 ps ahead at FF. Its slacks there are 752.3 ps for read
setup, 117.2 ps for read hold, 643.0 ps for input setup and 35.2 ps for input hold, so its FF window
runs from 49.3 - 35.2 = 14.1 ps to 49.3 + 117.2 = 166.5 ps. Setup never binds, because the capture
registers and the input registers both sit beside the pins. At every macro the window is bounded below
by input hold and above by read hold, at both corners. Input hold is tightest at FF, where the macro's
50 ps hold needs the advance, and read hold at SS.

The table gives the windows of run 9, the three-lane layout, from the clock report in mode ``func``
(shift gives the same).

.. list-table:: SRAM windows and advance of run 9 (release 1.0), in ps
   :header-rows: 1
   :widths: 24 22 12 22 12

   * - SRAM
     - SS window
     - SS advance
     - FF window
     - FF advance
   * - ``u_sram_h00_b0``
     - -22.3 to 156.9
     - 74.9
     - 17.6 to 169.8
     - 50.1
   * - ``u_sram_h00_b1``
     - -28.4 to 166.1
     - 70.2
     - 13.6 to 177.4
     - 47.6
   * - ``u_sram_h01_b0``
     - -27.2 to 157.3
     - 113.7
     - 15.4 to 168.0
     - 75.3
   * - ``u_sram_h01_b1``
     - -30.7 to 162.2
     - 70.7
     - 12.9 to 173.7
     - 47.2
   * - ``u_sram_h10_b0``
     - -43.9 to 142.2
     - 19.2
     - 10.1 to 159.3
     - 23.5
   * - ``u_sram_h10_b1``
     - -0.8 to 136.3
     - 50.1
     - 27.7 to 155.9
     - 41.1
   * - ``u_sram_h11_b0``
     - -11.1 to 138.7
     - 87.0
     - 25.3 to 157.7
     - 63.4
   * - ``u_sram_h11_b1``
     - -17.0 to 152.0
     - 85.0
     - 21.0 to 165.5
     - 60.0

The tree aims at 90 ps at SS, which the four-lane layout of run 7 showed to fit both rows with about
30 ps to spare each way. In run 9 it reached 19 to 114 ps at SS. The macro farthest from the clock root,
``u_sram_h10_b0``, gets only 19 ps (23.5 ps at FF) even with its branch on the root net, and hold repair
puts buffers on its inputs instead, which moves its FF floor down to 10 ps. Every macro lies inside its
window at both corners.

SRAM clock gates
----------------

The view of ``fakeram_256x128`` charges energy at every edge of its clock pin, whether ``ce_in`` is high
or not, so the ungated SRAM clocks of release 1.0 cost 21.5 mW whatever the traffic (see *Power*).
Each ``sram_256x128`` therefore holds a ``clock_gate`` (``u_gate``) in front of its macro. Release 1.1
added it with a patch that its build applied to a copy of the RTL, and the RTL now contains it.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Gate pin
     - Signal
     - Effect
   * - enable
     - ``chip_enable | reset``
     - The macro is clocked at the edge of each access and through reset
   * - test enable
     - ``scan_en``
     - Open in shift, so the SRAMs are clocked on every shift edge as in release 1.0
   * - gated clock
     - macro ``clk``
     - The gate is the only driver of the pin

``chip_enable`` is also the macro's ``ce_in``, so the gate passes exactly the edges at which the macro
acts. Between accesses the read data hold, as they did with ``ce_in`` low, and the capture registers see
the same value in every cycle as in release 1.0. For example, an interpolation read with ``ce_in`` high
in cycle n gets the edge that ends cycle n, and its word is captured at the next edge. No further edge
reaches the macro until its next access, so ``rd_out`` keeps that word meanwhile. The reset term is the
rule for every gate but the reset synchronizer's (see *Reset*).

The ICGx1 of the ``clock_gate`` wrapper is far too weak for the macro's 25 fF pin. In a copy of the
run 12 layout with an ICGx1 at ``u_sram_h00_b0`` (its nets estimated), that pin arrives 84 ps later at
SS and 35 ps later at FF than with an ``ICGx4_ASAP7_75t_L``, and its slew at TT is 140 ps. The layout
therefore uses the x4, which adds about 12.5 ps at FF and 22 ps at SS.

Gates in the clock tree
~~~~~~~~~~~~~~~~~~~~~~~

In a full build the clock-tree stage keeps each SRAM's gate (``u_memory.u_sram_hXY_bZ.u_gate.u_cell``) as
the only driver of the SRAM's clock pin. It swaps the gate to the x4 and places it about 3 um from the
pin, outside the SRAM's halo. The gate's clock pin stays off the clock net while the tree builder runs,
because the builder would otherwise give the SRAMs a tree of their own, clocked far from their
registers. The stage then taps a branch of BUFx4 buffers, one about every 40 um, from the ungated tree
net that puts the SRAM's own pin, behind the gate, 90 ps ahead of its launching registers at SS. The
gate's delay (22 ps in the flow's settings) is counted in that advance, so the gate's clock pin is aimed
22 ps earlier again. The stage measures every SRAM pin and taps again, for up to four rounds, to bring
each advance within 15 ps of the aim. Only the clock report's windows bind, so an SRAM that stays
outside the aim is accepted where it lies inside its window.

The enable check at the gate gets the period less the SRAM's advance and less the gate's delay, because
the gate's clock pin is ahead of its SRAM's pin by that delay. The largest advance at SS in run 14 is
113.3 ps (``u_sram_h01_b0``), so at least 909 - 113.3 - 22 - 30 = 743.7 ps remain for the enable path
before the gate's own setup time. That path is the macro's ``ce_in`` path with one OR added.

In run 14 the north-row pair ``u_sram_h10_b0`` and ``u_sram_h10_b1`` starts at the root net and still
reaches only 39.0 and 43.0 ps of advance at SS, since with the gate's delay no tree net is earlier. The
other six lie between 67.5 and 113.3 ps. The clock report recomputes each SRAM's window at 909 ps on the
routed and extracted layout, and places every SRAM inside it at SS and FF in both modes. The table gives
mode ``func``, and shift gives the same.

.. list-table:: SRAM windows and advance of run 14 (release 2.0, 909 ps), in ps
   :header-rows: 1
   :widths: 20 20 11 20 11 18

   * - SRAM
     - SS window
     - SS advance
     - FF window
     - FF advance
     - FF input hold
   * - ``u_sram_h00_b0``
     - -18.2 to 157.0
     - 70.1
     - 21.0 to 170.3
     - 50.8
     - 29.8
   * - ``u_sram_h00_b1``
     - -18.4 to 147.4
     - 68.1
     - 20.7 to 160.2
     - 48.4
     - 27.6
   * - ``u_sram_h01_b0``
     - -23.3 to 152.1
     - 113.3
     - 18.1 to 163.4
     - 73.9
     - 55.8
   * - ``u_sram_h01_b1``
     - -25.8 to 159.5
     - 67.5
     - 17.2 to 166.3
     - 44.3
     - 27.0
   * - ``u_sram_h10_b0``
     - -16.5 to 138.6
     - 39.0
     - 22.2 to 155.0
     - 33.0
     - 10.8
   * - ``u_sram_h10_b1``
     - -4.7 to 139.4
     - 43.0
     - 28.6 to 151.1
     - 34.9
     - 6.3
   * - ``u_sram_h11_b0``
     - -5.6 to 143.3
     - 80.0
     - 29.5 to 158.8
     - 57.9
     - 28.4
   * - ``u_sram_h11_b1``
     - -7.4 to 133.9
     - 81.9
     - 27.9 to 154.5
     - 59.1
     - 31.2

The clock report also reads the slew at every SRAM clock pin and holds it to 60 ps at TT, the limit of
the register clock pins. Run 14 reads 41.0 to 42.2 ps there. Note that ``u_sram_h10_b1`` keeps only
6.3 ps of input hold at FF, the smallest margin of any SRAM.

Gates of release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1 put the gates in with an ECO on the routed 1.0 database (see *Release 1.1*). It placed an
``ICGx4_ASAP7_75t_L`` within about 3 um of each clock pin, with the ``OR2x2_ASAP7_75t_L`` of its enable
beside it (``u_sram_h10_b0`` before routing: pin arrival 186.1 to 198.6 ps at FF, 318.5 to 341.0 ps at
SS). The largest advance at SS in run 12 was 92.7 ps (``u_sram_h01_b0``), which left at least
1,000 - 92.7 - 22 - 30 = 855 ps for the enable path.

The gate's delay came out of the advance. The six SRAMs that kept their branches arrived 22 to 24 ps
later at SS and 12 to 13 ps later at FF than in run 11, the rebuilt release 1.0 database. The ECO judged
each SRAM by its input hold at FF with the gate in place, and where that fell below 8 ps it changed
the branch. The 8 ps were the flow's 4 ps hold margin and 4 ps more, because the edited nets are only
estimated until they are routed. The branch's first buffer was tapped from one tree stage earlier where a
tree buffer stood ahead of its tap, and otherwise the gate took the place of the branch's last buffer.
After routing every SRAM needed at least 4 ps.

Only ``u_sram_h10_b0`` and ``u_sram_h10_b1`` fell below 8 ps, to 0.0 and 0.2 ps from 12.7 and 12.9 ps
in release 1.0 (estimates before routing). Their branches already started at the root net
``clknet_0_clk``, so no earlier net existed. Each gate took the place of its branch's last BUFx4
instead, which gave 14.1 and 14.4 ps before routing. The clock report on the layout of run 12 placed
every SRAM inside its window at SS and FF in both modes. The table gives mode ``func``, and shift gives
the same.

.. list-table:: SRAM windows and advance of run 12 (release 1.1), in ps
   :header-rows: 1
   :widths: 20 20 11 20 11 18

   * - SRAM
     - SS window
     - SS advance
     - FF window
     - FF advance
     - FF input hold
   * - ``u_sram_h00_b0``
     - -20.4 to 154.9
     - 53.2
     - 18.6 to 168.8
     - 37.9
     - 19.3
   * - ``u_sram_h00_b1``
     - -26.5 to 164.1
     - 48.5
     - 14.6 to 176.4
     - 35.4
     - 20.8
   * - ``u_sram_h01_b0``
     - -25.3 to 155.5
     - 92.7
     - 16.4 to 167.0
     - 63.6
     - 47.3
   * - ``u_sram_h01_b1``
     - -28.8 to 160.3
     - 50.0
     - 13.9 to 172.7
     - 35.7
     - 21.9
   * - ``u_sram_h10_b0``
     - -43.3 to 141.6
     - 22.8
     - 10.4 to 159.0
     - 25.8
     - 15.3
   * - ``u_sram_h10_b1``
     - -0.3 to 135.8
     - 53.9
     - 28.0 to 155.6
     - 43.8
     - 15.8
   * - ``u_sram_h11_b0``
     - -9.3 to 136.8
     - 66.6
     - 26.2 to 156.7
     - 52.0
     - 25.8
   * - ``u_sram_h11_b1``
     - -15.2 to 150.1
     - 64.3
     - 22.0 to 164.5
     - 48.4
     - 26.4

The slew at the SRAM clock pins, which the clock report left out in release 1.0, read 42.1 to 43.5 ps
on the 1.0 database of run 11 and at most 42.9 ps on the layout of run 12.


Port budgets
============

The budgets outside the block are fixed in picoseconds, and what remains of the 909 ps period, less the
30 ps setup uncertainty, is the block's own share. At the 1,000 ps of releases 1.0 and 1.1 each inside
figure was 91 ps larger.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Ports
     - Outside
     - Inside
     - Design rule
   * - ``fft_valid``, ``fft_data``, ``fft_tag``
     - 450 ps input delay
     - 429 ps
     - Into the skid buffer in the west strip
   * - ``fft_ready``
     - 450 ps output delay
     - 429 ps
     - From a flop
   * - ``llr_valid``, ``llr_data``, ``llr_tag``
     - 650 ps output delay
     - 229 ps
     - From flops against the east edge
   * - ``llr_ready``
     - 650 ps input delay
     - 229 ps
     - Onto flops through one mux level
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 40% of the period
     - 60%
     - Timed in both modes

The LLR side has only 229 ps left, a quarter of the period, because the deinterleaver sits across the
die with no retiming stage. The outputs therefore leave from flops. ``llr_ready`` only selects between
two next states, prepared ahead, of the output register, its valid flop and the result FIFO's read
pointer, and it also reaches ``transfer_seen`` in the input unit. A registered ``llr_ready`` would
leave the block unable to tell whether the cell on the port was taken, so it would lose or repeat
cells.


Floorplan
=========

The macros set the core height and the cell area sets the width. Two macro rows stand flush with the
south and north core edges, with 1.5 um halos on their inner sides and no horizontal channel between
them, because the macros have no pins on their horizontal edges. The height is 2 x 84 um + 2 x 1.5 um =
171 um (rounded up to an even number of rows). The eight macros (16.72 x 84 um each) take 11,236 um2,
and at the starting utilization of 53%:

::

   width = (placed cell area + 11,236 um2) / (0.53 x 171 um)

.. list-table:: Outline against cell area
   :header-rows: 1
   :widths: 30 25 25 20

   * - Placed cell area
     - Core width
     - Core area
     - Aspect
   * - 7,000 um2 (about 50,000 cells)
     - 201 um
     - 34,400 um2
     - 1.18
   * - 9,500 um2
     - 229 um
     - 39,100 um2
     - 1.34
   * - 12,000 um2
     - 256 um
     - 43,800 um2
     - 1.50

Above about 12,000 um2 the aspect would pass 1.5, and the height must then grow with a channel between
the rows. The first synthesis set the cell area and so the outline, runs/ records both, and the
outline was fixed at RTL freeze (see *Figures set by the first synthesis*). Up to release 1.1 the
floorplan script derived the outline from the synthesized area. From release 2.0 it takes the frozen
die and core, and the signal pins of release 1.1, as fixed figures (see *Release 2.0: the 1,100 MHz
grade*). Release 3.0 takes a smaller outline of its own (see *Release 3.0: the compact derivative*).

Placement, from west to east:

* A strip of at least 15 um between the west edge and the first macros holds the input unit and pilot
  separation.
* The eight SRAMs form the two rows, receive path 0 (h00, h01) in the south row and path 1 (h10, h11)
  in the north row. In a row the two banks of one entry face each other across a vertical channel of
  20 um, bank 0 mirrored (MY) and bank 1 upright, so both pin edges open onto it. The capture
  registers, the interpolation window and the writer's merge sit in these channels. The two pairs of a row
  span 2 x (2 x 16.72 + 20) + 2 x 1.5 = 109.9 um with the halos between them, so after a 15 um strip
  the macros end about 125 um from the west core edge.
* Preprocessing sits east of the macros, then the lane regions stacked north to south, then the merge
  and the output flops against the east edge.
* Each lane has its own region, sized from its placed area at 40% density. The first routed layout
  used 60% and overflowed in global routing at the seam between the lanes and the merge. The slice placement
  script puts each lane's registers and running minima in columns ordered by bit, and the merge
  registers in a region of their own. The placer puts the rest around them. In the routed database no
  slice register may lie outside its region.

The FFT input (77 pins) is placed on the west edge, the LLR output (123 pins) on the east edge, and
clock, reset and scan (19 pins) on the south edge. On a 171 um edge 123 pins are about 1.4 um apart, far above
the routing pitch.

Signals use M1 to M7, and M8 and M9 carry the SoC's grid. A net whose M1 wire crosses one of its own
cell pins at right angles is routed again on M2 to M7, because the V0 cut under the crossing would no
longer be exactly as wide as the M1 around it (V0.M1.AUX.3). So is a net whose M1 touches a pin's
finger on both sides of the finger's cut, as the router left it along an OAI22's input in run 21. The
LEFs do not give the cuts, so ``scripts/cell_cuts.py`` reads them from the cells' GDS into the build
folder for the eco stage. The block's grid has M1 and M2 rails, straps on
M5 to M7, and M8 and M9 straps at the SoC's pitch as its supply pins. The M5 straps cross the M4 supply
pins of the macros. Static IR drop must stay within 2% of the supply on each rail, with each SRAM taken
as 1.5 mW (estimate).


Power
=====

Power is taken at TT with extracted parasitics, on the activity of the testbench's workload run
(256QAM on both streams, data cells back to back, 16,858 cycles in run 12). ``fakeram_256x128`` has a
typical view only, and sign-off adds 1.5 mW for each SRAM to the energy that the view gives at its pins,
so every power figure that includes the SRAMs is an estimate. Releases 1.1 and 2.0 have a goal of at
most 32 mW on the workload.

The view charges 1.345 pJ at each edge of the clock pin, whatever ``ce_in`` is. A macro clocked on every
cycle therefore draws 2 x 1.345 pJ x 1 GHz = 2.69 mW at that pin, and the eight draw 21.5 mW. Release 1.0
clocks them on every cycle. It drew 47.8 mW on the workload in run 10, and 34.6 mW of that were the
SRAMs': 21.5 mW at the clock pins, 12.0 mW of the 1.5 mW allowances and about 1.1 mW at the other pins.

In release 1.1 an SRAM's clock runs only in the cycles of its accesses (see *SRAM clock gates*).
``ce_in`` is high for the read and the write-back of a pilot word and for an interpolation read. A pilot
costs each SRAM of its bank about two accesses at most, and a data cell costs each SRAM two reads at
most, one per column. Over the 80 pilots and 97 data cells of the workload that is about 350 accesses
per SRAM, or 2.8% of the cycles, at most. The clock pins then draw about 0.6 mW in place of 21.5 mW, and the
block about 27 mW.

Sign-off of the run 12 layout gives 26.2 mW on the workload, of which 13.1 mW are the SRAMs' (12.0 mW
of them the allowances). Each SRAM of bank 0 sees 41 clock pulses and each of bank 1 sees 33 in the
16,858 cycles, so the SRAM clock pins toggle at 0.24% and 0.20% of the rate of ``clk``, well under the
bound above.

Release 2.0 runs the same workload at 1,100 MHz. The switching power grows with the clock while the
12.0 mW of SRAM allowances do not, and the layout at 909 ps has more SLVT cells than 1.1 (14.2% against
10.8%), so about 29 mW is expected. Sign-off of run 14 gives 27.9 mW on the workload, of which
13.1 mW are the SRAMs' (12.0 mW of them the allowances).


Figures set by the first synthesis
==================================

The lane count is the accepted count, from 3 to 6, whose first synthesis comes nearest the
50,000-cell estimate. A lane with its share of the sequencer and merge costs about 4,800 cells, so three
lanes are nearest: 94,537 cells against 99,349 at four, from the same RTL (run record *First synthesis
and placement at full size*, section *LANES trial*). Three lanes meet the throughput target with 1% to
spare (170.7 cycles per 256QAM cell against 172.4).

No lane count comes near the estimate, because preprocessing alone needs about 45,000 cells. Its three
reciprocal square roots, the matched filter and Gram terms on 26-bit words and the lane-parameter
products with 16-bit reciprocals need 53 multipliers at an initiation interval of two. The interval
cannot grow: a QPSK cell on both streams leaves the three lanes after 8 / 3 = 2.7 cycles, so
preprocessing must take a cell every two cycles. The 50,000-cell estimate is therefore replaced by the
synthesized count at three lanes as the planned size:

.. list-table:: Planned size: synthesis of the frozen RTL, cells counted by instance name
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Registers
   * - Preprocessing
     - 45,375
     - 7,394
   * - Three candidate lanes
     - 16,093
     - 2,856
   * - Merge
     - 11,200
     - 2,403
   * - Pilot separation
     - 5,669
     - 993
   * - Interpolation
     - 5,381
     - 1,146
   * - Pilot writer
     - 2,181
     - 613
   * - Output
     - 2,090
     - 1,103
   * - Sequencer
     - 1,932
     - 621
   * - Channel memory (capture registers)
     - 1,262
     - 1,030
   * - Input
     - 914
     - 643
   * - Cell queue
     - 765
     - 502
   * - Top level (port logic, reset synchronizer)
     - 1,675
     - 2
   * - Total
     - 94,537
     - 19,306

The floorplan takes the synthesized cell area (15,450 um2 after the scan swap) and the 11,236 um2 of
the macros at 53%. With the height set by the macro rows alone (171 um) the aspect would be 1.72, over
the limit, so the height grows to the aspect of 1.49 and leaves a 15.6 um channel between the two SRAM
rows: a core of 274.3 x 183.6 um in a die of 278.6 x 187.9 um. This outline is frozen with the RTL
(see *RTL freeze*).


RTL freeze
==========

The RTL is frozen as of commit 8cfcfe1, with three lanes (``MIMO_LANES`` = 3). It was first frozen at
commit 349557b with four lanes, and the one change since is the lane count, which the sizing rule in
*Figures set by the first synthesis* gives. The function is otherwise unchanged. From now on an RTL
change needs a reason from a report, a review or a failing test, and the run record names it.

.. list-table:: Outline at RTL freeze (floorplan of commit 8cfcfe1)
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Die
     - Core
   * - Width
     - 278.586 um
     - 274.266 um
   * - Height
     - 187.920 um
     - 183.600 um
   * - Area
     - 52,351.9 um2
     - 50,355.2 um2

The aspect is 1.49, and the two SRAM rows leave a 15.6 um channel between them. The synthesized cells
and the macros take 53% of the core at the floorplan. The sign-off configuration holds the die area to
this outline.


Release 1.1
===========

Release 1.1 was an ECO on the final database of release 1.0 (commit 2356f35, the layout of run 10). It
added the SRAM clock gates (see *SRAM clock gates*) and removed ``u_output.transfer_q`` with its gate
``u_output.u_gate_transfer``. That flop registered each output transfer as ``llr_transfer``, which
nothing read, because the input unit registers the transfer itself. The comment above ``llr_valid``,
which described a mask that the code does not have, was corrected in the same patch.

The frozen RTL, constraints and layout scripts of 1.0 stayed as they were, so the 1.0 database could
still be rebuilt, and run 11 rebuilt it with a final DEF equal to release 1.0's. The RTL change was a
patch that the build of release 1.1 applied to a copy of rtl/, synthesized on its own for the
equivalence proof and the checks on the RTL. The RTL now contains that change (see *Release 2.0: the
1,100 MHz grade*). The ECO script started from the 1.0 database and changed only these cells:

.. list-table::
   :header-rows: 1
   :widths: 52 8 40

   * - Cells
     - Count
     - Change
   * - ``u_memory.u_sram_hXX_bY.u_gate.u_cell`` (ICGx4) and ``u_memory.u_sram_hXX_bY.u_gate.u_enable``
       (OR2x2)
     - 16
     - Added in filler runs beside the SRAM clock pins, where 116 fillers were removed
   * - ``u_output.transfer_q$_SDFF_PP0_``, ``u_output.u_gate_transfer.u_cell`` and its enable logic
       (``u_output.u_gate_transfer._03_`` and ``._04_``)
     - 4
     - Removed
   * - ``rebuffer10715`` and ``clkbuf_leaf_192_clk``
     - 2
     - Removed, since the first fed only the flop's D and the second only its gate
   * - The last branch buffers of ``u_sram_h10_b0`` and ``u_sram_h10_b1``
     - 2
     - Removed, the gates took their places

Scan chain 6 was closed around the removed flop, so ``u_output.read_pointer[3]`` took its scan input
from the flop before it. Because each link inverts, chain 6 became 2,412 flops long and no longer
inverted from end to end. The ECO traced every chain on its layout and wrote each length and polarity
for the scan shift simulation. The router then routed only the 46 nets that the ECO touched (sign-off's
frozen check counted 160, since the router also moves wires of neighbouring nets), no other cell moved,
and the finish stage filled the gaps again. On the router's extraction, timing after the ECO's routes
was the same as in release 1.0, setup +11.5 ps and hold +5.1 ps.

The ECO had its own sign-off configuration, ``mimo_demod-eco``, with the same locked limits. Its frozen
table named the start database and kept logic, pins, pin order, outline, placement and clock tree. It
excepted only the SRAMs, their gates, the removed cells and the next flop of chain 6, each with its
reason. Its own goal was at most 32 mW on the workload (see *Power*).


Release 2.0: the 1,100 MHz grade
================================

Release 2.0 is a faster speed grade of the same design. It keeps the function, the cycles per cell, the
netlist size, the outline and the pins of release 1.1, and closes with a 909 ps clock (1,100 MHz) at SS.
It then carries 6.45 million cells per second, or runs at 1.0 GHz with 91 ps in hand. Everything else
that this specification fixes stays as it was: the modes and scan shift at 100 MHz, the uncertainties,
the port budgets in picoseconds, the SLVT cap, the layers, the IR-drop limit, the slice regions, the
starting utilization of 53% and the outline.

RTL and earlier releases
------------------------

The grade implements the RTL of release 1.1, whose patch is now folded into rtl/. Each ``sram_256x128``
holds its own clock gate, and ``u_output.transfer_q``, its gate and ``llr_transfer`` are gone. The
layout therefore synthesizes the committed RTL files, and nothing is patched at build time.

The earlier releases are rebuilt from their own commits. ``make release-1.0`` and ``make release-1.1``
copy the release commit (2356f35 for 1.0, b47a7ec for 1.1) into build/releases/ and run that commit's
own make there. ``make check-release-1.0`` and ``make check-release-1.1`` then compare the MD5 of the
final DEF with the released one. Both releases were rebuilt once on this machine, and both final DEFs
came back with the released MD5s.

A further RTL change needs a reason from a report of the grade, and the locked testbench must pass
unchanged on every RTL that is laid out. One change was held in reserve for ``llr_ready``, whose part of
the period falls from 320 to 229 ps. It would make ``llr_ready`` part of the enable of the output word's
clock gate in place of the mux select, so that it reaches that gate, the valid flop, the read pointer and
``transfer_seen`` only, with a transfer still possible in every cycle. The path closed in the layout of
run 14, so the change was not made, and the interface is unchanged.

Netlist and outline
-------------------

A speed grade keeps the netlist and gains its speed in the layout, from sizing, threshold voltage,
buffering, placement and the clock tree. Synthesis keeps the settings of release 1.1, and only the
period in the constraints changed. It gives 94,820 cells, 19,305 of them registers (94,541 cells in
1.1), under the locked ceiling of 100,000.

The floorplan takes the frozen die (278.586 x 187.920 um) and core (274.266 x 183.600 um, 2.16 um in
from the die edge) as fixed figures, and places every signal pin where release 1.1 has it
(flow/pins.tcl, generated from the final DEF of 1.1 by scripts/pin_placement.tcl). No later stage places
pins again. The synthesized cells and the macros take 53.1% of the core at the floorplan, inside the
floorplan check's band of 53% plus or minus 0.3 points. Everything inside the outline is laid out
again.

The die, core, signal pins, pin order and the M8 and M9 straps that are the block's supply pins are
those of release 1.1, so the grade is a drop-in for the SoC. Sign-off holds the pins, the pin order and
the outline with a frozen table against the final layout of release 1.0 rebuilt from its commit, which
has the same pins and outline as 1.1. The power grid script is that of 1.0, and the 44 M8 and M9
stripes of the run 14 DEF are the same as those of the rebuilt 1.0 DEF.

Timing at 909 ps
----------------

The budgets below are taken at SS with the 30 ps setup uncertainty and 5% derates. The flow reports the
worst path of each class at global route, before and after the repair there (flow/path_classes.tcl), on
its own estimate of the wires. The slack figures are those of run 14, the first layout at 909 ps.

.. list-table:: Path classes at 909 ps and their slack in run 14 at global route, in ps
   :header-rows: 1
   :widths: 20 26 10 10 34

   * - Class
     - Budget
     - Before repair
     - After repair
     - Worst path before repair
   * - ``llr_ready`` to its flops
     - 909 - 650 - 30 = 229, setup and clock offset included
     - -10.1
     - -7.2
     - ``llr_ready`` to ``u_output.out_tag[12]``
   * - Output flops to ``llr_*``
     - 229
     - +55.4
     - +27.1
     - ``out_valid`` to ``llr_valid``
   * - ``fft_*`` inputs
     - 909 - 450 - 30 = 429
     - +77.1
     - +78.7
     - ``fft_valid`` to the enable of ``u_input.u_gate_slot1``
   * - ``fft_ready``
     - 429
     - +242.3
     - +240.6
     -
   * - Register to register
     - 909 - 30, less setup and derate
     - -99.5
     - -12.9
     - ``u_merge.g_path[0].part_high[85]`` to ``carry[87]``
   * - SRAM read
     - one period, with each SRAM's advance inside its window at SS and FF
     - +614.2
     - +613.1
     -
   * - SRAM input
     - as SRAM read
     - +247.3
     - +224.8
     -
   * - SRAM gate enable
     - 909 less the SRAM's advance and the gate's delay
     - +157.7
     - +129.8
     -
   * - Scan inputs in ``func``
     - 40% of the period outside (363.6)
     - +93.7
     - +182.7
     -
   * - Scan outputs in ``func``
     - 40% of the period outside (363.6)
     - +142.3
     - +144.6
     -

After the repair the worst ``llr_ready`` path ends at ``u_output.read_pointer[3]`` and the worst register
path runs from ``u_merge.g_path[0].carry[162]`` to ``difference[93]``, both in the merge and output
region against the east edge. The repair on extracted wires after routing then leaves +10.8 ps of setup
and +5.6 ps of hold on the router's extraction, and ``llr_ready`` lies within that slack.

SLVT is held below 25% of the cells, three points under the cap, and goes only where the path report
sends it. Run 14 has 14.2% SLVT, 45.0% LVT and 40.8% RVT among its 108,894 cells, and none of its 6,361
slice registers lies outside its region.

Sign-off
--------

The main configuration, ``mimo_demod``, is the grade's. The constraints' functional period is 909 ps,
and the configuration's own goal holds ``period_ns`` to at most 0.909, because a second clock entry
after the locked one would not bind. The locked limits stay as they are, since their period is the
longest allowed. A second goal holds power on the workload to at most 32 mW (estimate). The scan ports
in ``func`` get 40% of the period on each side, in the constraints and in the configuration alike.

Attempts are judged on the router's timing, and a whole sign-off is run on the layouts that look
closed. If three different, well-founded attempts miss 909 ps, the period goal and the setup slack stay
in the pending list with the best figure and the limiting path. Hand-off and the release then go on
from the best routed database, and the README says that the grade is not signed off at 909 ps.

Sign-off of run 14 (``signoff run`` on the main configuration) passed 29 checks and failed one, the
record, whose stored figures were still those of release 1.0 (a period of 1 ns and 47.82 mW). Run 15,
``make signoff`` from a clean checkout, rebuilt the same layout (its final DEF equals run 14's), gave
SIGNOFF PASS and recorded the figures below. Both goals pass. Setup slack is +15.5 ps at SS, on a path inside preprocessing
(``u_preprocessor.u_pivot_reciprocal``), and hold slack +3.5 ps at FF, from ``llr_ready`` to
``u_output.out_data[17]``. The ``llr_*`` outputs keep +52.6 ps at SS, and ``llr_ready`` is the worst setup
path at TT and FF (+71.9 and +101.9 ps). DRC and LVS pass.

.. list-table:: Release 1.1 (run 13) against release 2.0 (runs 14 and 15)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1
     - 2.0
   * - Period at SS
     - 1,000 ps
     - 909 ps
   * - Setup at SS
     - +6.4 ps
     - +15.5 ps
   * - Hold at FF
     - +7.8 ps
     - +3.5 ps
   * - Power on the workload (estimate)
     - 26.2 mW
     - 27.9 mW
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.43%, 0.39%
     - 0.51%, 0.48%
   * - SLVT share
     - 10.8%
     - 14.2%
   * - Cells placed
     - 109,082
     - 108,894


Release 3.0: the compact derivative
===================================

Release 3.0 is a compact derivative of release 2.0 for an SoC whose floorplan gives the block a smaller
slot, a die of at most 44,000 um2 against the 52,351.9 um2 of release 2.0 (16% less). It has the same
RTL, function and cycles per cell, the same 909 ps clock and modes, the same port budgets in
picoseconds, the same SLVT cap, routing layers and IR-drop limit. Only the layout changes. Release 2.0
stays as it is, at the outline fixed at RTL freeze, and both are built and signed off from one head.

There is room because the outline of release 2.0 is not tight. Its core is 183.6 um high only because
the 1.5 aspect limit made the floorplan grow the height, which leaves a 15.6 um channel between the SRAM
rows with few cells in it. The synthesized cells and the SRAMs fill 53.1% of that core at the floorplan,
and its global route used 18.5% of the routing resources.

The derivative is a second level, ``mimo_demod_compact``, of the same top module ``mimo_demod``, with
the same clock, modes and port names. Its locked limits are those of ``mimo_demod`` without the die-area
goal of the RTL freeze. Its sign-off configuration adds three goals of its own: ``period_ns`` at most
0.909, power on the workload at most 32 mW (estimate) and ``die_area_um2`` at most 44,000.

Outline
-------

The SRAM rows set the height, as the first plan of the floorplan intended (see *Floorplan* above). Two
rows of 84.0 um SRAMs stand flush with the south and north core edges, each with a 1.5 um halo on its
inner side, and there is no channel between them. That needs 2 x 84.0 + 2 x 1.5 = 171.0 um, which rounds
up to 634 rows of 0.27 um (171.18 um). With the 2.16 um margin on both sides the die is 175.50 um high.

The width then follows from the area. 44,000 um2 over 175.50 um allows a die 250.71 um wide, so the core
may be 250.71 - 2 x 2.16 = 246.39 um wide. We take the widest core on the site grid, 4,562 sites of
0.054 um (246.348 um), which gives a die of 250.668 um.

.. list-table:: Outline of the two levels
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``mimo_demod`` (release 2.0)
     - ``mimo_demod_compact`` (release 3.0)
   * - Die
     - 278.586 x 187.920 um, 52,351.9 um2
     - 250.668 x 175.500 um, 43,992.2 um2
   * - Core
     - 274.266 x 183.600 um, 50,355.2 um2
     - 246.348 x 171.180 um, 42,169.9 um2
   * - Aspect, die and core
     - 1.48 and 1.49
     - 1.43 and 1.44
   * - Utilization at the floorplan
     - 53.1%
     - 63.38%

The shared synthesis and the eight SRAMs take 15,491.0 + 11,235.8 = 26,726.8 um2, which is 63.38% of the
derivative's core at the floorplan. No 44,000 um2 die can start at the specification's 53%, since
26,726.8 um2 at 53% needs a core of 50,428 um2. The starting utilization is therefore a setting of the
level, 63.4%, and the floorplan check holds it to plus or minus 0.3 points, as it holds 53% for
``mimo_demod``.

The SRAM block keeps its width of 16.2 + 2 x (2 x 16.72 + 20) + 2 x 1.5 = 126.1 um with the input strip,
because the bank channels hold the capture registers, the window and the writer's merge, and the strip
holds the input unit and pilot separation. The area comes out of the channel between the rows and out of
the logic east of the SRAMs, which gets 120.3 um of the core width against 148.2 um in 2.0.

Floorplan
---------

The south SRAM row stands flush with the south core edge. The north row's y is rounded down onto the M4
pitch of 0.048 um so that its pins lie on tracks, which puts its top 0.012 um below the north core edge.
The rows are then 3.168 um apart, the two 1.5 um halos and 0.168 um, less than a row. In x the SRAMs
stand where they do in 2.0, after the 16.2 um input strip with 20 um bank channels, in the same
orientations.

The lane and merge regions are sized from the units' cell area at a slice density of 0.55, against 0.4
in 2.0. At 0.4 the four regions would cover 12,629 um2 of the core, and at 0.55 they cover 9,185 um2.
The 3,444 um2 that this frees go to the logic outside the regions, which would otherwise sit near 68% of
its rows. We stay under 0.6, because the first routed layout of the block overflowed at the seam between
the lanes and the merge with its regions at 60%.

.. list-table:: Slice regions, x and y in um
   :header-rows: 1
   :widths: 16 42 42

   * - Region
     - Release 2.0, slice density 0.4
     - Release 3.0, slice density 0.55
   * - ``lane0``
     - 207.54 to 243.60, 124.74 to 185.76
     - 194.81 to 222.90, 116.37 to 173.34
   * - ``lane1``
     - 207.54 to 243.60, 63.72 to 124.74
     - 194.81 to 222.90, 59.40 to 116.37
   * - ``lane2``
     - 207.54 to 243.60, 2.70 to 63.72
     - 194.81 to 222.90, 2.43 to 59.40
   * - ``merge``
     - 243.60 to 276.43, 2.16 to 185.76
     - 222.90 to 248.51, 2.16 to 173.34

The placement density is 0.70 in place of 0.62. With the SRAMs the placed design fills about two thirds
of the core, above the 0.62 of ``mimo_demod``, and the floorplan check holds the placed utilization
under the placement density. At 0.70 about five points remain for the repair stages, against seven in
2.0.

The floorplan check runs on each level with that level's settings. It takes the band of the starting
utilization, the density ceiling and the rule for the gap between the SRAM rows from them:

.. list-table:: Floorplan check by level
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - ``mimo_demod``
     - ``mimo_demod_compact``
   * - Utilization at the floorplan
     - 53% plus or minus 0.3 points
     - 63.4% plus or minus 0.3 points
   * - Placed utilization
     - from the floorplan's figure up to 62%
     - from the floorplan's figure up to 70%
   * - Gap between the SRAM rows
     - a channel only where the core stands at the 1.5 aspect limit (within 0.01)
     - 3.0 um to under 3.27 um, two halos and less than a row

``make check-floorplan LEVEL=mimo_demod_compact`` runs the check on the derivative's placed design.
``make check-floorplan-broken`` builds a copy of the derivative 58 rows (15.66 um) taller up to the scan
swap, which opens a channel between the rows, and passes only if the check fails on the row gap.

Run 16 is the derivative's first layout at 909 ps, built before any tuning by ``make gds
LEVEL=mimo_demod_compact`` at four threads from the shared synthesis. Its global route had no overflow
on any layer. The congestion map (``make congestion-map``) finds the tightest windows at (220, 70) um and
(210, 70) um (91.9% and 91.8%), on the seam between the lanes and the merge. The table compares run 16
with the same checks and scripts on the layout of release 2.0.

.. list-table:: Placement and global route of run 16 against release 2.0
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Run 16
   * - Placed utilization
     - 54.45%
     - 64.94%
   * - Density outside the slice regions
     - 44.8%
     - 55.8% (10,769.1 um2 of cells on 19,313.9 um2 of rows less taps)
   * - Density of ``lane0``, ``lane1``, ``lane2``, ``merge``
     - 41.1%, 40.5%, 40.9%, 42.2%
     - 56.5%, 55.9%, 56.2%, 57.5%
   * - Legalizer displacement, mean and largest
     - 0.66 um, 79.91 um
     - 0.58 um, 63.75 um
   * - Routing resources used at global route
     - 18.5%
     - 22.4% (M3 30.9%, M4 25.1%)
   * - Die in full cells of the congestion map
     - 0.30%
     - 0.37%
   * - Tightest 10 um window
     - 89.0% at (250, 80) um
     - 91.9% at (220, 70) um

.. image:: images/compact_congestion.png
   :width: 90%
   :alt: Congestion map of run 16 after the clock tree's global route

The path classes of *Timing at 909 ps* at global route, before and after the repair there, are in the
next table. Every class but register to register had positive slack before the repair, and the register
paths, again the merge's carry paths (``u_merge.g_path[1].part_low[34]`` to ``carry[26]``), came to -3.2
ps after it.

.. list-table:: Path classes at global route, run 16 against run 14, in ps
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Run 16 before
     - Run 16 after
     - Run 14 before
     - Run 14 after
   * - ``llr_ready`` to its flops
     - +17.0
     - +17.1
     - -10.1
     - -7.2
   * - Output flops to ``llr_*``
     - +4.1
     - +16.8
     - +55.4
     - +27.1
   * - ``fft_*`` inputs
     - +65.3
     - +107.0
     - +77.1
     - +78.7
   * - ``fft_ready``
     - +200.4
     - +201.5
     - +242.3
     - +240.6
   * - Register to register
     - -98.6
     - -3.2
     - -99.5
     - -12.9
   * - SRAM read
     - +589.0
     - +589.0
     - +614.2
     - +613.1
   * - SRAM input
     - +235.0
     - +234.4
     - +247.3
     - +224.8
   * - SRAM gate enable
     - +215.9
     - +208.0
     - +157.7
     - +129.8
   * - Scan inputs in ``func``
     - +180.7
     - +177.7
     - +93.7
     - +182.7
   * - Scan outputs in ``func``
     - +180.1
     - +162.7
     - +142.3
     - +144.6

Pins
----

The derivative keeps every signal pin of release 2.0 at its height and in its order along its edge, so
the FFT and LLR buses meet the SoC where they met release 2.0:

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 72

   * - Edge
     - Layer
     - Pins
     - Position
   * - West
     - M4
     - 77
     - y = 83.676 to 105.948 um, as in 2.0
   * - East
     - M4
     - 123
     - y = 30.876 to 131.868 um, as in 2.0, at x = 250.626 um (the die edge less half the 0.084 um
       pin depth)
   * - South
     - M5
     - 19
     - x = 129.756 to 246.492 um, as in 2.0

The west and east pins fit the lower die with room to spare, and the easternmost south pin stays west of
the core's east edge at 248.508 um. flow/pins_compact.tcl places them. scripts/pin_placement.tcl
generates it from the final DEF of release 2.0 with the derivative's die width, which moves only the
east pins. The floorplan places the pins once, and no later stage moves them.

The supply pins are the M8 and M9 straps, 1.6 um wide at a pitch of 21.6 um, the first centred 2.0 um
from the core's south-west corner as in 2.0. The core margin is the same, so the straps stand at the
same places measured from the die's south-west corner, and the smaller die holds 12 pairs on M9 and 8
on M8 (13 and 9 in 2.0). The M5 straps keep their offset of 0.540 um, since the SRAMs' M4 supply pins
stand where they do in 2.0.

The sign-off configuration's frozen table starts from the final DEF of ``mimo_demod`` built at the same
head and keeps ``ports`` and ``pin_order``. The outline and the east pins' x differ by design, so
neither is frozen. The places along the west, south and east edges are compared in the views (see
*Levels and sign-off*).

Clocking
--------

The clock tree is built for the derivative's placement as in 2.0. Each SRAM's gate is an ICGx4 beside
the SRAM's clock pin and the pin's only driver, and the branch is aimed at the gate's clock pin with the
gate's delay counted in the advance. The clock report recomputes every SRAM's window on the derivative's
layout from the slack of its read and input paths at each corner.

In run 16 every SRAM branch starts at the root net. The derivative's tree is shallower than 2.0's (mean
insertion at SS 266.7 ps on run 16's final layout against 328.7 ps), so the registers are clocked
earlier and the SRAMs can get less ahead of them. The north row, farthest from the ``clk`` pin on the
south edge, gets the least. Every SRAM lay inside its window.

.. list-table:: SRAM advance of run 16 from the tree stage, in ps
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM
     - SS
     - FF
   * - ``u_sram_h00_b0``
     - 82.5
     - 53.0
   * - ``u_sram_h00_b1``
     - 84.3
     - 54.4
   * - ``u_sram_h01_b0``
     - 92.7
     - 64.6
   * - ``u_sram_h01_b1``
     - 98.5
     - 69.7
   * - ``u_sram_h10_b0``
     - 8.9
     - 10.3
   * - ``u_sram_h10_b1``
     - 11.4
     - 11.9
   * - ``u_sram_h11_b0``
     - 26.5
     - 25.6
   * - ``u_sram_h11_b1``
     - 59.8
     - 44.5

After the last repair the router read +10.6 ps of setup and +7.2 ps of hold on run 16. It has 110,215
placed cells with 19.5% SLVT (the cap is 28%), and none of its 6,361 slice registers lies outside its
region.

Port hold
~~~~~~~~~

A timing model is written from constraints without driving cells, so an input of the model reaches its
first registers about 5 ps sooner than through the interface's BUFx4 driver. On release 2.0 the FF
model's own session read -1.4 ps of hold from ``llr_ready`` where sign-off reads +3.5 ps, so the model
asks the SoC for a little hold beyond the interface's minimum delay of 0 (see *Chrysolite-MIMO
integration notes*, section *Port timing*).

The derivative repairs hold on its input port paths with 6 ps more margin than the register paths' 4 ps
(``port_hold_margin`` in flow/levels/mimo_demod_compact.tcl). While hold is repaired in the tree stage,
at global route and on the extracted wires, flow/port_hold.tcl moves the earliest arrival of the 86
input ports 6 ps earlier and then back to 0. ``clk`` and ``rst_n`` are left out. The ideal edge takes
about 5 ps of the 10 ps, so the model keeps about 5 ps, more than the register paths' 4 ps. It therefore
asks nothing beyond the minimum delay of 0, and the sessions that write the derivative's models end on
their timing checks as well as on placement and routing.

The margin is a setting of the derivative rather than a change in the shared constraints, which would
move the layout of release 2.0. It applies to the input port paths only, because a global hold margin of
10 ps cost about 5,400 buffers in run 7. On the layout of runs 17 and 18 (one DEF) the FF model gives
``llr_ready`` a hold time of 113.2 ps (rise) and 107.9 ps (fall) at the smallest transitions, and the FF
session's hold check, which times every input with an ideal edge, passed with +5.1 ps at a register
path. On run 16, before the functional-mode hold repair below, that session had failed on two lane
adders.

Port registers and budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two further settings of the derivative act on the port paths. In the tree stage, where a port register
is clocked more than 15 ps after the mean arrival at SS, the first buffer of its clock path below the
trunk that can grow takes the next size, for up to four rounds (``port_clock_late``). The port budgets
count from the mean arrival, so a late port register gives that time away on its port path.

The budgets count from the register nearest the mean clock arrival. The constraints choose it on the
wires that a session knows when it reads them, and sign-off chooses it on extracted wires. With
``port_budgets_extracted`` set, the repair on extracted wires first extracts the routed design and reads
the constraints again, so the repair and sign-off count from the same register.

Registers that an input port reaches lose setup on that path when their clock arrives ahead of the
mean. In run 21, ``u_output.read_pointer``, behind its own gate 67 ps ahead of the reference register at
SS, missed setup from ``llr_ready`` by 7.2 ps at sign-off, while the paths that it launches kept 119 ps.
The eco stage therefore first extracts the routed design, and where such a register misses 10 ps at SS
(``input_capture_margin``) and every register behind its clock gate keeps 60 ps on the paths that it
launches (``input_capture_keep``), it puts a BUFx4 ahead of the gate's clock pin, places it alone, routes
the gate's two clock nets again and measures once more, for up to three buffers. The hold repair that
follows sees the later clock. Both levels have these settings; the derivative's released layouts come
from their own commits and do not run it.

Levels and sign-off
-------------------

``make`` takes ``LEVEL=mimo_demod`` (the default) or ``LEVEL=mimo_demod_compact``. The derivative's
settings file, flow/levels/mimo_demod_compact.tcl, is read after flow/settings.tcl and changes only the
settings named above. The stages are those of ``mimo_demod``. Synthesis is shared in build/mimo_demod
(94,820 cells, 19,305 of them registers), and the derivative's layout goes to build/mimo_demod_compact.

The flow's changes for the derivative leave release 2.0 alone. Every new setting defaults to the
behaviour of 2.0, and the layout of ``mimo_demod`` built at the head must have release 2.0's final DEF,
MD5 91641ece297c0050890f56cef265cb97. ``make check-head-2.0`` builds it and compares the sum, and it gave
that sum in runs 16 to 18. ``make check-release-2.0`` rebuilds release 2.0 from
commit 6713482 under build/releases/2.0 and compares the same sum. It gave that sum in 16 minutes at four
threads.

``make signoff`` lays out at four threads and runs the sign-off command at eight jobs. It rebuilds release
1.0 from its commit as the frozen start of ``mimo_demod`` beside synthesis and the layouts, builds both
levels to GDS side by side and checks release 2.0's MD5 on the head's ``mimo_demod``. It then runs the sign-off command on each level in turn, because a whole
sign-off needs about 36 GB of the machine's 47 GB, with the own checks of both levels beside it (clock
report, SLVT share, slice regions, scan shift, four-state simulation and the floorplan check). Only a
run that ends in SIGNOFF PASS on both levels, with every step passing, signs off the head. Run 18 did,
from a clean checkout of commit 17929c5, in 1 hour 48 minutes. ``make signoff-level LEVEL=...`` signs
off one level after its frozen start.

CI places the derivative from the shared synthesis in a lane of its own, beside the lanes of the RTL
checks and of ``mimo_demod``, and runs its floorplan check, the failing copy with a channel and its
early sign-off.

The derivative's views are built and checked as 2.0's are (``make views``, ``make check-views``). ``make
compare-lef LEVEL=mimo_demod_compact`` compares its abstract with 2.0's, which ``make views`` writes for
``mimo_demod``. It expects the same pin names, layers, edges and order, the same places along the west,
south and east edges, the outline of the derivative's settings and the supply straps at the reference's
places. On the layout of runs 17 and 18 every view session ended on its timing checks and passed,
check-views passed (832 port times within 5.49 ps at SS and 2.69 ps at FF) and compare-lef passed (221
pins, 40 supply shapes). A copy of the abstract with ``llr_valid`` on the west edge fails both.

If three different, well-founded attempts miss a goal of the derivative, that goal stays in its pending
rows with the best figure and the limiting cause. The views and the release then go on from its best
routed database, and the README says what is not signed off.


Release 3.1: symmetric LLRs
===========================

Release 3.1 is the compact derivative of release 3.0 with the LLR range changed from [-32, +31] to
[-31, +31]. A saturated -32 has no positive counterpart, so a strong 0 and a strong 1 differed by one
step, and a decoder that reads an LLR as sign and five-bit magnitude had to clip it again. Every LLR in
[-31, +31] keeps its value. Releases 2.0 and 3.0 keep [-32, +31] and are rebuilt from their own commits.

``llr_round`` of ``llr_merge`` still rounds and saturates to [-32, +31] in its four instances
(ordering A and ordering B, each for the even and the odd LLR of a pair). Each of the sixteen LLR
registers then loads -31 where its next value is -32, so a rounded value below -31 leaves as -31, and
that includes an exact -32. For example, with ``LLR_SCALE1`` at 4096 a minima difference of -520 is
-32.5 after scaling, rounds half up to -32 and leaves as -31. Where 3.0 gave -32, release 3.1 gives
-31, and every other value is unchanged. The registers only ever load rounded values or zero, so the
clamp there gives the same LLRs as a clamp in ``llr_round``. It sits at the registers because the
synthesized merge keeps a rounded value of its own for three of the four instances only (see *The
patch* below), and the RTL must match the patched netlist register by register for the equivalence
proofs. The reference model does the same with ``clamp_llr`` on the LLR only, and its
``sat()`` keeps the two's complement range for pilot separation, interpolation and preprocessing.

The release is made the way a block on silicon is changed, in metal only. Its base is the derivative laid
out again from the RTL before the change, with spare cells added after global placement, and signed off
on its own. The patch then connects spare cells near the LLR registers and changes no cell and no other
wiring of the base.

Spare cells
-----------

The base has 39 clusters of spare gates, added after global placement (flow/spare_cells.tcl). A
cluster holds two each of INVx1, NAND2x1 and NOR2x1, one each of AOI21x1, OAI21x1, AO21x1, OA21x2,
XOR2xp5, XNOR2xp5 and BUFx4 (the clock tree's smallest buffer), all LVT, and one TIELOx1 that holds every
input of the cluster low. Outputs are open, and every spare and tie net is dont_touch. The kit has no
MUX2, so a mux is built from NAND2 gates and an inverter. The spares hold no flops, so the scan chains
and the scan shift check are the same as without them.

The clusters stand where changes after tape-out are expected: four at the LLR registers, ten over the
merge and output, six on the input side, three at the sequencer and four at the configuration
registers, each placed on a register of its group by k-means of the group's register positions. A
floor of twelve more lies on a 40 um grid over the rest of the core, so that no register is more than
about 28 um from a cluster, some 5 fF of wire, or the load of five x1 inputs. The four clusters at the
LLR registers also hold the patch's cells with a margin of 50% (NOR2 48, NAND2 24, INV 24 and AO21 24
over the four), which leaves room for a second change of the same size there. The settings are in
flow/settings.tcl and flow/levels/mimo_demod_compact.tcl.

The patch
---------

The patch is derived before the base is laid out, on its synthesis netlist (scripts/derive_llr_patch.py,
``make patch-derivation``). For each rounding instance, bit and pair slot the script looks for a net in
the fan-in of the four slot registers that equals the rounded bit on random and edge-case products,
simulated with the cells' Liberty functions. Three instances keep such nets, but ordering B's odd LLR
has no net of bit 5 after ``round_zero`` and no bit 0 of its own before it, so the patch takes the
per-register form. Only bit 0 changes (-32 is 100000 and -31 is 100001):

::

   bit0' = bit0 | (bit5 & ~(bit4 | bit3 | bit2 | bit1))

This is five cells at each of the sixteen LLR registers, two NOR2, a NAND2, an inverter and an AO21 (80
cells), on the register's own input nets, with bit 0's register moved onto the AO21's output. The
replaced logic stays in place.

On the base's routed layout the same derivation on the final netlist names the nets, and
scripts/map_llr_patch.tcl gives each patch cell the nearest free spare of its kind. A router stage
(flow/patch_connections.tcl) makes the connections on the base's database and removes the wiring of
every net whose pins changed. Those nets are routed in a scratch session from the DEF in which every
other net is held as special wiring (flow/route_held.tcl), and only their entries are spliced into the
patched DEF (scripts/splice_routes.py). No cell is added, moved, resized or mirrored, fill stays, and
every other net, clock nets included, keeps its wiring.

The equivalence reference (``files.synth``) is the base's synthesis netlist with the patch's cells
applied, and ``make patch-equivalence`` proves it equal to the RTL of release 3.1. A fresh synthesis of
the new RTL rebuilds the merge's scale multipliers, which equivalence cannot then pair register by
register.

Tests and levels
----------------

The bench keeps its twelve runs. The numerics case gains cells of a flat 256QAM channel whose LLRs round
to -33, -32, -31, +31 and +32, in each of the four rounding instances and each of the four pair slots.
The case generator (model/make_cases.py) prints how many LLRs reach each value in each instance and
slot, and it stops without writing the case when one is missing. The numerics run must fail on the RTL
and the synthesized netlist of the base and pass on those of release 3.1. Every case already held LLRs
of -32, so the expected files of the other cases change too, in those LLRs alone.

``mimo_demod_compact`` at the head is release 3.1: ``make`` rebuilds the base from its own commit
(4a30009), checks its final DEF against the signed-off base's MD5, and applies the patch. Its sign-off
keeps the limits and goals of 3.0 and adds a frozen check against the base (its cells, fill, ports, pin
shapes, pin order, outline and the M8 and M9 grid). ``mimo_demod`` at the head is laid out from the new
RTL with spare cells by the same plan and signed off, but it is not a release. Its clusters start on
registers at least 20 um inside the core, because clusters at the east edge took the sites beside the
``llr_valid`` port register that placement repair needed (see the run record of release 3.1). Release 2.0 and 3.0 are
rebuilt from their commits by ``make check-release-2.0`` and ``make check-release-3.0``.


Verification plan
=================

The self-checking testbench (tb/mimo_demod_tb.sv) is written from this specification and
*Chrysolite-MIMO interface* by someone other than the RTL's author. It reads a case from
tests/cases/NAME.in.hex and NAME.exp.hex, which model/make_cases.py writes from the reference model, and
compares every output cell bit for bit. Each input line carries a control field, which tells the bench
to do one of the following:

* send the cell,
* apply a reset of exactly the minimum length, then send the cell in the first cycle that ``fft_ready``
  allows,
* wait until every earlier output has arrived, then send the cell into the empty block and assert the
  latency bound of *Chrysolite-MIMO interface*.

The expected file marks the resets, and outputs of cells
sent before a reset may be cut short there. The bench checks ``fft_ready`` and ``llr_valid`` inside and
right after each reset, and that the output is held while ``llr_ready`` is low. Plusargs set random
input gaps and random ``llr_ready`` stalls, including one-cycle highs and lows and long holds that fill
the result FIFO.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 16 60 24

   * - Case
     - Content
     - Review rows
   * - workload
     - Dx 4, Dy 2, 256QAM on both streams, a four-entry hop table, 96 data cells back to back after
       priming. Without gaps or stalls it prints ``FIGURE cell_cycles`` (mean over at least 64 cells in
       steady state) and ``FIGURE lanes``, and gives the activity for power.
     - R6, R8
   * - constellations
     - Every one of the 16 constellation pairs, with the combining angle changing between pairs
     - R1, R6
   * - mixed
     - Dx 8, Dy 4, sign pattern 0110, 16QAM and 64QAM, a 16-entry hop table, ``first`` in mid-symbol, a
       constellation change in the stream, run with input gaps and ``llr_ready`` stalls
     - R5, S3
   * - dx4
     - 8K band (last column 1727) at Dx 4 with Dy 2 and then Dy 4, across the symbol wrap, data at the
       band edges, and data of symbol ``n`` interleaved in carrier order with the pilots of ``n + Dy``
     - R3, S1, S2
   * - dx16
     - The same at Dx 16 (32K)
     - R3, S1, S2
   * - channels
     - Zero, rank-one, one-path and fading channels, which give zero pivots and determinants
     - S2
   * - config
     - A single data cell into the empty block followed by a configuration cell, at every constellation
       pair with the latency bound asserted. A configuration cell between the first and second pilot of
       a symbol, once an ``LLR_SCALE1`` write and once a ``PILOT_GAIN`` write.
     - R1, R2
   * - reset
     - Resets in mid-traffic, a cell in the first cycle after each reset, and a data cell right after a
       reset, which leaves erased
     - R4
   * - priming
     - A ``SIGN_PATTERN`` write after four pilots of symbol 1 with a word partly merged, erased cells
       until 2 Dy complete symbols, and pilots of ``n + Dy + 1`` right after the data of ``n``
     - S1, S3, S4

The case list does not yet hold a lone pilot (``LAST_COLUMN`` below Dy), a configuration cell other
than a pilot-path write against a partly merged word, or the Dx code 3.

Further builds of the same bench set ``MIMO_LANES`` to 3, 5 and 6 beside the shipped value, and run the
constellations and workload cases bit-exact, with ``FIGURE cell_cycles`` equal to 512 / ``LANES`` (R6).

The model tests (tests/test_model.py) check the model's arithmetic against the transmitter's equations
and against floating point:

.. list-table:: Model tests
   :header-rows: 1
   :widths: 40 45 15

   * - Test
     - Check
     - Review rows
   * - ``test_precoding_order``
     - The worked case of ``H R C`` above returns both points unrotated
     - S5
   * - ``test_decisions_follow_transmitted_bits``
     - In up to 400 random trials of channel, combining angle and hop (ill-conditioned channels
       skipped), hard decisions from the LLR signs match the transmitted bits in all but 0.5%
     - S5
   * - ``test_reciprocal_accuracy``
     - Relative error of the reciprocal below 1.1e-4 for every 16-bit mantissa just under its rounding
       step, for 2,000 random values up to 50 bits and for 67,426,058,239, and zero for zero
     - none
   * - ``test_three_tap_separation_is_centred``
     - With a linear phase across the band the three-tap estimate has no offset and no false ``h_r1``,
       where the pair form has both
     - S2
   * - ``test_llr_clamp_is_symmetric``
     - Rounded LLRs of -33, -32 and -31 leave as -31, and +31 and +32 as +31, also on 300 cells of a flat
       256QAM channel, where no -32 appears
     - M4
   * - ``test_sat_keeps_twos_complement_range``
     - ``sat6`` still gives -32, and pilot separation still reaches -128
     - M4

Sign-off runs the bench on the RTL and on both netlists (gate-level simulation from random starts and
from all ones, R4), coverage and mutants, and checks the locked goals on the workload's figures:
``cell_cycles`` at most 172.4, and ``cell_cycles x lanes`` within 511.5 to 512.5 (R8). Its clock check
holds the port registers to the mean arrival, and its slack check covers the shift mode at FF (R9). The
project's own scripts add a four-state simulation from an all-unknown start at the minimum reset length
with no control output unknown after reset (R4), a scan shift simulation through every chain (R9), and
the floorplan check of utilization, aspect, macro rows and orientation, pin sides and routing layers in
CI (R7). *Chrysolite-MIMO design review* lists which of these have run.

Release 1.1 ran the same checks on its own RTL and layout. The sign-off command's lock, design and
bench checks ran on the patched RTL, and all twelve bench runs passed on it. The ECO's netlist
was proven equivalent to the patched RTL. The scan shift simulation of the ECO netlist read the lengths
and polarities that the ECO wrote and required a polarity for every chain (E3). The clock report holds
the SRAM windows and the SRAM clock-pin slew, and it must fail on a copy of the layout with an ICGx1 at
one SRAM (E1, E2).

Release 2.0 runs the checks on its own RTL and layout. Sign-off's equivalence check compares the final
netlist with a fresh synthesis of the committed RTL. The scan shift simulation reads the chain lengths
from the stitch log of the full flow, which has no polarity lines, so each chain's polarity follows from
the parity of its length as in release 1.0. The four-state simulation watches every clock gate of the
netlist and requires eight of them in front of SRAMs (G1). The clock report recomputes the SRAM windows
at 909 ps on the grade's layout and reads the SRAM clock-pin slews (G1, G5).

Release 3.0 runs the checks of release 2.0 on its own layout, from the same RTL and synthesis. Its
floorplan check takes the band, the density ceiling and the row-gap rule from the derivative's settings,
and ``make check-floorplan-broken`` must fail on the row gap (C1, C2). Its view sessions end on their
timing checks (C5), and ``make signoff`` signs off both levels from one head (C4).
