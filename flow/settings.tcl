# Layout settings of mimo_demod, by stage. A level that is a variant of this layout changes some of
# them in a file of its own, which LEVEL_SETTINGS names and which is read last.

# Floorplan
set die_size {278.586 187.920}
set core_margin 2.16
set macro_master fakeram_256x128
set macro_halo 1.5
set bank_channel 20.0
set input_strip 16.2
set site_name asap7sc7p5t
# The check's band of the starting utilization, which sized the outline at RTL freeze
set start_utilization 0.53
set start_utilization_band 0.003
# A horizontal channel between the SRAM rows only where the 1.5 aspect limit made the core taller
set sram_row_channel aspect_limit

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_file flow/pins.tcl

# Power grid
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set rail_width 0.018
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8
set supply_pitch 21.6
set supply_width 1.6

# Routing
set signal_layers M1-M7
set clock_layers M4-M7
set slew_margin_routed 10
set setup_margin_routed 20

# Placement
set place_density 0.62
set scan_chains 8

# Slice placement
set slice_density 0.4
set slice_units {lane {^g_lane\[(\d+)\]\.u_lane\.} merge {^u_(merge|output)\.}}
set slice_words {minima 18 part_low 18 part_high 18 carry 18 difference 19 llr 6 held_a 6}

# Spare cells
# Gates added after global placement, inputs tied low and outputs open, so that a later change can be
# made in metal alone. Every spare's name begins with the prefix, which the spare report goes by.
set spare_prefix spare_
set spare_flavour _ASAP7_75t_L
# One cluster: LVT gates at the smallest full drive (the kit's smallest OA21 is x2) and BUFx4, the
# smallest buffer of the clock tree. The kit has no MUX2 cell, so a patch builds a mux from NAND2
# gates and an inverter.
set spare_mix {INVx1 2 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AO21x1 1 OA21x2 1 XOR2xp5 1 XNOR2xp5 1 BUFx4 1}
set spare_tie TIELOx1
# Clusters at the registers of each unit group: its name, the pattern of its register names and its
# count of clusters. A register belongs to the first group that matches it. The merge and output,
# the input side, the sequencer and the configuration registers decide what leaves the block and
# when, which is where changes after tape-out are expected. On the derivative these counts put the
# median register of u_merge, u_output, u_input, u_separator and u_sequencer 8 to 12 um from a
# cluster, against 16 to 21 um in the lanes and preprocessing on the floor.
set spare_units {
    llr       {^u_merge\.g_path\[\d+\]\.llr\[}          4
    config    {^u_input\.(cfg_|g_hop\[)|\.u_config\.}    4
    merge     {^u_(merge|output)\.}                      10
    input     {^u_(input|separator)\.}                   6
    sequencer {^u_sequencer\.}                           3
}
# Elsewhere a cluster every 40 um or so. No point of the core is then more than about 28 um from a
# cluster, some 5 fF of wire at the platform's estimate of 0.17 fF/um, or the load of five x1 inputs.
set spare_floor_pitch 40
# Clusters start on registers at least this far inside the core. On mimo_demod at 909 ps a cluster 12 um
# from the east edge took the sites beside u_output.out_valid, and placement repair left llr_valid 94 ps
# short, where the same layout without spares met it with 43 ps to spare.
set spare_edge_margin 20
# Cells of a planned patch by function, which the clusters of the patch's group hold on top of the
# mix, and the margin over them (none planned here)
set spare_patch_group llr
set spare_patch_cells {}
set spare_patch_margin 0.0

# Placement repair
set setup_margin_placed 120
set slvt_share_max 0.28

# Clock tree
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 20
set clock_leaf_slew 55
set clock_leaf_reach 20
set sram_clock_advance 90
set sram_clock_tolerance 15
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_buffer_delay 20
set sram_gate_master ICGx4_ASAP7_75t_L
set sram_gate_delay 22
# Port registers clocked later than this after the mean at SS get larger clock buffers (0: none)
set port_clock_late 0
set setup_margin_tree 30
# Hold repair keeps 4 ps in hand. The repair on extracted wires read hold within 1 ps of sign-off's in
# run 7, where a 10 ps margin cost about 5,400 buffers on short register-to-register paths.
set hold_margin 4
# Hold margin of the input port paths beyond the register paths' (flow/port_hold.tcl)
set port_hold_margin 0

# Knots of the detailed router (flow/route_knots.tcl): the cells within knot_reach um of a marker that
# the router leaves get knot_padding sites on each side and are legalized, and the nets of the cells
# that moved are routed again, for up to knot_rounds rounds
set knot_reach 1.0
set knot_padding 2
set knot_rounds 3

# Repair on extracted wires
# Port budgets chosen again on extracted wires before the repair (0: on the wires known at the start)
set port_budgets_extracted 0
# A second hold repair with scan_en held low as in the functional mode (0: none)
set hold_repair_functional 0
# Registers that an input port reaches and that miss this setup slack at SS on extracted wires get a
# buffer ahead of their own clock gate, one a round (flow/eco.tcl; 0: none). The margin is that of the
# repair on extracted wires, 10 ps; the sign-off read the llr_ready paths 2.9 ps worse than the stage
# in run 21. The gate's registers must keep 60 ps on the paths that they launch, room for the three
# buffers at about 15 ps each at SS.
set input_capture_margin 10
set input_capture_keep 60
set input_capture_buffer BUFx4_ASAP7_75t_L
set input_capture_rounds 3
# A gate takes a buffer only while every register behind it is clocked no more than this after the mean
# at SS, so that one buffer more (about 20 ps) keeps a port register within the clock report's 30 ps.
# On the derivative at the reset-edge repair two buffers at u_input.u_gate_transfer clocked
# u_input.transfer_seen 45.6 ps after the mean, over sign-off's port skew limit of 45.45 ps.
set input_capture_late 5

# Finish
# Each flavour needs fillers of its own threshold implant beside it.
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# The level's own settings
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
