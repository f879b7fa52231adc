# Settings of the SRAM clock-gating ECO

# Gates
# The pin's 25 fF wants a gate of the x4 class, about 20 ps at the fast corner. The enable OR sits
# beside it. Both stay LVT like the other clock gates.
set sram_gate_master ICGx4_ASAP7_75t_L
set sram_enable_master OR2x2_ASAP7_75t_L

# The wrapper's own gate, which the patched netlist of synthesis keeps
set wrapper_gate_master ICGx1_ASAP7_75t_R

# Rows searched above and below the pin for filler runs wide enough for a new cell
set search_rows 6
set search_reach 12.0

# Dead logic of the output unit
set dead_register {u_output.transfer_q$_SDFF_PP0_}
set dead_gate u_output.u_gate_transfer.u_cell

# Routing and repair
set eco_layers M1-M7
set eco_hold_margin 4

# Branch taps
# An SRAM whose input hold at the fast corner falls below the floor gets its branch changed. The floor
# is the flow's 4 ps hold margin and 4 ps more, since the edited nets are estimated until routed.
set sram_hold_floor 8.0
set retap_steps 2
