# Release 1.1: the SRAM clock gates, an ECO on the final layout of release 1.0
include = "signoff/mimo_demod.common.toml"
name = "mimo_demod-eco"
design = "eco/design.json"

[vars]
layout = "build/mimo_demod_eco"

# equivalence against the netlist of 1.0 with the patch's logic, made by the ECO's edits
[files]
synth = "build/mimo_demod_eco/synth_patched.v"
def = "$layout/13_final.def"
gds = "$layout/13_final.gds"

[frozen]
start = "build/mimo_demod/11_final.def"
keep = ["logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "clock gates in front of the SRAMs and the unread transfer flop removed; only the cells listed change"
except = [
    # the SRAMs, each clocked through its own gate now
    "u_memory.u_sram_h00_b0.u_macro",
    "u_memory.u_sram_h00_b1.u_macro",
    "u_memory.u_sram_h01_b0.u_macro",
    "u_memory.u_sram_h01_b1.u_macro",
    "u_memory.u_sram_h10_b0.u_macro",
    "u_memory.u_sram_h10_b1.u_macro",
    "u_memory.u_sram_h11_b0.u_macro",
    "u_memory.u_sram_h11_b1.u_macro",
    # the gates beside the SRAM clock pins
    "u_memory.u_sram_h00_b0.u_gate.u_cell",
    "u_memory.u_sram_h00_b1.u_gate.u_cell",
    "u_memory.u_sram_h01_b0.u_gate.u_cell",
    "u_memory.u_sram_h01_b1.u_gate.u_cell",
    "u_memory.u_sram_h10_b0.u_gate.u_cell",
    "u_memory.u_sram_h10_b1.u_gate.u_cell",
    "u_memory.u_sram_h11_b0.u_gate.u_cell",
    "u_memory.u_sram_h11_b1.u_gate.u_cell",
    # the unread transfer flop, its gate, and the cells that fed only them
    "u_output.transfer_q$_SDFF_PP0_",
    "u_output.u_gate_transfer.u_cell",
    "u_output.u_gate_transfer._03_",
    "u_output.u_gate_transfer._04_",
    "rebuffer10715",
    "clkbuf_leaf_192_clk",
    # the next flop of that scan chain, whose scan input now comes from the flop before the removed one
    "u_output.read_pointer[3]",
    # the last branch buffers of the two north-row SRAMs, whose branches start at the root, so the
    # gates take their places to keep the input hold at the fast corner
    "u_memory_u_sram_h10_b0_u_macro_clock15386",
    "u_memory_u_sram_h10_b1_u_macro_clock15392",
]

# eight SRAM clocks stopped between accesses, 27 mW expected on the workload
[[goal]]
figure = "power_mw"
max = 32.0
