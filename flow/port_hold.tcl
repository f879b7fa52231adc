# Hold repair with a margin of the input port paths beyond the register paths'
# A timing model is written with an ideal edge at its inputs, which reaches the first registers about
# 5 ps sooner than the interface's driving cell does. With port_hold_margin above 0, the input ports'
# earliest arrival moves that much earlier while hold is repaired, and goes back to the constraints'
# 0 ps at the mean clock arrival afterwards, so only the paths from input ports get the extra margin.
# rst_n has no hold check and clk is the clock.
proc repair_hold_with_port_margin {script} {
    if {$::port_hold_margin <= 0} {
        uplevel 1 $script
        return
    }
    set ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk rst_n}} {
            lappend ports $port
        }
    }
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -min [expr {-$::port_hold_margin}] $ports
    puts [format "port hold: %d input ports held to %.1f ps more hold margin than the registers" \
        [llength $ports] $::port_hold_margin]
    uplevel 1 $script
    set_input_delay {*}$outside -min 0 $ports
}

# The clock arrival at a pin, midway between its early and late edge, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}
