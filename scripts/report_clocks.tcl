# Clock tree of mimo_demod in one mode, at the slow, fast and typical corners. CHECK_DEF is the routed
# design, SDC the constraints and SIGNOFF_MODE the mode. SRAM_WINDOW_MARGIN, in ps, narrows every SRAM's
# window on both sides.

source flow/settings.tcl

# Bounds of the check: port registers within the window of the mean arrival at every corner, and
# clock pins within the slew limit at the typical corner, both as sign-off holds them on ASAP7. The
# SRAM clock pins, which sign-off leaves out, are held to the same slew limit.
set port_window 30.0
set typical_slew_limit 60.0
set sram_count 8

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set mode $::env(SIGNOFF_MODE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

set corners {slow fast typical}
define_corners {*}$corners
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner $corners {
    set process [dict get {slow SS fast FF typical TT} $corner]
    foreach flavour {LVT RVT SLVT} {
        dict for {group release} $releases {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release.lib*]
        }
    }
    read_liberty -corner $corner $lib_dir/$macro_master.lib
}
read_def $::env(CHECK_DEF)

# Extracted wires, read for each corner; a design without routes gets estimates from placement.
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(CHECK_DEF)]_clocks.spef
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
} else {
    puts "clocks: $::env(CHECK_DEF) has no routes, so wires are estimated from placement"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {!$routed} {
    estimate_parasitics -placement
}

set failures 0
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# The rising clock arrival at a pin at one corner, midway between early and late, or ""
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# A clock pin behind a clock gate (through buffers) whose enable or test enable is held at 1. OpenSTA
# passes no rising edge through such a gate, where sign-off times the registers behind it.
proc behind_gate {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            return 0
        }
        set cell [get_cells -of_objects $driver]
        set name [get_property $cell ref_name]
        if {[string match ICG* $name]} {
            foreach enable {ENA SE} {
                if {[sta::pin_sim_logic_value [get_pins [get_full_name $cell]/$enable]] eq "1"} {
                    return 1
                }
            }
            return 0
        }
        if {![string match BUF* $name]} {
            return 0
        }
        set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    }
    return 0
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The worst slack of the paths that the options select at one corner, or "" where none is timed
proc worst_slack {corner delay args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -path_delay $delay -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Register clock pins: flops and clock gates, the SRAMs apart
set register_pins {}
set sram_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} {
        lappend sram_pins $pin
    } else {
        lappend register_pins $pin
    }
}
verdict [expr {[llength $register_pins] > 0}] "$mode: [llength $register_pins] register clock pins, [llength $sram_pins] SRAM clock pins"

# SRAM clock pins by the macro master, so that a pin the clock no longer reaches is still read
set sram_clock_pins {}
foreach cell [get_cells -quiet -filter "ref_name == $macro_master"] {
    lappend sram_clock_pins {*}[get_pins -quiet [get_full_name $cell]/clk]
}
verdict [expr {[llength $sram_clock_pins] == $sram_count}] \
    "$mode: [llength $sram_clock_pins] clk pins of $macro_master instances, $sram_count expected"

# A built tree: the clock port drives the root buffer and little else
set root_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
verdict [expr {$root_loads <= 4}] "$mode: clk drives $root_loads pins at the port"

# Port registers: those that take a data input or drive an output. The clock and the reset are no
# data, and scan_en reaches every flop.
set port_cells {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] in {clk rst_n scan_en}} {
        continue
    }
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
        dict set port_cells [get_full_name $cell] 1
    }
}
foreach port [get_ports -filter "direction == output"] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
        dict set port_cells [get_full_name $cell] 1
    }
}

# The registers that launch into each SRAM
set sram_launch [dict create]
foreach pin $sram_pins {
    set sram [get_cells -of_objects $pin]
    set launch {}
    foreach cell [get_fanin -to [get_pins -of_objects $sram -filter "direction == input"] -startpoints_only -only_cells] {
        set clock [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock]} {
            lappend launch $clock
        }
    }
    dict set sram_launch [get_full_name $pin] $launch
}

set window_margin [expr {[info exists ::env(SRAM_WINDOW_MARGIN)] ? double($::env(SRAM_WINDOW_MARGIN)) : 0.0}]

foreach corner $corners {
    set times {}
    set untimed 0
    set arrival [dict create]
    set held 0
    foreach pin $register_pins {
        set time [clock_arrival $pin $corner]
        if {$time eq "" && [behind_gate $pin]} {
            incr held
            continue
        } elseif {$time eq ""} {
            incr untimed
            continue
        }
        lappend times $time
        dict set arrival [get_full_name $pin] $time
    }
    verdict [expr {!$untimed}] "$mode $corner: $untimed register clock pins without a clock arrival"
    if {$held} {
        puts "clocks: $mode $corner: $held register clock pins behind a clock gate held enabled, which OpenSTA passes no rising edge"
    }
    if {![llength $times]} {
        continue
    }
    set average [mean $times]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "clocks: %s %s insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $mode $corner $earliest $latest $average [expr {$latest - $earliest}]]

    with_output_to_variable text [list report_clock_skew -setup -scenes $corner -digits 1]
    if {[regexp {([-\d.]+) setup skew} $text -> skew]} {
        puts [format "clocks: %s %s skew between related registers %.1f ps" $mode $corner $skew]
    }

    # Port registers against the mean
    # Those later than half the window are named, for comparison with the clock tree step's estimate
    set worst 0.0
    set worst_name ""
    foreach name [lsort [dict keys $port_cells]] {
        if {[dict exists $arrival $name/CLK]} {
            set off [expr {[dict get $arrival $name/CLK] - $average}]
            if {$off > $port_window / 2.0} {
                puts [format "clocks: %s %s: port register %s %.1f ps after the mean" $mode $corner $name $off]
            }
            if {abs($off) > abs($worst)} {
                set worst $off
                set worst_name $name
            }
        }
    }
    verdict [expr {abs($worst) <= $port_window}] [format "%s %s: port registers within %.1f ps of the mean, worst %+.1f ps (%s)" \
        $mode $corner $port_window $worst $worst_name]

    # SRAM advance and window
    # An SRAM clocked d earlier gains d of setup slack on its read paths and of hold slack on its
    # input paths, and loses d on the other two. Its window is the range of advance over which all
    # four slacks stay positive. The slow and fast corners each give their own.
    foreach pin $sram_pins {
        set time [clock_arrival $pin $corner]
        set launch {}
        foreach register [dict get $sram_launch [get_full_name $pin]] {
            if {[dict exists $arrival [get_full_name $register]]} {
                lappend launch [dict get $arrival [get_full_name $register]]
            }
        }
        if {$time eq "" || ![llength $launch]} {
            verdict 0 "$mode $corner: [get_full_name $pin] has no clock arrival or no launching register"
            continue
        }
        set advance [expr {[mean $launch] - $time}]
        puts [format "clocks: %s %s %s %.1f ps ahead of its launching registers" \
            $mode $corner [get_full_name $pin] $advance]
        if {$corner eq "typical"} {
            continue
        }

        set sram [get_cells -of_objects $pin]
        set name [get_full_name $sram]
        set read_setup [worst_slack $corner max -from $sram]
        set read_hold [worst_slack $corner min -from $sram]
        set input_setup [worst_slack $corner max -to $sram]
        set input_hold [worst_slack $corner min -to $sram]
        if {"" in [list $read_setup $read_hold $input_setup $input_hold]} {
            verdict 0 "$mode $corner: $name lacks a timed read or input path"
            continue
        }
        puts [format "clocks: %s %s %s slack of read setup %.1f, read hold %.1f, input setup %.1f, input hold %.1f ps" \
            $mode $corner $name $read_setup $read_hold $input_setup $input_hold]
        set low [expr {$advance - min($read_setup, $input_hold) + $window_margin}]
        set high [expr {$advance + min($input_setup, $read_hold) - $window_margin}]
        set low_bound [expr {$read_setup < $input_hold ? "read setup" : "input hold"}]
        set high_bound [expr {$input_setup < $read_hold ? "input setup" : "read hold"}]
        verdict [expr {$advance >= $low && $advance <= $high}] [format "%s %s: %s %.1f ps ahead, window %.1f (%s) to %.1f ps (%s)%s" \
            $mode $corner $name $advance $low $low_bound $high $high_bound \
            [expr {$window_margin ? [format ", narrowed by %.1f ps" $window_margin] : ""}]]
    }

    # Clock-pin slew
    set slew 0.0
    foreach pin $register_pins {
        with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
        if {[regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
            set slew [expr {max($slew, $rise, $fall)}]
        }
    }
    puts [format "clocks: %s %s largest clock-pin slew %.1f ps" $mode $corner $slew]
    if {$corner eq "typical"} {
        verdict [expr {$slew <= $typical_slew_limit}] [format "%s typical: clock-pin slew %.1f ps, limit %.1f ps" \
            $mode $slew $typical_slew_limit]
    }
}

# SRAM clock-pin slew
foreach corner $corners {
    set slew 0.0
    set worst_pin none
    set unread {}
    foreach pin $sram_clock_pins {
        with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
        if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
            lappend unread [get_full_name $pin]
            continue
        }
        set pin_slew [expr {max($rise, $fall)}]
        if {$corner eq "typical"} {
            puts [format "clocks: %s typical %s slew %.1f ps" $mode [get_full_name $pin] $pin_slew]
        }
        if {$worst_pin eq "none" || $pin_slew > $slew} {
            set slew $pin_slew
            set worst_pin [get_full_name $pin]
        }
    }
    verdict [expr {![llength $unread]}] "$mode $corner: [llength $unread] SRAM clock pins without a slew[join [linsert $unread 0 {}] { }]"
    puts [format "clocks: %s %s largest SRAM clock-pin slew %.1f ps" $mode $corner $slew]
    if {$corner eq "typical"} {
        set read [expr {[llength $sram_clock_pins] - [llength $unread]}]
        verdict [expr {$read == $sram_count && $slew <= $typical_slew_limit}] \
            [format "%s typical: SRAM clock-pin slew %.1f ps at %s, limit %.1f ps, %d of %d pins read" \
            $mode $slew $worst_pin $typical_slew_limit $read $sram_count]
    }
}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: clock report in $mode, $failures failures"
exit [expr {$failures ? 1 : 0}]
