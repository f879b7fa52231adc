# Chrysolite-MIMO

Chrysolite-MIMO (`mimo_demod`) is the 2x2 MIMO demodulator of an ATSC 3.0 receiver. It takes OFDM
cells from two cross-polar receive paths after the FFT, estimates the channel from the scattered pilots
of both transmitters, and sends sixteen 6-bit max-log LLRs per data cell to the time deinterleaver. It
is one flat block in ASAP7 at 1.0 GHz with eight 256x128 SRAMs for the channel estimates and four
candidate lanes for detection.

![Placed design](doc/images/placed.png)

*Placed design of run 2 (macros in two facing rows in the west, lane and merge regions in the east).*

**Status: not signed off.** The design is placed on its floorplan; clock tree, routing and sign-off are
open. The figures below come from commit d8cba65 (run 3 in runs/index.rst) unless the row says
otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function, bit-exact with the reference model | every bench run | 12 of 12 runs pass | `signoff --only bench` |
| Cycles per 256QAM cell | at most 172.4 | 128.0 | bench `FIGURE cell_cycles` |
| Lanes | 3 to 6, nearest 50,000 cells | 4 (no setting comes near) | runs/first_placement.rst |
| Cells | about 50,000 (estimate) | 100,025 | synthesis, run 3 |
| Clock | 1.0 GHz at SS | -138 ps at placement, before repair | run 3 |
| Utilization | 53% | 53% at floorplan | run 3 |
| Core outline, aspect 1 to 1.5 | | 279.0 x 186.8 um, 1.49 | run 3 |
| SLVT share | at most 28% | 14.8% after synthesis | run 1 |
| Line and branch coverage | 90% | 99.5% and 96.2% | `signoff --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 90.0% (27 of 30) and 100% | `signoff --only mutants` |
| Hold at FF, IR drop, DRC, LVS | | not run yet | |

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst), the review table
(doc/design_review.rst), the reference model and its cases, the RTL of every unit at full size, the
self-checking bench, coverage, synthesis, floorplan, scan chains, slice regions and placement,
the mutant score, equivalence of the placed netlist with the RTL, the scan shift simulation through all eight chains and
the four-state simulation from an unknown start (both on the placed netlist of run 3).

Open, each listed in signoff/pending: setup timing at placement (the target is -50 ps) and
everything after placement (clock tree, routing, GDS, timing with
parasitics, power, IR drop, DRC and LVS). The cell count is twice the estimate; runs/first_placement.rst
gives the breakdown and the reason.

## Running it

The tools are the sign-off command `signoff` and the programs that tools/README.rst lists with their
versions, which step each one runs and how. `build/` holds every result; it may be a link to a folder
elsewhere.

    make placed          # synthesis, floorplan, scan, power grid, slice regions, placement
    make ci              # the checks of every landing (the test command; .ci/run calls it)
    python3 model/make_cases.py    # rewrites tests/cases/ from the reference model

`make ci` runs the reference model's tests, `signoff run signoff/mimo_demod.toml` on the RTL checks,
the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF and the floorplan check, and ends with a line `N passed, N failed`.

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
