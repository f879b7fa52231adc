Release 2.0: the 1,100 MHz grade
================================

Release 2.0 is the first speed grade of the block: the function, cycles per cell, netlist size,
outline and pins of release 1.1, closed with a 909 ps functional clock at SS. Beside the clock, three
changes make it from 1.1. The SRAM clock gating patch is folded into rtl/, so the grade synthesizes
committed files. The floorplan takes the die, core and signal pins of 1.1 as fixed figures, and
nothing after it places pins. The clock-tree stage keeps each SRAM's gate as the only driver of its pin.

Earlier releases rebuilt
------------------------

``make check-release-1.0`` and ``make check-release-1.1`` copy the release commit (2356f35 and
b47a7ec) into build/releases/ and run that commit's own make (``gds`` and ``eco-gds``). At commit
0b97b9f on this machine, four threads each and side by side, they took 15 and 16 minutes from an empty
folder:

::

   release 1.0: build/mimo_demod/11_final.def of commit 2356f35248f85ed88a1adf8259512253d3a6acb5 has MD5 d91a78b9d45150b37d0bb121ee0f3916
   release 1.1: build/mimo_demod_eco/13_final.def of commit b47a7ec911de5375c00d3b9c885b326309108424 has MD5 cfbea1c6c295e35a813c09d3a0febeda

Both are the released sums, and the 1.0 base inside the 1.1 copy gave d91a78b9 as well. The grade's
sign-off compares its pins, pin order and outline with the rebuilt 1.0 (the two releases share
them).

Run 14: first build at 909 ps
-----------------------------

``make gds`` with the flow of commit 2c7f91c, four threads, about 15 minutes from synthesis to GDS.
Only the four changes above went in: the folded RTL, the 909 ps clock (scan ports at 40% of the
period in both the constraints and the configuration), the fixed outline and pins, and the SRAM
gates in the tree stage. Synthesis kept the settings of 1.1 and gave 94,820 cells (94,541 in 1.1), so
the floorplan started at 53.1% on the fixed core.

The tree stage swaps each wrapper's ICGx1 for an ICGx4, places it just outside the halo at the SRAM's
clock pin and keeps its clock pin off the net while the tree builder runs. It then taps a branch of
BUFx4 buffers to the gate from the tree net that puts the SRAM pin, behind the gate, 90 ps ahead of
its launching registers at SS. The two north-row SRAMs of receive path 1 (h10) start at the root net
with five buffers and cannot get ahead that far with the gate's 22 ps in the branch:

::

   clock tree: u_memory.u_sram_h10_b0.u_macro on clknet_0_clk by 5 buffers, slow 31.9 ps ahead, fast 30.8 ps ahead
   clock tree: u_memory.u_sram_h10_b1.u_macro on clknet_0_clk by 5 buffers, slow 39.3 ps ahead, fast 35.0 ps ahead

Both stay inside their windows (below), so the branches were left as built.

Worst path of each class of the plan at SS, before any tuning, from flow/path_classes.tcl in the
route stage (the router's estimate of the wires) and from ``make path-classes`` on the final layout
(the views' SS parasitics and the constraints of mode ``func`` as the timer wrote them):

.. list-table::
   :header-rows: 1

   * - Class
     - Budget
     - Global route (ps)
     - After its repair (ps)
     - Final layout (ps)
     - Worst path at global route
   * - ``llr_ready`` to its flops
     - 229 ps
     - -10.1
     - -7.2
     - +21.8
     - ``llr_ready`` to ``u_output.out_tag[12]``
   * - output flops to ``llr_*``
     - 229 ps
     - +55.4
     - +27.1
     - +57.3
     - ``u_output.out_valid`` to ``llr_valid``
   * - ``fft_*`` inputs
     - 429 ps
     - +77.1
     - +78.7
     - +92.8
     - ``fft_valid`` to the enable of ``u_input.u_gate_slot1``
   * - ``fft_ready``
     - 429 ps
     - +242.3
     - +240.6
     - +275.0
     -
   * - register to register
     - the period
     - -99.5
     - -12.9
     - +11.0
     - ``u_merge.g_path[0].part_high[85]`` to ``carry[87]``
   * - SRAM read
     - the window
     - +614.2
     - +613.1
     - +609.3
     -
   * - SRAM input
     - the window
     - +247.3
     - +224.8
     - +234.7
     - ``u_writer.writer_request`` to ``u_sram_h11_b1`` ``addr_in[7]``
   * - SRAM gate enable
     - the period less the advance
     - +157.7
     - +129.8
     - +172.0
     - ``u_writer.writer_request`` to the enable of ``u_sram_h11_b1.u_gate``
   * - scan ports in func
     - 40% of the period
     - +93.7 (inputs), +142.3 (outputs)
     - +182.7, +144.6
     - +203.4 (inputs), none timed (outputs)
     -

Global routing had no overflow on any layer (18.5% of the resources used, 26.2% on M3). Its tightest
spot was the lane and merge seam at (244.0, 85.5) um, at 119% of what detailed routing can fill, with
4.8% of the die above 100% (doc/images/congestion.png, made by ``make congestion-map``). After the
repair at global route, routing and the repair on extracted wires, the router read +10.8 ps of setup
and +5.6 ps of hold. SLVT was 14.2% of 108,894 placed cells.

Closure
-------

The first build met 909 ps. The repair at global route, which sizes and swaps thresholds only, took
the merge's compare and carry paths from -99.5 to -12.9 ps, and the repair on extracted wires closed
the rest, so no closure attempt was needed and none was made. The ``llr_ready`` paths closed in the
layout, so the plan's RTL change (``llr_ready`` into the enable of the output word's gate) was not made,
and the RTL of 1.1 stands. On the final layout the worst of them reaches ``u_output.out_data[87]`` with
+21.8 ps at SS. The port's SLVT input buffer, a NOR2 and two repair buffers fan it out to the 121
output word flops through their AO22 hold muxes, 141.8 ps from the pin to the D input, and the word's
clock gate clocks those flops about 43 ps before the reference register at the mean arrival::

   650.0  999.8 v input external delay
    20.1 1025.4 v input9761/Y (BUFx12f_ASAP7_75t_SL)
    19.7 1045.2 ^ remap12801/Y (NOR2x2_ASAP7_75t_SL)
    26.9 1072.0 ^ rebuffer12620/Y (BUFx6f_ASAP7_75t_SL)
    16.4 1088.4 v rebuffer14557/Y (INVx8_ASAP7_75t_SL)
    28.7 1117.1 v rebuffer14558/Y (BUFx12f_ASAP7_75t_SL)
    29.6 1146.7 v remap12983/Y (AO22x1_ASAP7_75t_SL)
                       ...
                1168.6   data required time
                  21.8   slack (MET)

Sign-off on run 14
~~~~~~~~~~~~~~~~~~

``signoff run signoff/mimo_demod.toml`` on run 14 passed 29 checks and failed only the record, which
still held the figures of 1.0 (period 1 ns, power 47.8 mW). Equivalence against the fresh synthesis of
the folded RTL passed (6 of 6), which 1.1 could not do as an ECO, and the frozen check passed on pins,
pin order and outline against the rebuilt 1.0 (3 of 3). The own checks passed on the final layout:
SLVT share, slice regions (0 of 6,361 outside), the clock report in both modes with every SRAM inside
its window, the clock report's ICGx1 case failing as it must, scan shift through the eight chains
(19,305 flops) and four-state with the eight SRAM gates watched.

SRAM advance and windows from the clock report, in ps at SS and FF:

.. list-table::
   :header-rows: 1

   * - SRAM
     - SS advance
     - SS window
     - FF advance
     - FF window
     - Pin slew at TT
   * - h00_b0
     - 70.1
     - -18.2 to 157.0
     - 50.8
     - 21.0 to 170.3
     - 42.2
   * - h00_b1
     - 68.1
     - -18.4 to 147.4
     - 48.4
     - 20.7 to 160.2
     - 41.8
   * - h01_b0
     - 113.3
     - -23.3 to 152.1
     - 73.9
     - 18.1 to 163.4
     - 41.9
   * - h01_b1
     - 67.5
     - -25.8 to 159.5
     - 44.3
     - 17.2 to 166.3
     - 41.0
   * - h10_b0
     - 39.0
     - -16.5 to 138.6
     - 33.0
     - 22.2 to 155.0
     - 41.6
   * - h10_b1
     - 43.0
     - -4.7 to 139.4
     - 34.9
     - 28.6 to 151.1
     - 41.9
   * - h11_b0
     - 80.0
     - -5.6 to 143.3
     - 57.9
     - 29.5 to 158.8
     - 41.7
   * - h11_b1
     - 81.9
     - -7.4 to 133.9
     - 59.1
     - 27.9 to 154.5
     - 41.8

The narrowest is h10_b1 at FF, 6.3 ps above its input-hold bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 13)
     - 2.0 (run 14)
   * - Period
     - 1,000 ps
     - 909 ps
   * - Setup at SS
     - +6.4 ps
     - +15.5 ps
   * - Hold at FF
     - +7.8 ps
     - +3.5 ps (``llr_ready`` to ``u_output.out_data[17]``)
   * - Cells synthesized, placed
     - 94,541, 109,082
     - 94,820, 108,894
   * - SLVT share
     - 10.8%
     - 14.2%
   * - Power on the workload (estimate)
     - 26.2 mW
     - 27.9 mW, 13.1 mW of it the SRAMs
   * - Static IR drop
     - 0.43% (VDD), 0.39% (VSS)
     - 0.51% (VDD), 0.48% (VSS)
   * - SRAM clock-pin slew at TT
     - 42.9 ps at most
     - 42.2 ps at most
   * - Register clock-pin slew at TT
     - 27.5 ps
     - 34.6 ps

Hand-off views
~~~~~~~~~~~~~~

The first ``make views`` on run 14 stopped in the FF session, whose end checks read seven hold misses
of up to -1.4 ps on the paths from ``llr_ready``. That session reads the constraints without their
driving cells, as a timing model must be written, so the port's edge is ideal and the paths are
faster than in the block's own constraints. OpenROAD on the same FF parasitics with the block's
constraints read +3.65 ps at ``u_output.out_data[17]``, and sign-off +3.5 ps. The view sessions now
end on the placement and routing checks only, and the block's timing is judged by sign-off.

Run 15: make signoff from a clean checkout
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` in a clean clone of commit 6713482, with an empty
build folder, took two hours. It rebuilt release 1.0 from its commit as the frozen start (MD5 as
released), built the grade to GDS with a final DEF equal to run 14's (MD5
91641ece297c0050890f56cef265cb97), and passed 9 of 9 steps::

   === check-release-1.0 ... === full-signoff
   SIGNOFF PASS mimo_demod: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   9 passed, 0 failed

Its figures equal run 14's (all 93 but the bench's simulation time) and are recorded in
runs/signoff.csv. The lock check passed, since the clone stood beside the project's own folder.

Release run
-----------

``signoff run signoff/mimo_demod.toml --release`` in the project's own folder, on build/mimo_demod,
whose final DEF equals run 15's, with the record of run 15 committed::

   PASS  frozen       3 of 3 items passed, 722 s
   PASS  slack        36 of 36 items passed, 1693 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mimo_demod: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing is open. The four N/A items say that the kit has no antenna rules, that no committed view is
listed for comparison, that no macro is a hardened block with its own levels, and that the
configuration lists no faults of its own. Release 2.0
is therefore the layout of run 15, built from commit 6713482.

Not checked
-----------

The drc check ran its deck on 107 of the die's 532 windows. The rtl check rests 2,533 of 59,158
compare points on random simulation. Power, IR drop and the SRAM margins rest on the SRAM's typical
view and are estimates. No attempt beyond the first build was run, so the plan's ideas for more SLVT on
the lanes and a tree built against the new period are untried.
