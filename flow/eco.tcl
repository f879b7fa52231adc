# Repair on extracted wires, with each change routed and extracted again, then M1 jogs taken off
# the cell pins
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/port_hold.tcl
source flow/route_knots.tcl

# The router goes over the design and writes its markers to the report, the cells under those it leaves
# are spread, and the mend closes what it can. Where it still leaves markers or rings of wire, their nets
# are routed again and mended, up to twice. Returns the count that the last mend left.
proc close_markers {report spare_prefix} {
    detailed_route -output_drc $report -bottom_routing_layer M1 -top_routing_layer M7
    open_route_knots eco $report
    set markers [mend_routes]
    for {set round 0} {$markers && $round < 2} {incr round} {
        set names [lsort -unique [concat [marker_nets $report] [ring_nets $spare_prefix]]]
        puts "eco: $markers markers or rings after the mend, round $round, [llength $names] nets routed again"
        route_nets_again $names $report
        open_route_knots eco $report
        set markers [mend_routes]
    }
    return $markers
}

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

# Input capture registers behind an early clock gate
# The input budgets count from the mean clock arrival at SS, so a register that takes an input port's
# path and is clocked well ahead of the mean loses the difference on that path. On mimo_demod at
# commit 3b4b343 (run 21) the paths from llr_ready into u_output.read_pointer, whose own clock gate
# ran 67 ps ahead of the sign-off's reference register at SS, missed setup at sign-off by 7.2 ps,
# while the paths that these registers launch kept 119 ps or more. Where a register that an input
# port reaches misses input_capture_margin at SS on extracted wires, the clock gate that clocks it
# takes a buffer on its clock pin, if every load of the gate is a register clock pin whose launched
# paths keep input_capture_keep in hand. The buffer stands beside the gate and only it is placed; the
# gate's old and new clock nets are routed again, and the step measures once more on extracted wires,
# for up to input_capture_rounds buffers a gate. The hold repair below then sees the later clock. That
# route's markers are closed before the next extraction: on the derivative at commit 14e45b3 (run 25) it
# left one short on M7, with more nets than tracks, which stopped the extraction.
proc input_capture_gates {margin keep late_limit} {
    set gates {}
    set registers {}
    set mean [mean_clock_arrival clk slow]
    foreach port [all_inputs] {
        if {[get_full_name $port] in {clk rst_n scan_en}} {
            continue
        }
        foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
            dict set registers [get_full_name $cell] 1
        }
    }
    foreach name [lsort [dict keys $registers]] {
        set data [get_pins -quiet $name/D]
        set clock [get_pins -quiet $name/CLK]
        if {![llength $data] || ![llength $clock]} {
            continue
        }
        set slack [get_property $data slack_max]
        if {$slack eq "" || $slack >= $margin} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock] -filter "direction == output"]
        set gate [expr {[llength $driver] ? [get_cells -of_objects $driver] : ""}]
        if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} {
            puts [format "eco: input capture %s %.1f ps, not behind a clock gate of its own, left" $name $slack]
            continue
        }
        set usable 1
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
            if {[get_property $load is_clock] != 1 || ![llength $outputs]} {
                set usable 0
                break
            }
            set late [expr {[clock_arrival $load slow] - $mean}]
            if {$late > $late_limit} {
                puts [format "eco: input capture %s %.1f ps, gate %s left: %s clocked %.1f ps after the mean" \
                    $name $slack [get_full_name $gate] [get_full_name $load] $late]
                set usable 0
                break
            }
            foreach output $outputs {
                set launched [get_property $output slack_max]
                if {$launched ne "" && $launched < $keep} {
                    puts [format "eco: input capture %s %.1f ps, gate %s left: %s launches with %.1f ps" \
                        $name $slack [get_full_name $gate] [get_full_name $output] $launched]
                    set usable 0
                }
            }
        }
        if {$usable} {
            puts [format "eco: input capture %s %.1f ps behind gate %s" $name $slack [get_full_name $gate]]
            dict set gates [get_full_name $gate] 1
        }
    }
    return [dict keys $gates]
}

# Places the named new cells with every other cell held where it stands
proc place_new_cells {names} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

if {$input_capture_margin > 0} {
    set buffered {}
    for {set round 0} {$round < $input_capture_rounds} {incr round} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        set gates [input_capture_gates $input_capture_margin $input_capture_keep $input_capture_late]
        if {![llength $gates]} {
            break
        }
        global_route -start_incremental
        set names {}
        set nets {}
        foreach gate $gates {
            set inst [[ord::get_db_block] findInst $gate]
            set clock [$inst findITerm CLK]
            lappend nets [[$clock getNet] getName]
            set box [$inst getBBox]
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            dict incr buffered $gate
            set name [string map {. _} $gate]_delay[dict get $buffered $gate]
            set buffer [insert_buffer -buffer_cell $input_capture_buffer -load_pins [get_pins $gate/CLK] \
                -location $location -buffer_name $name -net_name $name]
            set name [get_full_name $buffer]
            lappend names $name
            lappend nets [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
            puts "eco: input capture, round $round, buffer $name ($input_capture_buffer) on the clock pin of $gate"
        }
        place_new_cells $names
        foreach name $nets {
            set net [[ord::get_db_block] findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        close_markers $results/10_eco_drc.rpt $spare_prefix
    }
    if {$round == $input_capture_rounds} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        foreach gate [input_capture_gates $input_capture_margin $input_capture_keep $input_capture_late] {
            puts "eco: input capture behind $gate still under $input_capture_margin ps after $input_capture_rounds buffers"
        }
    }
}

# Each repair's last route can leave a marker with more nets than tracks, which stops the next
# extraction: on the derivative at commit 14e45b3 a short on M7 after the first repair stopped the
# second. The markers are closed after each repair.
repair_hold_with_port_margin {
    repair_extracted 10 $hold_margin $slew_margin_routed $platform/rcx_patterns.rules M1-M7
}
close_markers $results/10_eco_drc.rpt $spare_prefix

# Hold in the functional mode
# The stages time scan_en free. With it held low, the router takes two inputs of a gate that come from
# registers of one constant value as switching together, and reads less hold there.
if {$hold_repair_functional} {
    set_case_analysis 0 [get_ports scan_en]
    repair_extracted 10 $hold_margin $slew_margin_routed $platform/rcx_patterns.rules M1-M7
    unset_case_analysis [get_ports scan_en]
    close_markers $results/10_eco_drc.rpt $spare_prefix
}

# Hold buffers on setup misses
# The route stage repairs hold on global routes, and where a net feeds hold-critical and setup-critical
# loads alike its hold buffers can stand on the shared trunk. On mimo_demod at commit 14e45b3 (run 25)
# two BUFx12f on llr_ready's trunk gave the output word registers 38 ps at SS, where they missed setup
# by 2.9 ps, while every load behind them kept 25.6 ps of hold at FF. Hold buffers on a path that misses
# setup at SS are taken out, in path order, while the hold slack through them, less their delays at the
# fast corner, keeps the hold margin (and the input ports' margin); their nets are routed again, and the
# repair on extracted wires runs once more.
proc surplus_hold_buffers {margin} {
    set names [dict create]
    set ends [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 \
        -endpoint_path_count 1]
    foreach end $ends {
        set spent 0.0
        set slack ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {![string match hold* [get_full_name $cell]] || ![string match BUF* [get_property $cell ref_name]]} {
                continue
            }
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set delay [expr {max([get_property $output arrival_min_rise] - [get_property $pin arrival_min_rise],
                [get_property $output arrival_min_fall] - [get_property $pin arrival_min_fall])}]
            set through [get_property $pin slack_min]
            set slack [expr {$slack eq "" ? $through : min($slack, $through)}]
            if {$slack - $spent - $delay < $margin} {
                break
            }
            set spent [expr {$spent + $delay}]
            dict set names [get_full_name $cell] 1
        }
    }
    return [dict keys $names]
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set names [surplus_hold_buffers [expr {$hold_margin + $port_hold_margin}]]
puts "eco: [llength $names] hold buffers on setup misses taken out ([lrange $names 0 7])"
if {[llength $names]} {
    set nets {}
    foreach name $names {
        foreach pin {A Y} {
            lappend nets [get_full_name [get_nets -of_objects [get_pins $name/$pin]]]
        }
    }
    global_route -start_incremental
    remove_buffers {*}$names
    foreach name [lsort -unique $nets] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    close_markers $results/10_eco_drc.rpt $spare_prefix
    repair_hold_with_port_margin {
        repair_extracted 10 $hold_margin $slew_margin_routed $platform/rcx_patterns.rules M1-M7
    }
    close_markers $results/10_eco_drc.rpt $spare_prefix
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

# The V0 cuts of the cells (scripts/cell_cuts.py, from the kit's cell GDS), which the LEFs leave out
source [file dirname $results]/cell_cuts.tcl

# M1 pin rectangles of a master that hold a V0 cut, each with its pin and the cut, in the master's
# own coordinates
proc master_pin_cuts {master} {
    global cell_cuts pin_cuts_of
    set name [$master getName]
    if {![info exists pin_cuts_of($name)]} {
        set pin_cuts_of($name) {}
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set cuts {}
        if {[dict exists $cell_cuts $name]} {
            foreach cut [dict get $cell_cuts $name] {
                lappend cuts [lmap value $cut {expr {round($value * $dbu)}}]
            }
        }
        foreach {pin rect} [master_pins $master] {
            lassign $rect px0 py0 px1 py1
            foreach cut $cuts {
                lassign $cut cx0 cy0 cx1 cy1
                if {$cx0 >= $px0 && $cx1 <= $px1 && $cy0 >= $py0 && $cy1 <= $py1} {
                    lappend pin_cuts_of($name) $pin $rect $cut
                }
            }
        }
    }
    return $pin_cuts_of($name)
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

# Signal nets with an M1 wire right across a pin rectangle of their own, at right angles to it, or
# against both sides of the pin's cut, each with the cell whose pin it meets
# A cell's V0 cut must be exactly as wide as the M1 around it (V0.M1.AUX.3). Where the router runs
# M1 from one M2 track to the next across a pin finger, or along the finger on both sides of the cut,
# the cut under it is no longer.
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
        # M1 that touches a pin's finger beside its cut on both sides, widening the metal around the
        # cut on both sides (run 21: V0.M1.AUX.3 at an OAI22's A2, with router M1 along the finger
        # on its left and right). The router leaves a stub on one side only at thousands of pins
        # (7,462 nets on run 21's layout), and the drc run of run 21 read one marker of the rule.
        if {$crossed eq ""} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set terminal [[$iterm getMTerm] getName]
                foreach {pin rect cut} [master_pin_cuts [$inst getMaster]] {
                    if {$pin ne $terminal} {
                        continue
                    }
                    lassign [placed_rect $inst $rect] px0 py0 px1 py1
                    lassign [placed_rect $inst $cut] cx0 cy0 cx1 cy1
                    set across [expr {$px1 - $px0 > $py1 - $py0}]
                    set low 0
                    set high 0
                    foreach run $runs {
                        lassign $run sx0 sy0 sx1 sy1
                        if {!$across && $sy0 < $cy1 && $sy1 > $cy0 && $sx0 <= $px1 && $sx1 >= $px0} {
                            set low [expr {$low || $sx0 < $px0}]
                            set high [expr {$high || $sx1 > $px1}]
                        } elseif {$across && $sx0 < $cx1 && $sx1 > $cx0 && $sy0 <= $py1 && $sy1 >= $py0} {
                            set low [expr {$low || $sy0 < $py0}]
                            set high [expr {$high || $sy1 > $py1}]
                        }
                    }
                    if {$low && $high} {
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
# The crossings and the markers are taken in turn, since routing the nets of one can make the other
# again: on mimo_demod the nets that the knots' cells moved crossed pins once more. Up to three passes.
for {set pass 0} {$pass < 3} {incr pass} {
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
    # The repair's rounds and the routes above can tie the knots of the route stage again: on mimo_demod
    # at the reset-edge repair 14 markers were left that the mend did not close. The router goes over the
    # markers once more and writes them out, and the cells under those it leaves are spread.
    # Where the mend still leaves markers or rings, their nets are routed again and mended, up to twice.
    # On the derivative at the reset-edge repair the mend left a ring of wire on net1451 on M1.
    set markers [close_markers $results/10_eco_drc.rpt $spare_prefix]
    set rings [ring_nets $spare_prefix]
    if {$markers <= [llength $rings] && ![dict size [pin_crossings]]} {
        break
    }
}

# A ring of wire that a new route of its net makes again is left, and named, since a net's ring of its
# own metal opens nothing and shorts nothing; markers are not left.
set rings [ring_nets $spare_prefix]
if {$markers > [llength $rings]} {
    error "eco: [expr {$markers - [llength $rings]}] router markers are left"
}
foreach name $rings {
    puts "eco: ring of wire left on $name, made again by each route of the net"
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
