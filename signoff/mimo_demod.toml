include = "signoff/mimo_demod.common.toml"
design = "design.json"

[vars]
layout = "build/mimo_demod"

[files]
synth = "build/mimo_demod/synth/synth.v"
def = "$layout/11_final.def"
gds = "$layout/11_final.gds"

