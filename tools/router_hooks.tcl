# Router commands that OpenROAD lacks, under the names by which the layout scripts call them

# Repair of setup, hold, slew and load on extracted wires. Each round is routed and extracted again,
# and a round that did not route or gained too little is taken back. The kit has no antenna rules,
# so no antenna repair follows the rounds.
proc repair_extracted {setup_margin hold_margin slew_margin rules layers} {
    lassign [split $layers -] bottom top
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_antennas \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $slew_margin] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# Later routes keep these nets on a range of layers, apart from the ways into their pins
proc keep_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Mends the markers and rings of wire left on a routed design, and returns the count still left
proc mend_routes {} {
    finish_route
}

# Opens, dead ends and rings of wire by metal alone; returns the count of faults
proc check_routes {} {
    check_wiring
}

# Nets with a ring of wire by metal alone, from the wiring check's list of faults, leaving out the
# spares' tie nets, whose rings the mend does not count
proc ring_nets {spare_prefix} {
    with_output_to_variable text {check_wiring -verbose}
    set names {}
    foreach {all name} [regexp -all -line -inline {^Loop (\S+) } $text] {
        if {![string match ${spare_prefix}* $name]} {
            lappend names $name
        }
    }
    return [lsort -unique $names]
}
