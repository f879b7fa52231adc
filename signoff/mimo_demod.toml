include = "signoff/mimo_demod.limits.toml"
design = "design.json"

[files]
synth = "build/mimo_demod/synth/synth.v"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/mimo_demod.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mimo_demod.sdc"]

[[extra_bench]]
top = "mimo_demod_tb"
files = ["tb/mimo_demod_tb.sv"]
defines = { MIMO_LANES = "3" }
plusargs = ["+test=constellations +figures", "+test=mixed +gaps=20 +stall=30 +seed=11"]
