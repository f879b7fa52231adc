# mimo_demod_compact, release 3.1: the compact derivative with symmetric LLRs, a metal-only patch on a
# spare-cell base
include = "signoff/mimo_demod_compact.limits.toml"
design = "design.json"

[vars]
layout = "build/mimo_demod_compact"
base = "build/releases/3.1-base/build/mimo_demod_compact"

# The base's synthesis netlist with the patch's cells, which the project's equivalence run proves equal
# to the head's RTL. A fresh synthesis rebuilds the merge's scale multipliers, which equivalence
# cannot then pair register by register.
[files]
synth = "$layout/patch/reference.v"
def = "$layout/15_final.def"
gds = "$layout/15_final.gds"

# The patch changes connections alone: the base's cells and fill in their places (base_layers), its
# ports, pin shapes, pin order and outline, and the SoC's grid on M8 and M9 as they were. Only the
# patch's nets are routed again, on M1 to M7.
[frozen]
start = "$base/11_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "release 3.1 is a metal-only change on the signed-off base: cells, fill, ports, pins and outline stay, and M8 and M9 hold the SoC's grid"

# 1,100 MHz, as release 2.0
[[goal]]
figure = "period_ns"
max = 0.909

# SRAM clocks stopped between accesses, near release 2.0's 27.9 mW
[[goal]]
figure = "power_mw"
max = 32.0

# The SoC's slot for the derivative
[[goal]]
figure = "die_area_um2"
max = 44000

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# scan chains are stitched in the layout; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# rst_n is the one asynchronous input and reaches only the two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by u_reset"

# shift leaves scan_en free, so the synchronizer's scan mux is searched too
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "asynchronous reset pin in scan shift, synchronized by u_reset as in operation"

# scan ports in functional mode, where scan_en is held low by case analysis, with 40% of the period
# on each side as in the constraints
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in shift mode, timed on the 10 ns shift clock
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["fft_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["llr_*"]
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[mode]]
name = "func"
sdc = ["constraints/mimo_demod.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mimo_demod.sdc"]

[[extra_bench]]
top = "mimo_demod_tb"
files = ["tb/mimo_demod_tb.sv"]
defines = { MIMO_LANES = "4" }
plusargs = ["+test=workload +figures", "+test=constellations +gaps=20 +stall=30 +seed=14"]

[[extra_bench]]
top = "mimo_demod_tb"
files = ["tb/mimo_demod_tb.sv"]
defines = { MIMO_LANES = "5" }
plusargs = ["+test=workload +figures", "+test=constellations +gaps=20 +stall=30 +seed=15"]

[[extra_bench]]
top = "mimo_demod_tb"
files = ["tb/mimo_demod_tb.sv"]
defines = { MIMO_LANES = "6" }
plusargs = ["+test=workload +figures", "+test=constellations +gaps=20 +stall=30 +seed=16"]

