# Chrysolite-MIMO

Chrysolite-MIMO (`mimo_demod`) is the 2x2 MIMO demodulator of an ATSC 3.0 receiver. It takes OFDM
cells from two cross-polar receive paths after the FFT, estimates the channel from the scattered pilots
of both transmitters, and sends sixteen 6-bit max-log LLRs per data cell to the time deinterleaver. It
is one flat block in ASAP7 with eight 256x128 SRAMs for the channel estimates and three candidate
lanes for detection. Release 2.0 runs at 1,100 MHz (909 ps at SS), as a drop-in for the 1.0 GHz
releases 1.0 and 1.1.

![Routed design](doc/images/routed.png)

*Routed design of run 14, release 2.0: the eight SRAMs in two facing rows in the west, preprocessing
in the middle, the three lane regions stacked north to south and the merge region against the east
edge.*

**Status: signed off, release 2.0, the 1,100 MHz grade.** `make signoff` from a clean checkout of
commit 6713482 (run 15) rebuilt release 1.0 from its commit as the frozen start, built the grade to
GDS at 909 ps and gave SIGNOFF PASS (29 checks), with all 9 steps passing, the own checks on the final
layout included. Its figures are in runs/signoff.csv. Then `signoff run signoff/mimo_demod.toml
--release` passed on the same layout with nothing open (30 checks, lock and record included). The run
record *Release 2.0: the 1,100 MHz grade* in runs/ gives the path classes, the SRAM windows and the
figures of runs 14 and 15. tb/pending is empty.

| Target | Specification | 1.0 (run 10) | 1.1 (run 13) | 2.0 (runs 14 and 15) | Source |
|---|---|---|---|---|---|
| Function, bit-exact with the reference model | every bench run | 15 of 15 runs on the RTL, 24 of 24 on both netlists | the same, on the patched RTL and the ECO's netlists | the same, on the folded RTL | sign-off bench, gatesim |
| Cycles per 256QAM cell | at most 172.4 | 170.67 | 170.67 | 170.67 | bench `FIGURE cell_cycles` |
| Lanes | 3 to 6, nearest 50,000 cells | 3 (94,537 cells against 99,349 at four) | 3 | 3 | run record *First synthesis and placement at full size* |
| Cells | at most 100,000 synthesized | 94,529 synthesized, 109,074 placed | 16 added and 8 removed by the ECO, 109,082 placed | 94,820 synthesized, 108,894 placed | sign-off size, placement |
| Clock at SS | 1.0 GHz; 1,100 MHz for 2.0 | 1,000 ps | 1,000 ps | 909 ps | sign-off goals |
| Setup at SS | 0 ps or better | +6.2 ps | +6.4 ps | +15.5 ps | sign-off slack |
| Hold at FF | 0 ps or better | +7.8 ps | +7.8 ps | +3.5 ps | sign-off slack |
| Port registers against the mean clock arrival | within 30 ps | 18.9 ps | 18.9 ps | 18.1 ps | sign-off clocks, own clock report |
| Clock-pin slew at TT | at most 60 ps | 27.5 ps | 27.5 ps | 34.6 ps | sign-off clocks |
| SRAM clock-pin slew at TT | at most 60 ps | 42.1 to 43.5 ps (run 11) | 42.9 ps | 41.0 to 42.2 ps | own clock report |
| SRAM clock advance | inside each SRAM's window at SS and FF | 19 to 114 ps at SS, all inside | 22.8 to 92.7 ps at SS, all inside | 39.0 to 113.3 ps at SS, all inside | own clock report |
| Utilization | 53% at the floorplan | 56.2% routed | 56.2% routed | 53.1% at the floorplan, 56.2% routed | floorplan check, sign-off placement |
| Outline, aspect 1 to 1.5 | fixed at RTL freeze | die 278.586 x 187.920 um, aspect 1.49 | unchanged | unchanged, pins and pin order too | sign-off goals, frozen |
| SLVT share | at most 28% | 10.8% | 10.8% | 14.2% | own check |
| Slice registers outside their region | none | none of 6,362 | none of 6,362 | none of 6,361 | own check |
| Static IR drop | at most 2% per rail | 0.49% (VDD), 0.44% (VSS) | 0.43% (VDD), 0.39% (VSS) | 0.51% (VDD), 0.48% (VSS) | sign-off ir |
| Power on the workload | at most 32 mW from 1.1 on (estimate) | 47.8 mW | 26.2 mW | 27.9 mW | sign-off power (SRAMs typical only) |
| Line and branch coverage | 90% | 100% and 97.6% | 100% and 97.6% | 99.6% and 96.9% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 90.0% and 95.0% | 90.0% and 95.0% | 90.0% and 95.0% | sign-off mutants |
| Scan | eight chains, shift at 100 MHz | 8 chains, 19,306 flops | 8 chains, 19,305 flops | 8 chains, 19,305 flops | own scan shift simulation |
| Routing | no violation, M1 to M7 | passed | passed | passed | sign-off routing |
| DRC, LVS | no marker, no open or short | passed | passed | passed | sign-off drc, lvs |

## Release 2.0

Release 2.0 is the block at 1,100 MHz, a drop-in for 1.1: the same function, cycles per cell, netlist
size, die, core, signal pins, pin order and M8 and M9 supply straps. It is the layout of run 15, built from commit 6713482. The commits after it change the views' end checks, the abstract comparison, documents and records, and leave the layout as it is. Its RTL is
the RTL of 1.1, whose SRAM clock gating patch is now in rtl/, so the layout synthesizes committed files.
Synthesis keeps the settings of 1.1. The floorplan takes the outline and the signal pins of 1.1 as
fixed figures (flow/pins.tcl), and nothing later places pins. The clock-tree stage keeps each SRAM's
clock gate, sized to ICGx4 and placed beside the SRAM's clock pin, as the pin's only driver, and aims
the SRAM's branch at the gate. The first build at 909 ps (run 14) met timing without tuning, so the
`llr_ready` path closed in the layout and the RTL is unchanged. The run record *Release 2.0: the
1,100 MHz grade* in runs/ gives the path classes at global route, the SRAM windows and the figures.

The configuration signoff/mimo_demod.toml is the grade's. Its goals hold the period to 0.909 ns and
power on the workload to 32 mW, since the locked clock's period is the longest allowed, and its
`[frozen]` table keeps pins, pin order and outline against the final layout of 1.0 rebuilt from its
commit.

## Earlier releases

Each earlier release is rebuilt from its own commit by that commit's make, in a copy of the commit
under build/releases/:

    make check-release-1.0   # commit 2356f35, make gds; final DEF MD5 d91a78b9d45150b37d0bb121ee0f3916
    make check-release-1.1   # commit b47a7ec, make eco-gds; final DEF MD5 cfbea1c6c295e35a813c09d3a0febeda

Both gave back the released DEFs with these sums on this machine. Release 1.1 was the SRAM clock gates
as an ECO on the final database of 1.0, with its own configuration and a `[frozen]` table. `make
signoff` at its commit gave SIGNOFF PASS on both (run 13), and its release run passed with nothing
open. Release 1.0 is commit 2356f35 with the layout of run 10, signed off and released the same way.

## RTL freeze

The RTL is frozen as of commit 8cfcfe1 with three lanes (`MIMO_LANES` = 3), the count that the sizing
rule gives; the earlier freeze at commit 349557b had four. The outline at the floorplan is a die of
278.586 x 187.920 um (52,351.9 um2) and a core of 274.266 x 183.600 um (50,355.2 um2), aspect 1.49, at
53% utilization, and sign-off holds the die area to it. *Chrysolite-MIMO specification*, section *RTL
freeze*, gives the reasons. Since release 2.0 the RTL also holds the SRAM clock gating change of
release 1.1, which was a patch applied at build time before.

## Hand-off

`make views` builds the hand-off views of the grade from its final layout into build/mimo_demod/views/:
the filled GDS, the LEF abstract (signal pins on M4 and M5, supply pins on M8 and M9, M1 to M7
closed), Liberty timing models at SS, FF and TT with the 909 ps clock, each written in a session of
its own corner, the netlist with and without physical cells, SPEF at each corner, and the SDC of both
modes as written by the timer. `make check-views` reads the LEF and the models into a small top level
and compares them with the final DEF and the block's own timing, and `make compare-lef` compares the
LEF with the abstract of release 1.1, built by its own commit. On the layout of run 14 the LEF's 221 pins matched the DEF
by edge and layer and equalled those of 1.1 in outline, names, layers and shapes, and the models' port
times lay within 5.97 ps (SS) and 2.41 ps (FF) of the block's; the copies with `llr_valid` moved fail
both checks. *Chrysolite-MIMO
integration notes* (doc/) are written for the SoC integrator, with the scan chain table of 2.0.

## What is closed and what is open

Closed: the specification, the interface and the review table (in doc/), the reference model and its
cases, the RTL of every unit at full size, the self-checking bench, coverage and the mutant score, the
layout of the grade at 909 ps to a filled GDS inside the outline and pins of 1.1, timing at every
corner in both modes (with `scan_en` timed in shift), DRC, LVS, IR drop, equivalence with a fresh
synthesis of the RTL and the RTL match of the final netlist, the scan shift simulation through all
eight chains with their lengths and the `scan_en` timing rule asserted, the four-state simulation from
an unknown start with the eight SRAM gates watched (both on the final netlist), the hand-off views and
the rebuild of releases 1.0 and 1.1 from their commits. tb/pending is empty.

Not covered, and written down here rather than as failures:

- The drc check runs the deck on 107 of the die's 532 windows, as it does at this size. The other
  windows were not checked.
- The rtl check rests 2,533 of its 59,158 compare points on random simulation.
- The layout's own constraint mode gives `scan_en` ten cycles of the functional clock (9.09 ns). The
  tester's rule in *Chrysolite-MIMO interface*, section *Scan*, backs it, and the scan shift bench
  asserts that rule on its own stimulus only.
- The clock report's failing case (an ICGx1 at one SRAM) removes the routes of the swapped gate's
  nets, so that pin is timed on pin loads alone there.
- Three mutants over all modules and one in control logic survive. Checks on their units (`make
  mutant-survivors`) test one over every input and prove two, one of them only under the order in
  which the preprocessor feeds its unit. The control survivor is proven equivalent at three lanes with
  abstracted lane arithmetic and a few steps argued (`make sequencer-last`, last rerun at commit
  ec6aed0).
- Hold at FF has 3.5 ps to spare on the `llr_ready` paths, and the flow's hold repair keeps 4 ps in
  hand on the router's extraction. The router's own view session at FF, whose constraints have no
  driving cells, reads -1.4 ps there. The north-row SRAMs h10_b0 and h10_b1 are clocked 39 and 43 ps
  ahead at SS rather than the 90 ps aimed at, because their branches start at the clock root and the
  gate's delay is added; h10_b1 keeps 6.3 ps above its input-hold bound at FF.
- The timing model has no derates and cannot express the bound on `rst_n`.

## Running it

The tools are the sign-off command `signoff` and the programs that tools/README.rst lists with their
versions, which step each one runs and how. `build/` holds every result; it may be a link to a folder
elsewhere. The block is flat, so there is no hierarchy of partitions and no flat-timing script.

    make placed          # synthesis, floorplan, scan, power grid, slice regions, placement
    make gds             # on to repair, clock tree, routing, repair on extracted wires, fill and GDS
    make picture-routed  # doc/images/routed.png from the final layout
    make congestion-map  # doc/images/congestion.png, the clock tree's placement after a global route
    make signoff         # release 1.0 rebuilt as the frozen start, the whole build, the sign-off
                         # command and the own checks (SIGNOFF_FLAGS=--record writes runs/signoff.csv)
    make views           # the hand-off views; make check-views and make compare-lef test them
    make path-classes    # the plan's path classes on the final layout at SS, after make views
    make check-release-1.0   # an earlier release rebuilt from its commit (also 1.1)
    make cell-kinds      # the final layout's cells by the step that added them
    make mutant-survivors  # unit checks of the mutant survivors, outside CI
    make ci              # the checks of every landing (the test command; .ci/run calls it)
    python3 model/make_cases.py    # rewrites tests/cases/ from the reference model

`make ci` runs the reference model's tests, `signoff run` on the RTL checks, the flow through
placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the
floorplan check, and the scan shift and four-state simulations of the placed netlist, and ends with a
line `N passed, N failed`. .ci/run starts it from an empty build folder of its own.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; `MIMO_LANES` in rtl/mimo_params.vh |
| tb/ | the top-level testbench, the SRAM model it uses and the list of open items (tb/pending) |
| model/ | the bit-exact reference model and the writer of tests/cases/ |
| tests/ | the model's own tests and the bench's case files |
| constraints/ | the SDC of both modes |
| flow/ | layout scripts by stage, and the signal pins of the fixed outline |
| scripts/ | the project's own checks, the pictures and the pin list's generator |
| tools/ | the tool layer: synthesis script, tool commands, versions |
| signoff/ | the sign-off configuration of the grade and the locked limits |
| doc/ | specification, interface, integration notes and review table |
| runs/ | the table of runs and a record of each run that decided something |
