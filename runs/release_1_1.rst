Release 1.1: SRAM clock gating as an ECO
========================================

Release 1.0 clocked each SRAM on every cycle. The kit's view of ``fakeram_256x128`` charges 1.345 pJ
at each clock-pin edge whatever ``ce_in`` is, so the eight SRAMs drew 21.5 mW of clock power alone, and
34.6 mW of the 47.8 mW that sign-off gave on the workload. Release 1.1 puts a clock gate in front of
each SRAM and removes the output unit's unread transfer flop. It is an ECO on the final database of
1.0: the RTL, constraints and layout scripts of 1.0 are unchanged, the RTL change is the patch in
eco/, and the ECO stage (eco/sram_clock_gating.tcl) edits the routed database.

Run 11: the base rebuilt
------------------------

``make gds`` at commit ec6aed0 on this machine, from an empty build folder at four threads, rebuilt
the 1.0 database in 17 minutes, synthesis included. Its final DEF has MD5
d91a78b9d45150b37d0bb121ee0f3916, the sum that a clean build of commit 3654853 gave, so the ECO starts
from the layout of release 1.0.

Run 12: the ECO
---------------

The ECO stage reads build/mimo_demod/11_final.odb and the parasitics extracted from its routes, and
then:

- removes ``u_output.transfer_q``, its gate ``u_output.u_gate_transfer`` and every cell that fed only
  them (the gate's OR3 and inverter, the D input's buffer and a clock leaf buffer that clocked only
  that gate), and joins scan chain 6 around the flop, so ``u_output.read_pointer[3]`` takes its scan
  input from the flop before;
- places an ICGx4 (``u_memory.u_sram_*.u_gate.u_cell``) in a filler run beside each SRAM clock pin,
  as the pin's driver, with the OR2 of its enable (``ce_in`` of that SRAM or the nearest reset net)
  beside it and its test enable on the nearest ``scan_en`` net;
- checks each SRAM's input hold at FF on the 1.0 parasitics and changes the branch of any SRAM below
  8 ps;
- routes the 46 nets that it touched, checks the routes and the timing, and writes the chains.

The finish stage fills the gaps again and writes the final database, DEF and netlist.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

*Input hold of the north row.* The first trial only inserted the gates. Each gate added about 12.5 ps
at FF and 22 ps at SS to its SRAM's clock, and the north-row SRAMs h10_b0 and h10_b1, which had 12.7
and 12.9 ps of input hold at FF in 1.0, kept 0.4 and 0.5 ps after routing::

   u_memory.u_sram_h10_b0.u_macro/wd_in[75] (fakeram_256x128)  253.77  254.13    0.36 (MET)
   u_memory.u_sram_h10_b1.u_macro/wd_in[2] (fakeram_256x128)  233.93  234.46    0.53 (MET)

Tapping an earlier tree net could not help them. Both branches already start at the root net
``clknet_0_clk``, and tapping the port net ahead of the root buffer gave only 2.5 ps back, with a long
wire on the port. The gate now takes the place of the branch's last BUFx4 where no tree buffer lies
ahead of the tap. That gave both SRAMs 14.1 and 14.4 ps (estimate before routing), more than in 1.0,
and the other six SRAMs, with 33 ps or more by the router's timing (19 to 47 ps in the clock report, which adds OCV), kept their branches.

*Placement.* The first trial placed the new cells off the site grid and failed the placement check.
Cells now start on a site of the filler run that they replace.

*Names.* The gate's enable OR and its net had the same name, which stopped sign-off's netlist reader.
The OR is ``u_gate.u_enable`` and the net ``u_gate.enable``.

*Equivalence.* Sign-off's first whole run on the ECO compared the final netlist with the patched RTL
synthesized on its own, and left 760 registers undecided, all products of the lanes' multipliers::

   ERROR equiv        5 of 6 items passed, 1592 s
           error registers: 760 of 19313 registers' next states are undecided: g_lane[0].u_lane.lower_product6[17], ...

Synthesis had chosen a new structure for those multipliers, which the patch never touches. The
reference is now the 1.0 synthesis netlist with the patch's logic put in by the ECO's own edits
(``make eco-netlist``: transfer flop and cone removed, the wrappers' ICGx1 and OR put in), and equiv
passes against it in 104 s. The rtl check still compares the final netlist with the patched RTL
itself, and the project's equivalence step proves the ECO's final netlist equal to the patched RTL.

Figures
~~~~~~~

Sign-off's frozen check counts 16 cells added (eight gates, eight ORs), 8 removed, none resized or
moved, and 160 nets rerouted, since the router moved neighbours of the 46 nets too. Fillers under the
new cells (116) were removed and the gaps filled again. The frozen table excepts, by name, the eight
SRAMs (now clocked through their gates), the eight gates, the six cells of the transfer flop's cone,
the next flop of its chain and the two branch buffers that the gates replaced. The ORs are not
counted as changes by sign-off, so they are not listed.

SRAM clock-pin arrival after the ECO's routes, from the router's extraction, against 1.0:

.. list-table::
   :header-rows: 1

   * - SRAM
     - SS, 1.0 (ps)
     - SS, 1.1 (ps)
     - FF, 1.0 (ps)
     - FF, 1.1 (ps)
   * - h00_b0
     - 256.1
     - 279.5
     - 157.9
     - 171.0
   * - h00_b1
     - 262.9
     - 286.6
     - 161.6
     - 175.0
   * - h01_b0
     - 214.9
     - 237.8
     - 130.2
     - 142.9
   * - h01_b1
     - 261.9
     - 284.6
     - 160.3
     - 172.9
   * - h10_b0
     - 318.5
     - 315.8
     - 186.1
     - 184.3
   * - h10_b1
     - 283.9
     - 281.6
     - 166.2
     - 164.7
   * - h11_b0
     - 241.1
     - 263.4
     - 142.8
     - 155.1
   * - h11_b1
     - 241.8
     - 264.5
     - 145.2
     - 157.8

Scan chain 6 now holds 2,412 flops and does not invert (it held 2,413 and inverted). The other chains
are as in 1.0.

Power on the workload (TT, estimate, since the SRAM view is typical only and sign-off adds the
specification's 1.5 mW for each SRAM):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 10)
     - 1.1 (run 12)
   * - Power
     - 47.8 mW
     - 26.2 mW
   * - SRAMs
     - 34.6 mW
     - 13.1 mW
   * - Clock network
     -
     - 4.4 mW
   * - Transitions at an SRAM clock pin
     - 2,000 per us
     - 4.9 per us (bank 0), 3.9 per us (bank 1)

The SRAM clock pins toggle on 0.24% (bank 0) and 0.20% (bank 1) of clock edges in the workload.

Sign-off's first whole run on the ECO (before the equivalence reference changed) passed 28 checks and
failed equiv, as above, and record, which had no row for the ECO yet. Its setup slack was +6.4 ps at SS
and hold +7.8 ps at FF.

Run 13: make signoff from a clean checkout
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit b47a7ec, with an empty build
folder at four threads, rebuilt the 1.0 database (final DEF MD5 d91a78b9d45150b37d0bb121ee0f3916 again),
signed it off, ran the ECO (final DEF equal to that of run 12, MD5 cfbea1c6c295e35a813c09d3a0febeda)
and signed that off. It took about three hours, of which the clock reports took about 75 minutes and
the two sign-off runs about 90::

   SIGNOFF PASS mimo_demod: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mimo_demod-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   17 passed, 0 failed

The own checks on the ECO layout: SLVT 10.83% of 109,082 cells, no slice register outside its region,
every SRAM inside its window at SS and FF in both modes (22.8 to 92.7 ps of advance at SS), SRAM
clock-pin slew 42.9 ps at most at TT, and 140.4 ps on the copy with an ICGx1 at h00_b0, which fails
as it must. The scan shift simulation shifted through all eight chains with the ECO's lengths and
polarities (19,305 flops), the four-state simulation watched 256 gates, eight of them in front of
SRAMs, and the ECO's netlist was proven equal to the patched RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 10)
     - 1.1 (run 13)
   * - Setup at SS
     - +6.2 ps
     - +6.4 ps
   * - Hold at FF
     - +7.8 ps
     - +7.8 ps
   * - Power on the workload (estimate)
     - 47.8 mW
     - 26.2 mW
   * - Static IR drop, VDD and VSS
     - 0.49%, 0.44%
     - 0.43%, 0.39%
   * - Cells synthesized (sign-off size)
     - 94,529
     - 94,541 (the 1.0 netlist with the patch's logic)
   * - Cells placed
     - 109,074
     - 109,082

The clean checkout stood outside the folder of the locked limits, so both lock checks read N/A there.

Release
-------

``signoff run signoff/mimo_demod_eco.toml --release`` in the project's folder, on the ECO layout whose
DEF equals run 13's, compared the lock and the record and passed with nothing open::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mimo_demod-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make views`` and ``make check-views`` built and checked the hand-off views from the same layout: the
LEF's 221 pins match the DEF by edge and layer, the models' port times lie within 0.6 ps (SS) and 2.4
ps (FF) of the block's own timing, and the abstract with ``llr_valid`` moved fails.
