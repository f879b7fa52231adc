=================================
Chrysolite-MIMO integration notes
=================================

``mimo_demod`` is the 2x2 MIMO demodulator of the ATSC 3.0 receiver. It takes OFDM cells from the FFT on
its west edge and sends sixteen 6-bit LLRs per data cell to the time deinterleaver from its east edge.
It is one flat ASAP7 block with one clock (``clk``, 1,100 MHz), eight ``fakeram_256x128`` SRAMs, each
behind a clock gate of its own, and three candidate lanes, which take 170.7 cycles per 256QAM cell.
Synthesis gives 94,820 cells, 19,305 of them registers. Ports and transfers are specified in
*Chrysolite-MIMO interface*, and the function in *Chrysolite-MIMO specification*.

Release 2.0 is the 1,100 MHz speed grade of release 1.1 and a drop-in for it. The die, the core, the
signal pins, their order and the M8 and M9 supply straps are those of 1.1. Sign-off's frozen check holds
the pins, the pin order and the outline against the final layout of release 1.0 rebuilt from its
commit, which has the same pins and outline as 1.1, and it passed on run 14. Inside the outline the
block is laid out again from the committed RTL, which now contains the SRAM clock gates that release 1.1
added as an ECO. Measured figures come from run 14, the first layout at 909 ps.

Release 3.0 (``mimo_demod_compact``) is a compact derivative of release 2.0 for an SoC slot of at most
44,000 um2. It has the same RTL, function, clock, ports, port budgets and pin order as 2.0, in a die of
250.668 x 175.500 um, and the west and south pins and the LLR pins' heights are those of 2.0 (see `From
release 2.0 to release 3.0`_). Both releases are built from one head, and the SoC takes the one that
fits its slot. Each figure of the derivative names its run: run 16 is its first layout, and runs 17
and 18 built the released one (one DEF).

Release 3.1 is release 3.0 with the LLR range made symmetric, [-31, +31], as a metal-only change. Its
layout is a base of the derivative with spare cells, laid out again from the RTL of 3.0 and signed off
on its own, with 80 of those spares connected by new wiring on M1 to M7. Outline, pins, pin order, the
M8 and M9 straps, every cell and every other net are those of the base, so an SoC that takes 3.0 takes
3.1 with the same abstract (see `From release 3.0 to release 3.1`_). The LLR range of each release:

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Release
     - Level
     - LLRs at ``llr_data``
   * - 1.0, 1.1, 2.0
     - ``mimo_demod``
     - -32 to +31, -32 for every LLR that saturates low
   * - 3.0
     - ``mimo_demod_compact``
     - -32 to +31
   * - 3.1
     - ``mimo_demod_compact``
     - -31 to +31, the code 100000 never appears

``mimo_demod`` at the head is laid out from the RTL of 3.1 with spare cells and has the symmetric range,
but it is not a release. An SoC that needs 2.0's outline takes release 2.0, rebuilt from its commit.

.. contents::
   :local:
   :depth: 1


Outline and pins
================

The outline of ``mimo_demod`` was fixed at RTL freeze from the floorplan of the three-lane synthesis,
and releases 1.0 to 2.0 keep it. Release 3.0 is two SRAMs high and as wide as a die of 44,000 um2 allows
on the site grid.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Figure
     - 2.0 die
     - 2.0 core
     - 3.0 die
     - 3.0 core
   * - Width
     - 278.586 um
     - 274.266 um
     - 250.668 um
     - 246.348 um
   * - Height
     - 187.920 um
     - 183.600 um
     - 175.500 um
     - 171.180 um
   * - Area
     - 52,351.9 um2
     - 50,355.2 um2
     - 43,992.2 um2
     - 42,169.9 um2
   * - Lower-left corner
     - 0, 0
     - 2.160, 2.160 um
     - 0, 0
     - 2.160, 2.160 um

The eight SRAMs stand in two rows in the west part of the core, and the lanes and the merge in the east
part, beside the LLR pins. Signals use M1 to M7 only. Over the block, M8 and M9 carry nothing but the
supply straps given in `Supply`_, so the SoC can route over the block on those layers between the
straps. The north edge has no pins.

Signal pins are 24 nm wide and 84 nm deep, at the die edge, at least 0.192 um apart. The positions below
were set in the three-lane layout of release 1.0, where placement repair moved the pins along their
edges to the registers that drive or take them. Release 2.0 places every pin at its 1.1 position in the
floorplan, and release 3.0 places every pin at its 2.0 position, with the east pins on its own east
edge. No later stage moves them. Positions are pin centres, measured from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 8 7 33 7 21 12 12

   * - Edge
     - Layer
     - Ports
     - Pins
     - Position along the edge, both releases
     - Across the edge, 2.0
     - Across the edge, 3.0
   * - West
     - M4
     - ``fft_valid``, ``fft_ready``, ``fft_data[47:0]``, ``fft_tag[26:0]``
     - 77
     - y = 83.676 to 105.948 um
     - x = 0.042 um
     - x = 0.042 um
   * - East
     - M4
     - ``llr_valid``, ``llr_ready``, ``llr_data[95:0]``, ``llr_tag[24:0]``
     - 123
     - y = 30.876 to 131.868 um
     - x = 278.544 um
     - x = 250.626 um
   * - South
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
     - x = 129.756 to 246.492 um
     - y = 0.042 um
     - y = 0.042 um

On the south edge ``clk`` lies at x = 143.388 um, ``rst_n`` at 205.980 um and ``scan_en`` at 174.684 um.
The eight ``scan_out`` pins lie together between 173.340 and 174.876 um, and in release 1.0 each
``scan_in`` pin stood near the first flop of its chain.

From release 2.0 to release 3.0
-------------------------------

The derivative is a drop-in for 2.0 in everything but the outline. The SoC's slot shrinks by 27.918 um
in x and 12.420 um in y, and the block keeps its south-west corner as the reference for every pin and
strap.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.0
     - Release 3.0
   * - Die
     - 278.586 x 187.920 um
     - 250.668 x 175.500 um
   * - Core
     - 274.266 x 183.600 um
     - 246.348 x 171.180 um
   * - East pins, x
     - 278.544 um
     - 250.626 um
   * - M9 strap pairs
     - 13
     - 12
   * - M8 strap pairs
     - 9
     - 8

Everything else stays: the ports, their order on every edge, the west pins and the south pins at the
same places, the east pins at the same heights, the layers, the core margin of 2.160 um, and the strap
pitch, width and places measured from the die's south-west corner. The FFT bus therefore meets both
blocks at the same points, and the LLR bus at the same heights 27.918 um further west. The block is laid
out afresh inside the smaller outline, so its clock tree, timing models and scan order are its own, and
the SoC takes them from the level that it integrates (see `Clock`_, `Port timing`_ and `Scan`_).

From release 3.0 to release 3.1
-------------------------------

Release 3.1 keeps 3.0's outline, pins, pin order, layers and M8 and M9 straps exactly, so the abstract
of 3.0 serves for floorplanning. Its base was laid out again with spare cells, so the clock tree, the
placement and the scan order inside the block are those of the base, not of 3.0, and the SoC takes the
timing models, the netlist and the scan tables of 3.1. The patch itself adds no cell and moves no
clock wire. The only change at the ports is the LLR range.


Supply
======

``VDD`` and ``VSS`` are pins on M8 and M9 only. Their straps are the SoC's grid where it crosses the
block, so the SoC must run its own M8 and M9 straps at the same pitch and place the block so that every
strap of the block lies on a strap of the same net. Inside, the block has M1 and M2 rails and straps on
M5 to M7, which the SoC does not see.

.. list-table::
   :header-rows: 1
   :widths: 8 8 12 8 8 20 20 16

   * - Release
     - Layer
     - Direction
     - Pairs
     - Width
     - ``VSS`` strap centres
     - ``VDD`` strap centres
     - Span
   * - 2.0
     - M9
     - vertical
     - 13
     - 1.6 um
     - x = 4.16 + 21.6 k um, k = 0 to 12
     - x = 7.36 + 21.6 k um, k = 0 to 12
     - y = 2.151 to 185.769 um
   * - 2.0
     - M8
     - horizontal
     - 9
     - 1.6 um
     - y = 4.16 + 21.6 k um, k = 0 to 8
     - y = 7.36 + 21.6 k um, k = 0 to 8
     - x = 2.160 to 276.426 um
   * - 3.0
     - M9
     - vertical
     - 12
     - 1.6 um
     - x = 4.16 + 21.6 k um, k = 0 to 11
     - x = 7.36 + 21.6 k um, k = 0 to 11
     - y = 2.151 to 173.349 um
   * - 3.0
     - M8
     - horizontal
     - 8
     - 1.6 um
     - y = 4.16 + 21.6 k um, k = 0 to 7
     - y = 7.36 + 21.6 k um, k = 0 to 7
     - x = 2.160 to 248.508 um

The pitch is 21.6 um on both layers, and within a pair the ``VDD`` strap lies 3.2 um east of (or above)
the ``VSS`` strap, with 1.6 um between them. The first ``VSS`` strap is centred 2.0 um from the core
corner, that is 4.16 um from the die corner, in both releases. For example, if the SoC's ``VSS`` M9
straps are centred at x = 10.0 + 21.6 n um, the block's lower-left corner must stand at
x = 5.84 + 21.6 n um.

The specification allows a static IR drop of 2% of the supply on each rail, and the drop inside the
block adds to the drop of the SoC's grid down to the block's straps. Sign-off feeds the block over its
13 M9 straps of each net as ideal supplies and measures the rest. In run 14, on the workload at TT and
1,100 MHz, the block's own drop was 0.51% on ``VDD`` (3.59 mV) and 0.48% on ``VSS`` (3.36 mV), so the
SoC's grid may drop at most 1.49% on ``VDD`` and 1.52% on ``VSS`` at the block's straps. Both figures rest
on the SRAM power estimate in `Power`_. Release 2.0 builds its grid with the script of release 1.0 on
the same core, and the 44 M8 and M9 stripes of run 14's final DEF are the same as those of the rebuilt
1.0 layout. Release 3.0 builds it with the same script on its own core, which gives the 40 straps of the
table.


Clock
=====

``clk`` runs at 1,100 MHz (909 ps) in operation and drives one clock tree from its south pin. Every
register sits one clock gate deep, so the tree balances gated and free branches, and the port registers
arrive close to the mean. Each SRAM clock pin is driven by a clock gate of its own, which is open for the
SRAM's accesses, through reset and in shift, and the SRAM pins are clocked ahead of their registers on
purpose. Both are internal to the block. Insertion delay from the ``clk`` pin to the register clock pins,
with extracted parasitics, in run 14 (own clock report, mode ``func``):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Earliest
     - Latest
     - Mean
   * - SS
     - 294.0 ps
     - 395.2 ps
     - 328.7 ps
   * - TT
     - 223.5 ps
     - 308.8 ps
     - 249.1 ps
   * - FF
     - 183.8 ps
     - 259.9 ps
     - 204.1 ps

Every port budget counts from the mean arrival, so the SoC should take ``clk`` as a sink with the mean
as its insertion delay (328.7 ps at SS, 204.1 ps at FF) and balance the FFT's and the deinterleaver's
registers to it. The port registers lie within 8.6 ps of the mean at SS, 11.8 ps at TT and 15.1 ps at
FF (the block's limit is 30 ps). The clock must run through reset, and the same pin takes the 100 MHz
shift clock in scan. Note that the tree differs from that of release 1.1, which had 317.2 ps at SS and
196.3 ps at FF, so an SoC that balanced its registers to 1.1 must take the new means.

Release 3.0 has a tree of its own, built for its placement with the same structure. It is shallower than
that of 2.0, and on its first layout (run 16) the mean insertion at SS was 266.7 ps against 328.7 ps.
An SoC that moves from 2.0 to 3.0 must therefore balance its registers to the derivative's means.


Port timing
===========

The budgets are the specification's, as input and output delays from the mean clock arrival, and they
are the same in picoseconds as in release 1.1. The block's part of the 909 ps period is what is left
after the budget and the 30 ps setup uncertainty, 91 ps less than at 1.0 GHz. Minimum delays are 0 ps
on every port, so the SoC's data at a block input must not change before the mean arrival, and the
SoC's hold requirement at the register that takes a block output must be 0 ps or less from it. Any skew
of the SoC's registers against the mean comes out of the SoC's part.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 12 28

   * - Ports
     - SoC side
     - Budget outside
     - Block's part
     - Worst slack in run 14 (setup at SS, hold at FF)
   * - ``fft_valid``, ``fft_data``, ``fft_tag``
     - Arrive by 450 ps after the mean arrival
     - 450 ps input delay
     - 429 ps
     - at least +15.5 ps, hold at least +3.5 ps
   * - ``fft_ready``
     - Taken within 450 ps, setup included
     - 450 ps output delay
     - 429 ps
     - at least +52.6 ps, hold +49.9 ps
   * - ``llr_valid``, ``llr_data``, ``llr_tag``
     - Taken within 650 ps, setup included
     - 650 ps output delay
     - 229 ps
     - +52.6 ps (``llr_valid``), hold at least +49.9 ps
   * - ``llr_ready``
     - Arrives by 650 ps after the mean arrival
     - 650 ps input delay
     - 229 ps
     - at least +15.5 ps, hold +3.5 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 40% of the period
     - 363.6 ps (``func``), 4 ns (``shift``)
     - 60%
     - in ``shift`` +3,817 ps (``scan_en``) and +1,418 ps (``scan_out``)

Sign-off reports the worst path of each kind, not of each port, so an "at least" figure is the block's
worst of that kind. At SS the worst setup path (+15.5 ps) lies inside preprocessing, and the worst
output path is ``llr_valid``. At TT and FF the worst setup path starts at ``llr_ready`` (+71.9 and
+101.9 ps), and at FF the worst hold path of the block runs from ``llr_ready`` to
``u_output.out_data[17]``. On the router's timing at global route, after the repair there, the FFT
inputs had +78.7 ps and ``llr_ready`` -7.2 ps, which the repair on extracted wires then closed.

``fft_ready`` leaves from a flop, and the FFT inputs go straight into the skid buffer in the west strip.
On the LLR side the budget covers the wire across the die to the deinterleaver, with no retiming stage.
``llr_valid``, ``llr_data`` and ``llr_tag`` leave from the output register against the east edge.
``llr_ready`` lands on flops through one mux level only, as the load enable of the output register and
the read pointer of the result FIFO. It must reach the block in the same cycle as the deinterleaver
decides it. A register on ``llr_ready`` would leave the block unable to tell whether the cell on the
port was taken, and cells would be lost or repeated. ``llr_ready`` has the smallest margins of any port,
so the SoC's path must stay within its 650 ps and must not change before the mean arrival.

Every input was timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 4 fF load. A weaker
driver or a larger load at the SoC needs the port timing repeated with the block's timing views.
Release 3.0 has the same budgets, minimum delays, driver and load.

Hold at ``llr_ready`` in the timing models
------------------------------------------

A timing model is written from constraints without driving cells, so in the model an input reaches its
first registers about 5 ps sooner than through the ``BUFx4_ASAP7_75t_R`` above. A model can therefore
ask the SoC for a little more hold than the block's own timing shows.

For release 2.0 this happens at ``llr_ready`` at FF. The FF model of its views (the layout of run 14,
which run 15 rebuilt byte for byte) gives ``llr_ready`` a hold time against ``clk`` of 176.26 ps for a
rising and 174.04 ps for a falling input at the smallest transitions (0 ps on ``clk`` and on
``llr_ready``). Over the model's table it ranges from 167.4 to 200.2 ps (rise) and from 142.9 to
198.0 ps (fall). The budgets count from the register nearest the mean clock arrival,
``u_interpolator.blend_cell[34]``, which is clocked 183.56 ps after the ``clk`` pin at FF. With the 8 ps
hold uncertainty the model asks 0.70 ps beyond the interface's minimum delay of 0 on a rising
``llr_ready``, and meets a falling one with 1.52 ps to spare. An SoC that integrates release 2.0 must
therefore hold a rising ``llr_ready`` until 0.70 ps after the mean arrival at FF. Sign-off with the
block's own constraints, which have the driving cell, reads +3.5 ps of hold on this path.

Release 3.0 repairs hold on its input port paths with 6 ps more margin than its register paths, so that
its FF model asks for no hold beyond the minimum delay of 0 at any input. The sessions that write its
models end on their timing checks, hold included, and on the layout of release 3.0 (runs 17 and 18) the
FF session passed them. Its FF model gives ``llr_ready`` 113.2 ps (rise) and 107.9 ps (fall) at the
smallest transitions, against a mean clock arrival of 161.9 ps at FF.


Reset
=====

``rst_n`` is active low and asynchronous at the pin, and it must keep the reset rule of
*Chrysolite-MIMO interface*, section *Reset*, which also gives the edges at which ``fft_ready`` and
``llr_valid`` fall and ``fft_ready`` rises again. It must be low for at least 4 rising edges of ``clk``,
with the clock running, because every register behind the two-stage synchronizer resets synchronously.
Within that rule it may fall and rise at any time relative to ``clk``. No port accepts a transfer while
the logic behind it is in reset. Inside the block, the pin's path has a bound of one period and no hold
check, so the SoC gives ``rst_n`` no input budget.

A reset loses every cell in flight, and the SRAM contents stay. Data cells leave erased until 2 Dy
complete pilot symbols have been stored. *Chrysolite-MIMO interface*, section *Reset*, gives the full
rules.

Releases 1.0 to 3.1 clear ``fft_ready`` and ``llr_valid`` one edge later than the interface gives,
together with the rest of the block: both are still high as the third rising edge after ``rst_n`` falls
samples them (the fourth where the first edge misses the fall), while that edge clears every other
register. A cell offered at that edge is taken and lost with the cells in flight, and an output cell
can still be handed over at it.


Scan
====

Every flop is a scan flop, in eight chains from ``scan_in[k]`` to ``scan_out[k]``, stitched by location
after the first global placement. Shift runs at 100 MHz on ``clk`` with ``scan_en`` high, which also
opens every clock gate. ``scan_en`` must keep the timing rule of *Chrysolite-MIMO interface*, section
*Scan*. ``scan_in[k]`` drives the scan input of the chain's first flop, and each flop's QN drives the scan
input of the next, because the scan flop has only a QN output. Every stage therefore inverts, and a chain
of L flops gives back at ``scan_out[k]`` what ``scan_in[k]`` carried L shift cycles earlier, inverted
when L is odd. Each ``scan_out`` leaves through an AND gate with ``scan_en``, so it is low outside shift.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chain
     - Flops
     - ``scan_out`` against ``scan_in``
     - Chains
   * - 0 to 6
     - 2,413
     - inverted
     - 7
   * - 7
     - 2,414
     - same polarity
     - 1

The table is that of release 2.0, from the stitch of run 14. The chains hold all 19,305 flops, so 2,414
shift cycles load or unload every chain. The stitch orders the clock-gating groups, and the flops
within each group, along a serpentine over vertical strips of the core, so a chain stays within a
gating group where it can and each link is short. It then cuts the order into eight chains of nearly
equal length, keeping the two stages of the reset synchronizer together and ending no chain on one of
them. The stitch log gives only the lengths, so the polarities follow from them, as in release 1.0.
Because the grade is placed and stitched afresh, the order of the flops differs from release 1.1, and
patterns must be generated again from the grade's netlist.

Release 3.0 is stitched the same way on its own placement. Its stitch in run 16 gives the lengths of the
table, 2,413 flops in chains 0 to 6 and 2,414 in chain 7, so the polarities are those of the table too,
with scan in and scan out at the same south pins as in 2.0. The order of its flops is its own, so its
patterns come from its own netlist.

At the head the reset synchronizer's second stage is a falling-edge flop, so the netlist holds 19,306
flops, and the chain that holds the synchronizer gives back at ``scan_out[k]`` what ``scan_in[k]``
carried one cycle fewer than it has flops earlier: the falling-edge flop takes, at the falling edge, the
bit that the first stage took at that cycle's rising edge. Its polarity still follows its flops,
inverted when their number is odd. The stitch of runs 25 and 27 gives ``mimo_demod`` 2,414 flops in
chains 3 and 7 and 2,413 in the others, the synchronizer in chain 2 (2,412 cycles), and the derivative
2,414 in chains 3 and 7 and 2,413 in the others, the synchronizer in chain 0 (2,412 cycles). In the
hand-off netlist that flop is the one SDFL cell, ``u_reset.early``.

The scan shift simulation shifts one random pattern through every chain of the netlist at 100 MHz,
with ``scan_in`` changed at both ends of its 4 ns budget, and checks each chain's length and polarity
against the table and that the chains hold every flop. It passed on the final netlist of runs 14 and
15, with the lengths and polarities of the table (19,305 flops), and passes in CI on the placed
netlist.

Power
=====

On the testbench's workload (256QAM on both streams, data cells back to back, 15.3 us at 1,100 MHz),
at TT with extracted parasitics, release 2.0 draws 27.9 mW in run 14. Of this, 13.1 mW is the SRAMs',
and that part is an estimate. The ``fakeram_256x128`` has a typical view only, and sign-off adds the
specification's 1.5 mW for each SRAM to the energy that its Liberty view gives at the pins. Leakage is
1.3 mW and the clock network 5.1 mW. Glitch power is left out, because the activity comes from a
simulation without cell delays. The goal is at most 32 mW, and about 29 mW was expected. Release 3.0
has the same goal on the same workload.

The view of ``fakeram_256x128`` charges 1.345 pJ at every edge of its clock pin, whatever ``ce_in`` is,
so the eight SRAM clocks alone cost 21.5 mW at 1.0 GHz in release 1.0, which drew 47.8 mW on the
workload (run 10). Since release 1.1 each SRAM's clock stops between its accesses, and release 1.1 drew
26.2 mW at 1.0 GHz (run 12). In scan shift every gate is open, and the SRAMs are clocked on every shift
edge as in release 1.0.

Slice placement
===============

The slice placement script places the registers of each candidate lane (the lane datapath and its
running minima) and those of the merge and the output in bit-ordered columns, one region per unit. The
lane regions are stacked north to south east of preprocessing, all as wide as the widest needs, and the
merge and output region stands against the east core edge over the full height, beside the LLR pins.
Within a unit the words follow in pipeline order (the number that ends a word's name), each with its
bits in order. Wide flat vectors of the minimum-tracking datapath are cut into words of the widths that
the flow's settings give (``minima`` 18 bits, ``difference`` 19, ``llr`` 6 and so on). Each region is
sized for its unit's cells at a slice density of 0.4 in release 2.0 and 0.55 in release 3.0. Every cell
of a unit joins the region's group, the registers stay in their columns, and the placer puts the rest of
the unit around them inside the region. Later stages add buffers and inverters that serve a region to
its group.

The script works on the layout database, not on a netlist. It needs the floorplan ahead of it, with the
SRAMs, rows and taps in place, and it finds the cells of each unit by the module path that synthesis
keeps in the flat netlist's names (``g_lane[N].u_lane.``, ``u_merge.`` and ``u_output.``). The delivered
netlist already holds its result. To run it again we rebuild from the RTL in a checkout, with the PDK
platform of the installed flow (``FLOW_HOME``):

::

   make slices THREADS=4

This runs synthesis, the floorplan, the scan swap, the power grid and the slice placement, and writes the
database and DEF of the slice stage into build/. Each region is reported on a line of its own, here
from run 14:

::

   slice placement: lane0 region 207.54 124.74 243.60 185.76, 5551 cells, 952 registers in 9 columns
   slice placement: lane1 region 207.54 63.72 243.60 124.74, 5509 cells, 952 registers in 9 columns
   slice placement: lane2 region 207.54 2.70 243.60 63.72, 5528 cells, 952 registers in 9 columns
   slice placement: merge region 243.60 2.16 276.43 185.76, 13497 cells, 3505 registers in 6 columns

The region boxes are x and y of the lower-left and upper-right corners in um. ``make slices
LEVEL=mimo_demod_compact THREADS=4`` does the same for release 3.0. Its regions in run 16 were:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Region
     - x
     - y
   * - ``lane0``
     - 194.81 to 222.90 um
     - 116.37 to 173.34 um
   * - ``lane1``
     - 194.81 to 222.90 um
     - 59.40 to 116.37 um
   * - ``lane2``
     - 194.81 to 222.90 um
     - 2.43 to 59.40 um
   * - ``merge``
     - 222.90 to 248.51 um
     - 2.16 to 173.34 um

A routed layout is checked against its regions, which its DEF carries, with

::

   make check-slices CHECK_DEF=path/to/routed.def

which lists every lane and merge register with its place and fails if one lies outside its region.

The make targets run synthesis, the router and the open timer. The tool layer in tools/ lists the
programs, their versions and which step each one runs (*Tools*, section *Steps*).


Reference model and testbench
=============================

The reference model (model/mimo_model.py) is Python 3 with the standard library only, and gives the
block's output bit for bit for any input stream that keeps the order rules of *Chrysolite-MIMO
interface*, section *Order of cells*. It stops with ``ModelError`` when a data cell that is not erased
reads a channel entry that no pilot wrote since the last restart, which is how a broken order shows. An
SoC test can drive it cell by cell:

.. code-block:: python

   import sys
   sys.path.insert(0, "model")
   import mimo_model as model

   demod = model.Demodulator()
   demod.cell(model.pack_config(0x04, 0x5), model.pack_tag(model.KIND_CONFIG))   # 16QAM on both streams
   # ... pilot cells with model.KIND_PILOT ...
   samples = model.pack_received((rx0_i, rx0_q, rx1_i, rx1_q))
   result = demod.cell(samples, model.pack_tag(model.KIND_DATA, carrier=37, symbol=5))
   if result is not None:
       llr_tag, llr_data = model.pack_output(*result)

``cell`` returns the output cell of a data cell and ``None`` for every other kind, and ``reset`` does
what ``rst_n`` does.

The model's own tests and the testbench's cases run from the root of a checkout:

::

   make model-tests                 # the model against the transmitter's equations (needs pytest)
   python3 model/make_cases.py      # writes the eleven cases into tests/cases/
   signoff run signoff/mimo_demod.toml --only design,bench -j 4

``make_cases.py`` takes another folder as its argument, and from a clean checkout it writes files equal
to the committed ones. Each case is an input file and an expected file of hex words, one a line, after
two comment lines:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - File
     - Word
     - Control values
   * - NAME.in.hex
     - {ctl[3:0], ``fft_tag``, ``fft_data``}, 20 hex digits
     - 0 send, 1 reset of the minimum length and then send, 2 wait until the block is empty and then
       send, 15 end
   * - NAME.exp.hex
     - {ctl[3:0], ``llr_tag``, ``llr_data``}, 32 hex digits
     - 0 output cell, 1 a reset here, 15 end

The last command is the sign-off command's testbench check. It builds the self-checking testbench on the
RTL with Verilator and runs its twelve runs over the cases, each output cell compared bit for bit. The
workload run prints ``FIGURE cell_cycles`` and ``FIGURE lanes``, 170.67 and 3 at the shipped lane count.


Views
=====

``make views`` builds the hand-off views of the grade's final layout (build/mimo_demod/11_final) into
build/mimo_demod/views/, and ``make check-views`` reads the abstract and the timing models into a small
top level and compares them with the final DEF and the block's own timing at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - The final layout with the cells' layouts merged. ``fakeram_256x128`` has no layout in the kit and
       stays an empty cell, which the SoC's SRAM layout must fill.
   * - LEF
     - The abstract, with the outline, the signal pins of `Outline and pins`_ and the supply pins of
       `Supply`_
   * - Liberty
     - Timing models of the ``func`` mode at 909 ps, one per corner (SS, FF and TT), each written in a
       session with its own corner loaded alone, because a fast model written beside the slow corner
       takes the slow clock-to-output and hides hold misses at the SoC
   * - Netlist
     - The final netlist, once with the physical cells (taps and fillers) and once without
   * - SPEF
     - Extracted parasitics, one file per corner
   * - SDC
     - The ``func`` and ``shift`` modes as the timer writes them for the final layout

``make views LEVEL=mimo_demod_compact`` builds the same views of release 3.0 from
build/mimo_demod_compact/11_final into build/mimo_demod_compact/views/, and ``make check-views
LEVEL=mimo_demod_compact`` checks them. Its timing models come from sessions that end on their setup,
hold and limit checks as well as on placement and routing (see `Port timing`_). ``make compare-lef
LEVEL=mimo_demod_compact`` then compares its abstract with that of release 2.0, which ``make views``
writes for ``mimo_demod``. It requires the same pin names, layers, edges and order, the same places
along the west, south and east edges, the derivative's outline and the supply straps at 2.0's places.
On the layout of release 3.0 (runs 17 and 18, one DEF) the checks passed:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Runs 17 and 18
   * - ``check-views``
     - 832 port times within 5.49 ps of the block's at SS and 2.69 ps at FF. The abstract is 250.668 x
       175.500 um with 2 supply pins and 19 south, 77 west and 123 east signal pins.
   * - ``compare-lef``
     - 221 pins by edge and order, with the west, south and east places equal to 2.0's, and 40 supply
       shapes at 2.0's places
   * - A copy of the abstract with ``llr_valid`` on the west edge
     - Fails both checks, as it must

The slice placement script and the reference model are delivered in the repository itself.


Open items
==========

- The SRAM has a typical view and no layout. Power, IR drop and the SRAM timing margins are estimates,
  and the GDS holds an empty cell for it.
- The timing models carry no derates in their delay arcs, so the SoC applies its own 5%. ``rst_n`` has
  a bound of one period inside the block that a Liberty arc cannot express, so the SoC constrains it
  itself.
- The block holds about twice the 50,000 cells of the first estimate, because preprocessing alone
  needs about 45,000. The specification now plans the three-lane synthesis (94,537 cells).
- Run 14's DRC check ran the deck on 107 of the die's 532 windows.
- Release 2.0's own view session at FF reads -1.4 ps of hold on the ``llr_ready`` paths, because the
  timing model is written from constraints without driving cells. Sign-off reads +3.5 ps there with
  the block's constraints, and the model's port times lie within 2.41 ps of the block's at FF. `Port
  timing`_ gives the 0.70 ps that this FF model asks of the SoC at ``llr_ready``.
