# Chrysolite-MIMO

Chrysolite-MIMO (`mimo_demod`) is the 2x2 MIMO demodulator of an ATSC 3.0 receiver. It takes OFDM
cells from two cross-polar receive paths after the FFT, estimates the channel from the scattered pilots
of both transmitters, and sends sixteen 6-bit max-log LLRs per data cell to the time deinterleaver. It
is one flat block in ASAP7 at 1.0 GHz with eight 256x128 SRAMs for the channel estimates and four
candidate lanes for detection.

![Routed design](doc/images/routed.png)

*Routed design of run 4: the eight SRAMs in two facing rows in the west, preprocessing in the middle,
lane and merge regions in the east.*

**Status: not signed off.** The first full pass to GDS and sign-off (run 4, commit 50ef6db) passes 24
checks; setup at SS (-28 ps), clock-pin slew at TT (63 ps) and DRC and LVS (the GDS does not match the
database) stay open. The second whole run on the same layout recorded its figures in
runs/signoff.csv. runs/first_full_pass.rst gives the report lines and the next fixes, and
signoff/pending lists each open item. A later layout of the committed flow (run 5, partial sign-off)
meets setup (+14.6 ps) and hold and passes clocks and LVS, with three DRC markers and three slew
misses left; no whole run has recorded it yet. The figures below come from run 4 unless the row says
otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function, bit-exact with the reference model | every bench run | 12 of 12 runs pass, RTL and both netlists | sign-off bench, gatesim |
| Cycles per 256QAM cell | at most 172.4 | 128.0 | bench `FIGURE cell_cycles` |
| Lanes | 3 to 6, nearest 50,000 cells | 4 (no setting comes near) | runs/first_placement.rst |
| Cells | about 50,000 (estimate) | 100,025 synthesized, 115,608 final | run 4 |
| Setup at SS, 1.0 GHz | 0 ps or better | -28 ps, 38 endpoints | sign-off slack |
| Hold at FF | 0 ps or better | +8.8 ps | sign-off slack |
| Port registers against the mean clock arrival | within 30 ps | met | sign-off clocks |
| Clock-pin slew at TT | at most 60 ps | 63.0 ps on 104 pins | sign-off clocks |
| Utilization | 53% at the floorplan | 53% | run 4 |
| Core outline, aspect 1 to 1.5 | | 279.0 x 186.8 um, 1.49 | run 4 |
| SLVT share | at most 28% | 12.5% | own check on run 4 |
| Slice registers outside their region | none | none of 7,314 | own check on run 4 |
| Static IR drop | at most 2% per rail | passed | sign-off ir |
| Power on the workload | | 51.1 mW (estimate, SRAMs typical only) | sign-off power |
| Line and branch coverage | 90% | 99.5% and 96.0% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 90.0% (27 of 30) and 100% | sign-off mutants |
| Routing | no violation, M1 to M7 | passed | sign-off routing |
| DRC, LVS | | failed: the GDS does not match the database | sign-off drc, lvs |

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst), the review table
(doc/design_review.rst), the reference model and its cases, the RTL of every unit at full size, the
self-checking bench, coverage and the mutant score, the layout through routing with no router
violation, hold, port timing, IR drop, equivalence and the RTL match of the final netlist, the scan
shift simulation through all eight chains and the four-state simulation from an unknown start (both on
the final netlist of run 4).

Open, each listed in signoff/pending: setup at SS, clock-pin slew, the GDS's fillers (DRC and LVS),
and the SRAM clock advance of the north row. RTL freeze is not declared yet.
The cell count is twice the estimate; runs/first_placement.rst gives the breakdown and the reason.

## Running it

The tools are the sign-off command `signoff` and the programs that tools/README.rst lists with their
versions, which step each one runs and how. `build/` holds every result; it may be a link to a folder
elsewhere.

    make placed          # synthesis, floorplan, scan, power grid, slice regions, placement
    make gds             # on to repair, clock tree, routing, fill and GDS
    make signoff         # the whole build, the sign-off command and the own checks on the final layout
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
