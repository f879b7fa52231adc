# Chrysolite-MIMO

Chrysolite-MIMO (`mimo_demod`) is the 2x2 MIMO demodulator of an ATSC 3.0 receiver. It takes OFDM
cells from two cross-polar receive paths after the FFT, estimates the channel from the scattered pilots
of both transmitters, and sends sixteen 6-bit max-log LLRs per data cell to the time deinterleaver. It
is one flat block in ASAP7 at 1.0 GHz with eight 256x128 SRAMs for the channel estimates and three
candidate lanes for detection.

![Routed design](doc/images/routed.png)

*Routed design of run 10: the eight SRAMs in two facing rows in the west, preprocessing in the middle,
the three lane regions stacked north to south and the merge region against the east edge. The ECO of
release 1.1 adds or removes 24 cells, which do not show at this scale.*

**Status: signed off, release 1.1.** Release 1.1 puts a clock gate in front of each SRAM, as an ECO
on the final database of release 1.0, and removes one unread flop. `make signoff` from a clean checkout
of commit b47a7ec (run 13) rebuilt the 1.0 database (its final DEF has the MD5 of 1.0's), ran the ECO,
and gave SIGNOFF PASS on both configurations (27 checks for 1.0, 28 for the ECO), with all 17 steps
passing, the own checks on both final layouts included. Its figures are in runs/signoff.csv. Then
`signoff run signoff/mimo_demod_eco.toml --release` passed on the same layout with nothing open (30
checks, lock and record included). The run record *Release 1.1: SRAM clock gating as an ECO* in runs/
gives the ECO, what failed on the way and the figures of runs 11 to 13. tb/pending is empty.

| Target | Specification | 1.0 (run 10) | 1.1 (run 13) | Source |
|---|---|---|---|---|
| Function, bit-exact with the reference model | every bench run | 15 of 15 runs on the RTL, 24 of 24 on both netlists | the same, on the patched RTL and the ECO's netlists | sign-off bench, gatesim |
| Cycles per 256QAM cell | at most 172.4 | 170.67 | 170.67 | bench `FIGURE cell_cycles` |
| Lanes | 3 to 6, nearest 50,000 cells | 3 (94,537 cells against 99,349 at four) | 3 | run record *First synthesis and placement at full size* |
| Cells | 94,537 planned (three-lane synthesis) | 94,529 synthesized, 109,074 placed | 16 added and 8 removed by the ECO, 109,082 placed | sign-off size, placement, frozen |
| Setup at SS, 1.0 GHz | 0 ps or better | +6.2 ps | +6.4 ps | sign-off slack |
| Hold at FF | 0 ps or better | +7.8 ps | +7.8 ps | sign-off slack |
| Port registers against the mean clock arrival | within 30 ps | 18.9 ps | 18.9 ps | sign-off clocks, own clock report |
| Clock-pin slew at TT | at most 60 ps | 27.5 ps | 27.5 ps | sign-off clocks |
| SRAM clock-pin slew at TT | at most 60 ps | 42.1 to 43.5 ps (run 11) | 42.9 ps | own clock report |
| SRAM clock advance | inside each SRAM's window at SS and FF | 19 to 114 ps at SS, all inside | 22.8 to 92.7 ps at SS, all inside | own clock report |
| Utilization | 53% at the floorplan | 56.2% routed | 56.2% routed | sign-off placement |
| Outline, aspect 1 to 1.5 | fixed at RTL freeze | die 278.586 x 187.920 um, aspect 1.49 | unchanged | sign-off goals, frozen |
| SLVT share | at most 28% | 10.8% | 10.8% | own check |
| Slice registers outside their region | none | none of 6,362 | none of 6,362 | own check |
| Static IR drop | at most 2% per rail | 0.49% (VDD), 0.44% (VSS) | 0.43% (VDD), 0.39% (VSS) | sign-off ir |
| Power on the workload | at most 32 mW in 1.1 (estimate) | 47.8 mW | 26.2 mW | sign-off power (SRAMs typical only) |
| Line and branch coverage | 90% | 100% and 97.6% | 100% and 97.6% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 90.0% and 95.0% | 90.0% and 95.0% | sign-off mutants |
| Scan | eight chains, shift at 100 MHz | 8 chains, 19,306 flops | 8 chains, 19,305 flops, chain 6 at 2,412 and not inverting | own scan shift simulation |
| Routing | no violation, M1 to M7 | passed | passed | sign-off routing |
| DRC, LVS | no marker, no open or short | passed | passed | sign-off drc, lvs |

## Release 1.1

Release 1.1 is the layout of run 13, built from commit b47a7ec. Its RTL is the RTL of 1.0 with the patch eco/sram_clock_gating.patch,
which make applies to a copy under the build folder: each `sram_256x128` gets a `clock_gate` (enable
`chip_enable | reset`, test enable `scan_en`), and `u_output.transfer_q`, its gate and the unread
`llr_transfer` go. The ECO stage (eco/sram_clock_gating.tcl) edits the routed database of 1.0. It
places an ICGx4 beside each SRAM clock pin as the pin's driver, lets the gate take the place of the
last branch buffer of the two north-row SRAMs whose branches start at the clock root (they would
otherwise keep under 1 ps of input hold at FF), removes the dead cells, closes their scan chain,
routes the 46 nets it touched and writes the new chain lengths. Nothing else moves. Its sign-off
configuration is signoff/mimo_demod_eco.toml, with the locked limits, a `[frozen]` table and a power
goal of 32 mW. Power on the workload falls from 47.8 to 26.2 mW (estimate), because the SRAM clock pins
now toggle on 0.24% of the clock's edges.

Sign-off's equivalence check compares the ECO's netlist with the 1.0 synthesis netlist into which the
ECO's own edits put the patch's logic (`make eco-netlist`). Against the patched RTL synthesized afresh
it left 760 registers of the lanes' multipliers undecided, since synthesis restructured logic that the
patch never touches. The rtl check compares the netlist with the patched RTL itself, and the
project's equivalence step proves the two equal.

## Release 1.0

Release 1.0 is commit 2356f35, with the layout of run 10. `make signoff` from a clean checkout gave
SIGNOFF PASS and the own checks passed, and `signoff run signoff/mimo_demod.toml --release` passed with
nothing open (29 checks). Its RTL, constraints and layout scripts are unchanged in release 1.1, and
`make gds` still rebuilds its database.

## RTL freeze

The RTL is frozen as of commit 8cfcfe1 with three lanes (`MIMO_LANES` = 3), the count that the sizing
rule gives; the earlier freeze at commit 349557b had four. The outline at the floorplan is a die of
278.586 x 187.920 um (52,351.9 um2) and a core of 274.266 x 183.600 um (50,355.2 um2), aspect 1.49, at
53% utilization, and sign-off holds the die area to it. *Chrysolite-MIMO specification*, section *RTL
freeze*, gives the reasons.

## Hand-off

`make views` builds the hand-off views of release 1.1 from the ECO's final layout into
build/mimo_demod_eco/views/: the filled GDS, the LEF abstract (signal pins on M4 and M5, supply pins on
M8 and M9, M1 to M7 closed), Liberty timing models at SS, FF and TT, the netlist with and without
physical cells, SPEF at each corner, and the SDC of both modes as written by the timer. `make
check-views` reads the LEF and the models into a small top level and compares them with the final DEF
and the block's own timing. On the layout of run 12 the LEF's 221 pins matched the DEF by edge and
layer, and the models' port times lay within 0.6 ps (SS) and 2.4 ps (FF) of the block's. *Chrysolite-MIMO
integration notes* (doc/) are written for the SoC integrator, and give the new scan chain table.

## What is closed and what is open

Closed: the specification, the interface and the review table (in doc/), the reference model and its
cases, the RTL of every unit at full size, the self-checking bench, coverage and the mutant score, the
layout of 1.0 to a filled GDS and the ECO of 1.1 on it, timing at every corner in both modes (with
`scan_en` timed in shift), DRC, LVS, IR drop, equivalence and the RTL match of the final netlist, the
scan shift simulation through all eight chains with their lengths and polarities and the `scan_en`
timing rule asserted, and the four-state simulation from an unknown start with the eight SRAM gates
watched (both on the final netlist of each release).

Not covered, and written down here rather than as failures:

- The drc check runs the deck on 107 of the die's 532 windows, as it does at this size. The other
  windows were not checked.
- The rtl check rests about 2,530 of its 59,158 compare points on random simulation. Sign-off's
  equivalence of the ECO is against the 1.0 netlist with the patch's logic put in, not against a
  fresh synthesis of the patched RTL (see *Release 1.1*).
- The layout's own constraint mode gives `scan_en` ten cycles of the functional clock. The tester's rule
  in *Chrysolite-MIMO interface*, section *Scan*, backs it, and the scan shift bench asserts that rule
  on its own stimulus only. The bench now drives `scan_in` at both ends of its 4 ns input budget.
- The clock report's failing case (an ICGx1 at one SRAM) removes the routes of the swapped gate's
  nets, so that pin is timed on pin loads alone there.
- Three mutants over all modules and one in control logic survive, the same on the patched RTL. Checks
  on their units (`make mutant-survivors`) test one over every input and prove two, one of them only
  under the order in which the preprocessor feeds its unit. The control survivor is proven equivalent
  at three lanes with abstracted lane arithmetic and a few steps argued (`make sequencer-last`, rerun
  at commit ec6aed0: four proofs and the cover pass, the two wrong copies fail).
- Run 13's clean checkout stood outside the folder of the locked limits, so its lock check read N/A.
  The ECO configuration's lock check passed in the release run and in `make eco-rtl-checks`, both in
  the project's own folder.
- Setup at SS has about 6 ps to spare, and the hold repair keeps only 4 ps in hand, on the strength of
  the router's extraction agreeing with sign-off's within 1 ps.

## Running it

The tools are the sign-off command `signoff` and the programs that tools/README.rst lists with their
versions, which step each one runs and how. `build/` holds every result; it may be a link to a folder
elsewhere. The block is flat, so there is no hierarchy of partitions and no flat-timing script.

    make placed          # synthesis, floorplan, scan, power grid, slice regions, placement
    make gds             # on to repair, clock tree, routing, repair on extracted wires, fill and GDS (1.0)
    make eco-gds         # the ECO of release 1.1 on that database, to its own GDS
    make picture-routed  # doc/images/routed.png from the final layout of 1.0
    make signoff         # the whole build, 1.0 and the ECO, the sign-off command and the own checks on
                         # each final layout (SIGNOFF_FLAGS=--record writes runs/signoff.csv)
    make views           # the hand-off views of release 1.1; make check-views tests them
    make cell-kinds      # the final layout's cells by the step that added them
    make mutant-survivors  # unit checks of the mutant survivors, outside CI
    make ci              # the checks of every landing (the test command; .ci/run calls it)
    python3 model/make_cases.py    # rewrites tests/cases/ from the reference model

`make ci` runs the reference model's tests, `signoff run` on the RTL checks of both configurations
(the ECO's on the patched RTL), the flow through placement, equivalence of the placed netlist with the
RTL, the early sign-off on the placed DEF, the floorplan check, and the scan shift and four-state
simulations of the placed netlist, and ends with a line `N passed, N failed`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; `MIMO_LANES` in rtl/mimo_params.vh |
| tb/ | the top-level testbench, the SRAM model it uses and the list of open items (tb/pending) |
| model/ | the bit-exact reference model and the writer of tests/cases/ |
| tests/ | the model's own tests and the bench's case files |
| constraints/ | the SDC of both modes |
| flow/ | layout scripts by stage |
| scripts/ | the project's own checks and the layout picture |
| tools/ | the tool layer: synthesis script, tool commands, versions |
| signoff/ | sign-off configurations of 1.0 and the ECO, their shared settings and the locked limits |
| eco/ | the RTL patch of release 1.1, the ECO stage and its settings |
| doc/ | specification, interface, integration notes and review table |
| runs/ | the table of runs and a record of each run that decided something |
