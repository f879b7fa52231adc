# Chrysolite-MIMO

Chrysolite-MIMO (`mimo_demod`) is the 2x2 MIMO demodulator of an ATSC 3.0 receiver. It takes OFDM
cells from two cross-polar receive paths after the FFT, estimates the channel from the scattered pilots
of both transmitters, and sends sixteen 6-bit max-log LLRs per data cell to the time deinterleaver. It
is one flat block in ASAP7 at 1.0 GHz with eight 256x128 SRAMs for the channel estimates and three
candidate lanes for detection.

![Routed design](doc/images/routed.png)

*Routed design of run 10: the eight SRAMs in two facing rows in the west, preprocessing in the middle,
the three lane regions stacked north to south and the merge region against the east edge.*

**Status: signed off, release 1.0.** The three-lane layout of run 10 (commit 700f2a7, built by `make
signoff` from a clean checkout with an empty build folder) passes the whole sign-off with SIGNOFF PASS,
and the project's own checks pass. Its figures are in runs/signoff.csv. The run record *Closure at three
lanes* in runs/ gives the report lines of runs 8 to 10, and signoff/pending is empty. The figures below
come from run 10.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function, bit-exact with the reference model | every bench run | 15 of 15 runs pass on the RTL, 24 of 24 on both netlists | sign-off bench, gatesim |
| Cycles per 256QAM cell | at most 172.4 | 170.67 | bench `FIGURE cell_cycles` |
| Lanes | 3 to 6, nearest 50,000 cells | 3 (94,537 cells against 99,349 at four) | run record *First synthesis and placement at full size* |
| Cells | 94,537 planned (three-lane synthesis) | 94,529 synthesized, 109,074 placed, 116,068 with taps | sign-off size, placement, `make cell-kinds` |
| Setup at SS, 1.0 GHz | 0 ps or better | +6.2 ps | sign-off slack |
| Hold at FF | 0 ps or better | +7.8 ps | sign-off slack |
| Port registers against the mean clock arrival | within 30 ps | 18.9 ps | sign-off clocks, own clock report |
| Clock-pin slew at TT | at most 60 ps | 27.5 ps | sign-off clocks |
| SRAM clock advance | inside each SRAM's window at SS and FF | 19 to 114 ps at SS, all inside | own clock report |
| Utilization | 53% at the floorplan | 56.2% routed | sign-off placement |
| Outline, aspect 1 to 1.5 | fixed at RTL freeze | die 278.586 x 187.920 um, aspect 1.49 | sign-off goals |
| SLVT share | at most 28% | 10.8% | own check |
| Slice registers outside their region | none | none of 6,362 | own check |
| Static IR drop | at most 2% per rail | 0.49% (VDD), 0.44% (VSS) | sign-off ir |
| Power on the workload | | 47.8 mW (estimate, SRAMs typical only) | sign-off power |
| Line and branch coverage | 90% | 100% and 97.6% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 90.0% (27 of 30) and 95.0% (19 of 20) | sign-off mutants |
| Scan | eight chains, shift at 100 MHz | 8 chains, 19,306 flops shifted through | own scan shift simulation |
| Routing | no violation, M1 to M7 | passed | sign-off routing |
| DRC, LVS | no marker, no open or short | passed | sign-off drc, lvs |

## Release 1.0

Release 1.0 is commit 2356f35, with the layout of run 10 (its figures are above). `make signoff` from a
clean checkout gave SIGNOFF PASS and the own checks passed, and `signoff run signoff/mimo_demod.toml
--release` passed with nothing open (29 checks). The release holds the RTL, the testbench, the
reference model with its cases, the constraints, the flow and the slice-placement script, and `make
views` builds the hand-off views from the final layout (see *Hand-off* below). No target is open. Later
commits change only documents, the run records and the unit checks of the mutant survivors.

## RTL freeze

The RTL is frozen as of commit 8cfcfe1 with three lanes (`MIMO_LANES` = 3), the count that the sizing
rule gives; the earlier freeze at commit 349557b had four. The outline at the floorplan is a die of
278.586 x 187.920 um (52,351.9 um2) and a core of 274.266 x 183.600 um (50,355.2 um2), aspect 1.49, at
53% utilization, and sign-off holds the die area to it. *Chrysolite-MIMO specification*, section *RTL
freeze*, gives the reasons.

## Hand-off

`make views` builds the hand-off views from the final layout into build/mimo_demod/views/: the filled
GDS, the LEF abstract (signal pins on M4 and M5, supply pins on M8 and M9, M1 to M7 closed), Liberty
timing models at SS, FF and TT, the netlist with and without physical cells, SPEF at each corner, and
the SDC of both modes as written by the timer. `make check-views` reads the LEF and the models into a
small top level and compares them with the final DEF and the block's own timing. *Chrysolite-MIMO
integration notes* (doc/) are written for the SoC integrator.

## What is closed and what is open

Closed: the specification, the interface and the review table (in doc/), the reference model and its
cases, the RTL of every unit at full size, the self-checking bench, coverage and the mutant score, the
layout to a filled GDS, timing at every corner in both modes (with `scan_en` timed in shift), DRC, LVS,
IR drop, equivalence and the RTL match of the final netlist, the scan shift simulation through all
eight chains with the `scan_en` timing rule asserted, and the four-state simulation from an unknown
start (both on the final netlist).

Not covered, and written down here rather than as failures:

- The drc check runs the deck on 107 of the die's 532 windows, as it does at this size. The other
  windows were not checked.
- The rtl check rests 2,531 of its 59,179 compare points on random simulation. The equivalence check
  of the final netlist is a full proof.
- The layout's own constraint mode gives `scan_en` ten cycles of the functional clock. The tester's rule
  in *Chrysolite-MIMO interface*, section *Scan*, backs it, and the scan shift bench asserts that rule
  on its own stimulus only. The bench drives `scan_in` at the falling edge of the clock, which is
  outside the 4 ns input budget that the constraints give it.
- Three mutants over all modules and one in control logic survive. Checks on their units (`make
  mutant-survivors`) test one over every input and prove two, one of them only under the order in
  which the preprocessor feeds its unit. The control survivor is proven equivalent at three lanes with
  abstracted lane arithmetic and a few steps argued (run record *Mutant draw on the RTL*).
- Run 10's clean checkout stood outside the folder of the locked limits, so its lock check read N/A.
  The release run and CI compared the lock and passed.
- Setup at SS has 6.2 ps to spare, and the hold repair keeps only 4 ps in hand, on the strength of the
  router's extraction agreeing with sign-off's within 1 ps.

## Running it

The tools are the sign-off command `signoff` and the programs that tools/README.rst lists with their
versions, which step each one runs and how. `build/` holds every result; it may be a link to a folder
elsewhere. The block is flat, so there is no hierarchy of partitions and no flat-timing script.

    make placed          # synthesis, floorplan, scan, power grid, slice regions, placement
    make gds             # on to repair, clock tree, routing, repair on extracted wires, fill and GDS
    make picture-routed  # doc/images/routed.png from the final layout
    make signoff         # the whole build, the sign-off command and the own checks on the final layout
                         # (SIGNOFF_FLAGS=--record writes runs/signoff.csv)
    make views           # the hand-off views of the final layout; make check-views tests them
    make cell-kinds      # the final layout's cells by the step that added them
    make mutant-survivors  # unit checks of the mutant survivors, outside CI
    make ci              # the checks of every landing (the test command; .ci/run calls it)
    python3 model/make_cases.py    # rewrites tests/cases/ from the reference model

`make ci` runs the reference model's tests, `signoff run signoff/mimo_demod.toml` on the RTL checks,
the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF, the floorplan check, and the scan shift and four-state simulations of the placed netlist,
and ends with a line `N passed, N failed`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; `MIMO_LANES` in rtl/mimo_params.vh |
| tb/ | the top-level testbench and the SRAM model it uses |
| model/ | the bit-exact reference model and the writer of tests/cases/ |
| tests/ | the model's own tests and the bench's case files |
| constraints/ | the SDC of both modes |
| flow/ | layout scripts by stage |
| scripts/ | the project's own checks and the layout picture |
| tools/ | the tool layer: synthesis script, tool commands, versions |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface, integration notes and review table |
| runs/ | the table of runs and a record of each run that decided something |
