# Repair on extracted wires, with each change routed and extracted again, then M1 jogs taken off
# the cell pins
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/port_hold.tcl

# A few merge nets come out of detailed routing longer than the global routes, over the slew limit,
# and the router's extraction differs from the placement estimate.
# Port budgets on extracted wires
# The budgets count from the register nearest the mean clock arrival, chosen on the wires that the
# session knew when it read the constraints. Sign-off chooses it on extracted wires, and on the
# derivative's first layout the two lay 19 ps apart at SS. Where port_budgets_extracted is set, the
# constraints are read again on extracted wires before the repair.
if {$port_budgets_extracted} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/10_budgets.spef
    foreach corner $corners {
        read_spef -corner $corner $results/10_budgets.spef
    }
    read_sdc $::env(SDC)
    puts "eco: port budgets count from [get_full_name [lindex [at_mean_arrival clk] end]] on extracted wires"
}

repair_hold_with_port_margin {
    repair_extracted 10 $hold_margin $slew_margin_routed $platform/rcx_patterns.rules M1-M7
}

# Hold in the functional mode
# The stages time scan_en free. With it held low, the router takes two inputs of a gate that come from
# registers of one constant value as switching together, and reads less hold there.
if {$hold_repair_functional} {
    set_case_analysis 0 [get_ports scan_en]
    repair_extracted 10 $hold_margin $slew_margin_routed $platform/rcx_patterns.rules M1-M7
    unset_case_analysis [get_ports scan_en]
}

# M1 pin rectangles of a master, in its own coordinates
proc master_pins {master} {
    global pins_of
    set name [$master getName]
    if {![info exists pins_of($name)]} {
        set pins_of($name) {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
                        lappend pins_of($name) [$mterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
    }
    return $pins_of($name)
}

# A master's rectangle where the instance stands
proc placed_rect {inst rect} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign $rect x0 y0 x1 y1
    switch [$inst getOrient] {
        R0 { list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] }
        MX { list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}] }
        MY { list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}] }
        R180 { list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}] }
        default { error "eco: [$inst getName] stands in orientation [$inst getOrient]" }
    }
}

# Signal nets with an M1 wire right across a pin rectangle of their own, at right angles to it, each
# with the cell whose pin it crosses
# A cell's V0 cut must be exactly as wide as the M1 around it (V0.M1.AUX.3). Where the router runs
# M1 from one M2 track to the next across a pin finger, the cut under it is no longer.
proc pin_crossings {} {
    set m1 [[[ord::get_db] getTech] findLayer M1]
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set segments {}
        $walker begin $wire
        while {[$walker next $shape]} {
            if {![$shape isVia] && ![$walker isPatch] && [$shape getTechLayer] eq $m1} {
                lappend segments [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        if {![llength $segments]} {
            continue
        }

        # Pieces of one run of wire are joined first.
        set runs {}
        foreach segment [lsort -integer -index 1 [lsort -integer -index 0 $segments]] {
            lassign $segment x0 y0 x1 y1
            set joined 0
            for {set index 0} {$index < [llength $runs]} {incr index} {
                lassign [lindex $runs $index] a0 b0 a1 b1
                if {$a0 == $x0 && $a1 == $x1 && $y0 <= $b1 && $y1 >= $b0} {
                    lset runs $index [list $a0 [expr {min($b0, $y0)}] $a1 [expr {max($b1, $y1)}]]
                    set joined 1
                    break
                }
                if {$b0 == $y0 && $b1 == $y1 && $x0 <= $a1 && $x1 >= $a0} {
                    lset runs $index [list [expr {min($a0, $x0)}] $b0 [expr {max($a1, $x1)}] $b1]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend runs $segment
            }
        }

        set crossed ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set terminal [[$iterm getMTerm] getName]
            foreach {pin rect} [master_pins [$inst getMaster]] {
                if {$pin ne $terminal} {
                    continue
                }
                lassign [placed_rect $inst $rect] px0 py0 px1 py1
                set across [expr {$px1 - $px0 > $py1 - $py0}]
                foreach run $runs {
                    lassign $run sx0 sy0 sx1 sy1
                    if {$sx0 >= $px1 || $sx1 <= $px0 || $sy0 >= $py1 || $sy1 <= $py0} {
                        continue
                    }
                    set upright [expr {$sy1 - $sy0 > $sx1 - $sx0}]
                    if {($across && $upright && $sy0 < $py0 && $sy1 > $py1)
                            || (!$across && !$upright && $sx0 < $px0 && $sx1 > $px1)} {
                        set crossed $inst
                    }
                }
            }
        }
        if {$crossed ne ""} {
            dict set found $net $crossed
        }
    }
    return $found
}

# Such nets are routed again on M2 to M7, which leaves M1 to the ways into their pins. Rerouting may
# move a neighbour onto a pin in turn, so the search runs again. A net that crosses a pin again after
# that takes the same way into it, so the cell is mirrored in its row, which moves its pins, and all
# its nets are routed again.
set mirror {R0 MY MY R0 MX R180 R180 MX}
set rerouted {}
for {set round 0} {$round < 6} {incr round} {
    set crossing [pin_crossings]
    puts "eco: [dict size $crossing] nets with an M1 wire across a pin"
    if {![dict size $crossing]} {
        break
    }
    global_route -start_incremental
    set names {}
    set kept {}
    dict for {net inst} $crossing {
        lappend kept [$net getName]
        if {[dict exists $rerouted [$net getName]]} {
            set box [$inst getBBox]
            set x [$box xMin]
            set y [$box yMin]
            $inst setOrient [dict get $mirror [$inst getOrient]]
            $inst setLocation $x $y
            set box [$inst getBBox]
            if {[$box xMin] != $x || [$box yMin] != $y} {
                error "eco: [$inst getName] moved from ($x, $y) when mirrored"
            }
            puts "eco: [$inst getName] mirrored to [$inst getOrient] for [$net getName]"
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
                    lappend names [$other getName]
                }
            }
        }
        lappend names [$net getName]
        dict set rerouted [$net getName] 1
    }
    set names [lsort -unique $names]
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set objects [get_nets $kept]
    if {[llength $objects] != [llength $kept]} {
        error "eco: [llength $kept] nets to route again, [llength $objects] found by name"
    }
    keep_net_layers $objects M2-M7
    global_route -end_incremental
    detailed_route -bottom_routing_layer M1 -top_routing_layer M7
}

# Markers and rings of wire left by the routes above
set markers [mend_routes]
if {$markers} {
    error "eco: $markers router markers are left"
}
if {[dict size [pin_crossings]]} {
    error "eco: nets with an M1 wire across a pin are left"
}
check_routes

write_db $results/10_eco.odb
write_def $results/10_eco.def

# Report on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_check_types -max_slew -max_capacitance -violators
puts [format "eco: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
