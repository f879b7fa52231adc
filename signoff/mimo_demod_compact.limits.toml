# Chrysolite-MIMO compact derivative sign-off limits, from the specification
# The outline is the derivative's own, so the die-area goal of the RTL freeze is not among them.
kind = "block"
kit = "asap7"

# planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 2

# signals on M1 to M7, the SoC's grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM taken as 1.5 mW (estimate)
[power]
macro_mw.fakeram_256x128 = 1.5

# core clock, 1.0 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# FFT input
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# LLR output, to the deinterleaver across the die
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# 5.8 million cells per second for a 6 MHz channel at 256QAM
[[goal]]
figure = "bench_cell_cycles"
max = 172.4

# cycles per 256QAM cell equal to 2 x 256 / lanes
[[goal]]
figure = "lane_cycles"
value = "bench_cell_cycles * bench_lanes"
min = 511.5
max = 512.5
