# Layout settings of mimo_demod_compact, the compact derivative: read after flow/settings.tcl, whose
# settings it changes. Everything else, stages included, is that of mimo_demod.

# Floorplan
# The SRAM rows stand flush with the south and north core edges with no channel between them, so the
# core is two SRAMs and their halo high: 634 rows of 0.27 um, 171.18 um. The width is the widest that
# keeps the die at 44,000 um2 or less on the site grid: 4,562 sites of 0.054 um, 246.348 um. Die
# 250.668 x 175.500 um (43,992.2 um2), aspect 1.43.
set die_size {250.668 175.500}
# The synthesized area over that core, as the derivative's outline was sized (26,739 um2 on 42,170 um2)
set start_utilization 0.634
set start_utilization_band 0.003
# No channel between the SRAM rows
set sram_row_channel none

# Pins: those of release 2.0, the east edge's moved onto this die's east edge at their own heights
set pin_file flow/pins_compact.tcl

# Placement
# The lane and merge regions hold their cells at a slice density of 0.55 in place of 0.4, which takes
# about 3,400 um2 of the core from them. The cells outside them would sit at about 65% of their rows
# at 2.0's slice density; at 0.55 they sit near 55%. The placement density then has to stand above the
# 0.62 of mimo_demod: with the SRAMs, the placed design fills about two thirds of the core.
set place_density 0.70
set slice_density 0.55

# Hold of the input port paths: 6 ps more than the register paths' 4 ps, so that the timing model,
# written with an ideal edge at its inputs (about 5 ps sooner at the first registers than the
# interface's driving cell), still meets hold at FF on every input port path
set port_hold_margin 6

# Spare cells
# The clusters at the LLR registers hold, on top of the mix, the cells that the metal-only patch of
# release 3.1 took there (two NOR2, a NAND2, an inverter and an AO21 at each of the 16 LLR registers,
# 80 cells) with a margin of 50%, as on the base of that release. The RTL now holds that change, so
# these cells stay free for a later change of the same size at the merge.
set spare_patch_cells {NOR2 32 NAND2 16 INV 16 AO21 16}
set spare_patch_margin 0.5
# The base of release 3.1 was laid out with clusters up to the core's edge, and met timing so
set spare_edge_margin 0

# Clock tree
# The first layout clocked u_output.out_valid 34.7 ps after the mean at SS, through two BUFx4 leaf
# buffers in a chain, where the clock report allows 30 ps at port registers.
set port_clock_late 15

# Repair on extracted wires
# On the first layout the constraints chose u_merge.held_a[25] as the budgets' reference on estimated
# wires, and sign-off u_merge.g_path[0].part_high[174], 19.3 ps later at SS: llr_ready missed setup by
# 9.8 ps at sign-off where the flow read +10.7 ps.
set port_budgets_extracted 1

# The views time the functional mode, where scan_en is held low. There the router took two inputs of a
# lane adder from registers of one constant (bit 1 of a square) as switching together, and read -3.9 ps
# of hold at FF on the first layout where the stages read +7.2 ps and OpenROAD +12.2 ps. Both inputs
# never change in operation, but the views' end checks use that reading, so hold is repaired in the
# functional mode too.
set hold_repair_functional 1
