# mimo_demod_compact, the compact derivative of the 1,100 MHz grade with symmetric LLRs
include = "signoff/mimo_demod_compact.limits.toml"
design = "design.json"

[vars]
layout = "build/mimo_demod_compact"

[files]
synth = "build/mimo_demod/synth/synth.v"
def = "$layout/11_final.def"
gds = "$layout/11_final.gds"

# The same ports in the same order on each edge as mimo_demod built at the same head, in a smaller die
[frozen]
start = "build/mimo_demod/11_final.def"
keep = ["ports", "pin_order"]
reason = "the derivative takes release 2.0's ports and the order of its pins on each edge into a smaller outline"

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

