# A copy of a routed DEF with the clock gate in front of one SRAM cut down to an ICGx1
# Usage: tclsh sram_gate_x1.tcl IN.def OUT.def [-buffer MASTER], with -buffer where a buffer drives the pin (release 1.0)

set sram u_memory.u_sram_h00_b0.u_macro
set sram_pin clk

lassign $argv source_file target_file option buffer_master
if {$option eq "-buffer" && $buffer_master ne ""} {
    set driver_pattern BUF*
    set driver_pin Y
    set new_master $buffer_master
} elseif {[llength $argv] == 2} {
    set driver_pattern ICG*
    set driver_pin GCLK
    set new_master ICGx1_ASAP7_75t_L
} else {
    puts stderr "usage: tclsh sram_gate_x1.tcl IN.def OUT.def \[-buffer MASTER\]"
    exit 1
}

# Net of the SRAM clock pin
set source [open $source_file]
fconfigure $source -translation binary -buffersize 1048576
set section ""
set connections ""
set collecting 0
set found 0
while {[gets $source line] >= 0} {
    if {[regexp {^(NETS|END NETS)\M} $line -> section]} {
        if {$section eq "END NETS"} {
            break
        }
        continue
    }
    if {$section ne "NETS"} {
        continue
    }

    # A net statement lists its pins before the first option
    if {[regexp {^\s*-\s+(\S+)(.*)$} $line -> net rest]} {
        set connections ""
        set collecting 1
        set line $rest
    }
    if {!$collecting} {
        continue
    }
    set end [string first + $line]
    set stop [string first \; $line]
    if {$end < 0 || ($stop >= 0 && $stop < $end)} {
        set end $stop
    }
    if {$end >= 0} {
        append connections " " [string range $line 0 [expr {$end - 1}]]
        set collecting 0
    } else {
        append connections " " $line
        continue
    }

    set pins [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $connections]
    set others [dict create]
    foreach {- instance pin} $pins {
        if {$instance eq $sram && $pin eq $sram_pin} {
            set found 1
        } elseif {$instance ne "PIN"} {
            dict set others $instance $pin
        }
    }
    if {$found} {
        break
    }
}
close $source
if {!$found} {
    puts stderr "$source_file: no net reaches $sram $sram_pin"
    exit 1
}

set driver ""
dict for {instance pin} $others {
    if {$pin eq $driver_pin} {
        set driver $instance
    }
}

# Copy with the driver's master swapped. The routes of the driver's nets are left out, because the
# new master's pins lie elsewhere and the extractor writes a net whose wires miss its pins without
# any pins, which the timer refuses. Those nets are then timed on their pin loads alone.
set source [open $source_file]
fconfigure $source -translation binary -buffersize 1048576
set target [open $target_file w]
fconfigure $target -translation binary -buffersize 1048576
set section ""
set masters [dict create]
set swapped 0
set strip 0
set stripped_nets 0
while {[gets $source line] >= 0} {
    regexp {^(COMPONENTS|END COMPONENTS|NETS|END NETS)\M} $line -> section
    if {$section eq "COMPONENTS" && [regexp {^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$} $line -> head instance space master tail]} {
        if {[dict exists $others $instance]} {
            dict set masters $instance $master
            if {$instance eq $driver && [string match $driver_pattern $master]} {
                set line "$head$instance$space$new_master$tail"
                set swapped 1
            }
        }
    } elseif {$section eq "NETS" && $swapped} {
        if {[regexp {^\s*-\s} $line]} {
            set strip 0
        }
        if {[regexp {^\s*(\+\s+(ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s} $line]} {
            if {$strip} {
                if {[string index [string trimright $line] end] eq ";"} {
                    puts $target "      ;"
                    incr stripped_nets
                }
                continue
            }
        } elseif {[string first "( $driver " $line] >= 0} {
            set strip 1
        }
    }
    puts $target $line
}
close $source
close $target

if {!$swapped} {
    file delete $target_file
    set described {}
    dict for {instance pin} $others {
        set master [expr {[dict exists $masters $instance] ? [dict get $masters $instance] : "no component"}]
        lappend described "$instance $pin ($master)"
    }
    puts stderr "$source_file: $sram $sram_pin is not driven from pin $driver_pin of a cell matching $driver_pattern.\
        Other pins of its net $net: [join $described {, }]"
    exit 1
}
puts "$target_file: $driver, the driver of $sram $sram_pin, changed from [dict get $masters $driver] to $new_master,\
    routes of its $stripped_nets nets removed"
