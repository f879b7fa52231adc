# Chrysolite-MIMO

Chrysolite-MIMO (`mimo_demod`) is the 2x2 MIMO demodulator of an ATSC 3.0 receiver. It takes OFDM
cells from two cross-polar receive paths after the FFT, estimates the channel from the scattered pilots
of both transmitters, and sends sixteen 6-bit max-log LLRs per data cell to the time deinterleaver. It
is one flat block in ASAP7 with eight 256x128 SRAMs for the channel estimates and three candidate
lanes for detection, clocked at 1,100 MHz (909 ps at SS). It comes in two outlines from one RTL and one
synthesis: release 2.0 (`mimo_demod`) in the outline fixed at RTL freeze, and release 3.0
(`mimo_demod_compact`), the compact derivative, in a die 16% smaller.

![Routed design of the compact derivative](doc/images/compact_routed.png)

*Routed design of release 3.0 (run 18): the eight SRAMs in two rows flush with the south and north
core edges in the west, preprocessing in the middle, the three lane regions stacked north to south and
the merge region against the east edge.*

**Status: signed off, release 2.0 and release 3.0 (the compact derivative).** `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 17929c5 (run 18) rebuilt release 1.0 from its
commit as the frozen start of 2.0, built both levels to GDS side by side (the final DEF of `mimo_demod`
with release 2.0's MD5), and ended with SIGNOFF PASS on `mimo_demod` and on `mimo_demod_compact` (29
checks each) and all 21 steps passing, the own checks of both levels included. Then `signoff run
signoff/mimo_demod_compact.toml --release` passed on the same layout with nothing open (30 checks, lock
and record included). Release 3.0 is the layout of run 18 from commit 17929c5; the later commits change
documents and records only. The run record *Release 3.0: the compact derivative* in runs/ gives the
trial, the closure attempt and the figures; runs/signoff.csv holds both levels' figures. tb/pending is
empty.

| Target | Specification | 2.0, `mimo_demod` (run 18) | 3.0, `mimo_demod_compact` (run 18) | Source |
|---|---|---|---|---|
| Function, bit-exact with the reference model | every bench run | 15 of 15 runs on the RTL, 24 of 24 on both netlists | the same, on its own netlists | sign-off bench, gatesim |
| Cycles per 256QAM cell | at most 172.4 | 170.67 | 170.67 | bench `FIGURE cell_cycles` |
| Cells | at most 100,000 synthesized | 94,820 synthesized, 108,894 placed | 94,820 synthesized, 110,791 placed | sign-off size, placement |
| Clock at SS | 1,100 MHz (909 ps) | 909 ps | 909 ps | sign-off goals |
| Setup at SS | 0 ps or better | +15.5 ps | +8.1 ps | sign-off slack |
| Hold at FF | 0 ps or better | +3.5 ps | +4.7 ps | sign-off slack |
| Port registers against the mean clock arrival | within 30 ps | +8.6 ps | -25.1 ps | own clock report |
| SRAM clock advance | inside each SRAM's window at SS and FF | 39.0 to 113.3 ps at SS, all inside | 6.3 to 92.2 ps at SS, all inside | own clock report |
| SRAM clock-pin slew at TT | at most 60 ps | 42.2 ps at most | 42.3 ps at most | own clock report |
| Outline | 2.0: fixed at RTL freeze; 3.0: die at most 44,000 um2, aspect 1 to 1.5 | die 278.586 x 187.920 um, 52,351.9 um2 | die 250.668 x 175.500 um, 43,992.2 um2 | sign-off goals, frozen |
| Utilization | 2.0: 53%; 3.0: 63.4% at the floorplan | 53.1% at the floorplan, 56.2% routed | 63.4% at the floorplan, 67.2% routed | floorplan check, sign-off placement |
| Power on the workload | at most 32 mW (estimate) | 27.9 mW | 26.9 mW | sign-off power (SRAMs typical only) |
| Static IR drop | at most 2% per rail | 0.51% | 0.57% | sign-off ir |
| Clock-pin slew at TT | at most 60 ps | 34.6 ps | 34.0 ps | sign-off clocks |
| Line and branch coverage | 90% | 100.0% and 97.6% | 100.0% and 97.6% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 90.0% and 95.0% | 90.0% and 95.0% | sign-off mutants |
| SLVT share | at most 28% | 14.2% | 17.0% | own check |
| Slice registers outside their region | none | none of 6,361 | none of 6,361 | own check |
| Scan | eight chains, shift at 100 MHz | 8 chains, 19,305 flops | 8 chains, 19,305 flops | own scan shift simulation |
| Pins | 2.0: those of 1.1; 3.0: 2.0's ports and order on each edge | pins, pin order and outline of 1.0 | ports and pin order of 2.0 | sign-off frozen |
| Routing, DRC, LVS | no violation on M1 to M7, no marker, no open or short | passed | passed | sign-off routing, drc, lvs |

Figures come from the whole sign-off of run 18 on commit 17929c5 unless a row names another source.
Releases 1.0 (run 10) and 1.1 (run 13) are in the run records and the table of earlier releases below.

## Release 3.0, the compact derivative

The derivative has the RTL, function, cycles per cell, clock, modes, port budgets, SLVT cap, layers and
IR-drop limit of 2.0 in a die of 250.668 x 175.500 um (43,992.2 um2, under the 44,000 um2 goal). The
SRAM rows stand flush with both core edges with no channel between them, so the core is two SRAMs and
their halos high (634 rows, 171.18 um), and the width is the widest on the site grid that keeps the die
under 44,000 um2. The same synthesis fills 63.4% of that core at the floorplan. The lane and merge
regions are sized at a slice density of 0.55 and the placement density is 0.70, so the logic outside
the regions sits at 55.8% at placement. The pins keep 2.0's names, layers, heights, order and south
positions; the east pins move onto the new east edge, and the M8 and M9 straps keep their pitch and
offset. All of this is in the derivative's settings file, flow/levels/mimo_demod_compact.tcl, with its
reasons, and the stages are those of 2.0.

Three settings closed the derivative after its first layout (run 16), each for a fault that the reports
showed: the port budgets are read again on extracted wires before the last repair, so the repair works
to the reference register that sign-off takes; port registers clocked more than 15 ps after the mean
get larger clock buffers; and hold is repaired once more in the functional mode, where the router
times two constant inputs of a lane adder as one signal. Input port paths keep 6 ps more hold than
register paths, so the FF timing model meets hold with an ideal input edge, and the view sessions of
the derivative end on their timing checks.

`signoff/mimo_demod_compact.toml` includes the locked compact limits and holds the goals of the
derivative: period at most 0.909 ns, power at most 32 mW and die area at most 44,000 um2. Its
`[frozen]` table keeps the ports and the pin order of `mimo_demod` built at the same head.

## Release 2.0

Release 2.0 is the block at 1,100 MHz, a drop-in for 1.1: the same function, cycles per cell, netlist
size, die, core, signal pins, pin order and M8 and M9 supply straps. Its layout is byte-equal to the one
released from commit 6713482 (final DEF MD5 91641ece297c0050890f56cef265cb97), which `make
check-head-2.0` checks on the head's own build and `make check-release-2.0` on a rebuild of that commit.
Every setting that the derivative added is off for `mimo_demod`. The run record *Release 2.0: the 1,100
MHz grade* gives its path classes and SRAM windows. For the SoC of release 2.0, its FF timing model asks
0.70 ps of hold at `llr_ready` beyond the interface's minimum delay of 0 (*Chrysolite-MIMO integration
notes*, section *Port timing*).

## Earlier releases

Each earlier release is rebuilt from its own commit by that commit's make, in a copy of the commit
under build/releases/:

    make check-release-1.0   # commit 2356f35, make gds; final DEF MD5 d91a78b9d45150b37d0bb121ee0f3916
    make check-release-1.1   # commit b47a7ec, make eco-gds; final DEF MD5 cfbea1c6c295e35a813c09d3a0febeda
    make check-release-2.0   # commit 6713482, make gds; final DEF MD5 91641ece297c0050890f56cef265cb97

All three gave back the released DEFs with these sums on this machine. Release 1.1 was the SRAM clock
gates as an ECO on the final database of 1.0. Release 1.0 is commit 2356f35 with the layout of run 10.

## RTL freeze

The RTL is frozen as of commit 8cfcfe1 with three lanes (`MIMO_LANES` = 3), and since release 2.0 it
also holds the SRAM clock gating change of release 1.1. The outline of `mimo_demod` is a die of 278.586
x 187.920 um (52,351.9 um2) and a core of 274.266 x 183.600 um at 53% utilization, and its sign-off
holds the die area to it. *Chrysolite-MIMO specification*, sections *RTL freeze* and *Release 3.0: the
compact derivative*, give the reasons for both outlines.

## Hand-off

`make views LEVEL=...` builds the hand-off views of a level from its final layout into
build/LEVEL/views/: the filled GDS, the LEF abstract (signal pins on M4 and M5, supply pins on M8 and
M9, M1 to M7 closed), Liberty timing models at SS, FF and TT with the 909 ps clock, each written in a
session of its own corner, the netlist with and without physical cells, SPEF at each corner, and the
SDC of both modes. `make check-views` compares the LEF and the models with the final DEF and the
block's own timing. `make compare-lef` compares 2.0's LEF with release 1.1's abstract (outline and pins
equal), and the derivative's with 2.0's (the same pin names, layers, edges, order and places along the
edges, in the new outline). On the derivative's layout (runs 17 and 18, the same DEF) the views' 221
pins matched the DEF, the models' port times lay within 5.49 ps (SS) and 2.69 ps (FF) of the block's,
the comparison with 2.0 passed, and the copies with `llr_valid` moved fail both checks.
*Chrysolite-MIMO integration notes* (doc/) cover both outlines for the SoC integrator, with the pin
and scan chain tables.

## What is closed and what is open

Closed on both levels: the specification, the interface and the review table (in doc/), the reference
model and its cases, the RTL of every unit at full size, the self-checking bench, coverage and the
mutant score, the layout at 909 ps to a filled GDS (2.0 inside the outline and pins of 1.1, 3.0 in its
own 43,992.2 um2 die with 2.0's ports and pin order), timing at every corner in both modes (with
`scan_en` timed in shift), DRC, LVS, IR drop, power on the workload, equivalence with a fresh synthesis
of the RTL and the RTL match of the final netlist, the scan shift simulation through all eight chains,
the four-state simulation from an unknown start with the eight SRAM gates watched (both on the final
netlists), the clock report with its failing ICGx1 case, the floorplan check with its failing
row-channel copy, the hand-off views with their checks, and the rebuild of releases 1.0, 1.1 and 2.0
from their commits.

Not covered, and written down here rather than as failures:

- The drc check runs the deck on a sample of the die's windows, as it does at this size (in run 18, 107 of 532 windows on `mimo_demod` and 94 of 468 on `mimo_demod_compact`).
  The other windows were not checked.
- The rtl check rests part of its compare points on random simulation (in run 18, 2,533 of 59,158 on `mimo_demod` and 2,532 of 59,158 on `mimo_demod_compact`).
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
- Release 2.0 keeps 3.5 ps of hold at FF on the `llr_ready` paths, and its FF model asks 0.70 ps beyond
  the interface's minimum there. The derivative's north-row SRAMs are clocked 6 to 27 ps ahead at SS,
  not the 90 ps aimed at, because its tree is shallower and their branches start at the root; every SRAM
  stays inside its window.
- The derivative's step that enlarges the clock buffers of late port registers read five registers
  late in each of its four rounds on its own estimate; on the extracted layout every port register is
  within 25.1 ps of the mean.
- The timing model has no derates and cannot express the bound on `rst_n`.

## Running it

The tools are the sign-off command `signoff` and the programs that tools/README.rst lists with their
versions, which step each one runs and how. `build/` holds every result; it may be a link to a folder
elsewhere. `LEVEL` names the level (`mimo_demod`, the default, or `mimo_demod_compact`); both share
build/mimo_demod/synth.

    make placed LEVEL=...    # synthesis, floorplan, scan, power grid, slice regions, placement
    make gds LEVEL=...       # on to repair, clock tree, routing, repair on extracted wires, fill and GDS
    make picture-routed LEVEL=...  # doc/images/[compact_]routed.png from the final layout
    make congestion-map LEVEL=...  # doc/images/[compact_]congestion.png after a global route
    make check-floorplan LEVEL=... # the floorplan check with the level's band, density and row rule
    make check-floorplan-broken LEVEL=mimo_demod_compact  # a copy with a channel, which must fail
    make signoff             # release 1.0 rebuilt, both levels built side by side, release 2.0's MD5,
                             # then the sign-off command and the own checks of each level, one whole
                             # sign-off at a time (SIGNOFF_FLAGS=--record writes runs/signoff.csv)
    make signoff-level LEVEL=mimo_demod_compact   # one level alone
    make views LEVEL=...     # the hand-off views; make check-views and make compare-lef test them
    make path-classes        # the plan's path classes on the final layout at SS, after make views
    make check-release-2.0   # an earlier release rebuilt from its commit (also 1.0 and 1.1)
    make check-head-2.0      # the head's mimo_demod against release 2.0's MD5
    make cell-kinds          # the final layout's cells by the step that added them
    make mutant-survivors    # unit checks of the mutant survivors, outside CI
    make ci                  # the checks of every landing (the test command; .ci/run calls it)
    python3 model/make_cases.py    # rewrites tests/cases/ from the reference model

`make ci` runs the reference model's tests, `signoff run` on the RTL checks, the flow of `mimo_demod`
through placement, equivalence of the placed netlist with the RTL, the early sign-off, the floorplan
check, and the scan shift and four-state simulations of the placed netlist; then it places
`mimo_demod_compact` from the same synthesis and runs its floorplan check, the failing row-channel copy
and its early sign-off. It ends with a line `N passed, N failed`. .ci/run starts it from an empty build
folder of its own; it passed 12 of 12 at commit 17929c5 in 22 minutes with a sign-off sharing the
machine, and at 1d863b9 in 21 minutes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; `MIMO_LANES` in rtl/mimo_params.vh |
| tb/ | the top-level testbench, the SRAM model it uses and the list of open items (tb/pending) |
| model/ | the bit-exact reference model and the writer of tests/cases/ |
| tests/ | the model's own tests, the bench's case files and the project's bad inputs for its own checks |
| constraints/ | the SDC of both modes |
| flow/ | layout scripts by stage, the settings of each level (flow/levels/) and the pin files |
| scripts/ | the project's own checks, the pictures and the pin list's generator |
| tools/ | the tool layer: synthesis script, tool commands, versions |
| signoff/ | the sign-off configuration of each level and the locked limits |
| doc/ | specification, interface, integration notes and review table |
| runs/ | the table of runs and a record of each run that decided something |
