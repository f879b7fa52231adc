# Chrysolite-MIMO

Chrysolite-MIMO (`mimo_demod`) is the 2x2 MIMO demodulator of an ATSC 3.0 receiver. It takes OFDM
cells from two cross-polar receive paths after the FFT, estimates the channel from the scattered pilots
of both transmitters, and sends sixteen 6-bit max-log LLRs per data cell to the time deinterleaver. It
is one flat block in ASAP7 at 1.0 GHz with eight 256x128 SRAMs for the channel estimates and three
candidate lanes for detection.

![Routed design](doc/images/routed.png)

*Routed design of run 7: the eight SRAMs in two facing rows in the west, preprocessing in the middle,
lane and merge regions in the east.*

**Status: not signed off at three lanes.** The lane count went from four to three, the count whose
first synthesis comes nearest the cell estimate, and the three-lane layout has not been signed off
yet. The figures below are those of four lanes. The layout of run 7 (commit d1ee0ab, built by `make gds`) passes the whole
sign-off with SIGNOFF PASS (28 checks), and its figures are in runs/signoff.csv. The run record
*First full pass to GDS and sign-off* in runs/ gives the report lines of runs 4 to 7, and
signoff/pending lists what stays open. The RTL is frozen (see below). The figures below come from run
7.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function, bit-exact with the reference model | every bench run | 12 of 12 runs pass, RTL and both netlists | sign-off bench, gatesim |
| Cycles per 256QAM cell | at most 172.4 | 128.0 | bench `FIGURE cell_cycles` |
| Lanes | 3 to 6, nearest 50,000 cells | 3 (94,537 cells against 99,349 at four) | run record *First synthesis and placement at full size* |
| Cells | about 50,000 (estimate) | 100,017 synthesized, 118,033 final | sign-off size, placement |
| Setup at SS, 1.0 GHz | 0 ps or better | +18.2 ps | sign-off slack |
| Hold at FF | 0 ps or better | +9.5 ps | sign-off slack |
| Port registers against the mean clock arrival | within 30 ps | 27.4 ps | sign-off clocks |
| Clock-pin slew at TT | at most 60 ps | 43.8 ps | sign-off clocks |
| SRAM clock advance at SS and FF | about 90 ps and 45 ps | 63 to 102 ps and 49 to 72 ps | own clock report |
| Utilization | 53% at the floorplan | 56.7% routed | sign-off placement |
| Core outline, aspect 1 to 1.5 | | 279.0 x 186.8 um, 1.49 | sign-off placement |
| SLVT share | at most 28% | 13.2% | own check |
| Slice registers outside their region | none | none of 7,314 | own check |
| Static IR drop | at most 2% per rail | 0.60% | sign-off ir |
| Power on the workload | | 51.6 mW (estimate, SRAMs typical only) | sign-off power |
| Line and branch coverage | 90% | 100% and 97.6% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 90.0% (27 of 30) and 100% | sign-off mutants |
| Routing | no violation, M1 to M7 | passed | sign-off routing |
| DRC, LVS | no marker, no open or short | passed | sign-off drc, lvs |

## RTL freeze

The RTL is frozen as of commit 8cfcfe1 with three lanes (`MIMO_LANES` = 3), the count that the sizing
rule gives; the earlier freeze at commit 349557b had four. The outline at the floorplan is a die of
278.586 x 187.920 um (52,351.9 um2) and a core of 274.266 x 183.600 um (50,355.2 um2), aspect 1.49, at
53% utilization, and sign-off holds the die area to it. *Chrysolite-MIMO specification*, section *RTL
freeze*, gives the reasons. From now on an RTL change
needs a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification, the interface and the review table (in doc/), the reference model and
its cases, the RTL of every unit at full size, the self-checking bench, coverage and the mutant
score, the layout to a filled GDS, timing at every corner in both modes, DRC, LVS, IR drop,
equivalence and the RTL match of the final netlist, the scan shift simulation through all eight
chains and the four-state simulation from an unknown start (both on the final netlist).

Open, in signoff/pending: the SRAM clock advance of h10_b0 (63 ps at SS, with its branch already on
the root net) and of the h00 pair (73 and 74 ps), and the cell count, twice the estimate (the run
record *First synthesis and placement at full size* gives the breakdown and the reason).

Not covered, and written down here rather than as failures:

- The drc check runs the deck on 116 of the die's 580 windows, as it does at this size. A partial run
  on run 6 with another draw of windows passed too; the other windows were not checked.
- The rtl check rests 2,699 of its 62,502 compare points on random simulation. The equivalence check
  of the final netlist is a full proof.
- The flow's own constraint mode gives `scan_en` paths ten cycles, the shift period. Sign-off times
  them in full in both modes, and no proof or assertion backs the ten cycles.
- Three of the 30 mutants survive. The run record *Mutant draw on the RTL* argues that none of them
  changes an output; the sign-off proof did not finish on them.

## Running it

The tools are the sign-off command `signoff` and the programs that tools/README.rst lists with their
versions, which step each one runs and how. `build/` holds every result; it may be a link to a folder
elsewhere. The block is flat, so there is no hierarchy of partitions and no flat-timing script.

    make placed          # synthesis, floorplan, scan, power grid, slice regions, placement
    make gds             # on to repair, clock tree, routing, repair on extracted wires, fill and GDS
    make picture-routed  # doc/images/routed.png from the final layout
    make signoff         # the whole build, the sign-off command and the own checks on the final layout
                         # (SIGNOFF_FLAGS=--record writes runs/signoff.csv)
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
| doc/ | specification, interface and review table |
| runs/ | the table of runs and a record of each run that decided something |
