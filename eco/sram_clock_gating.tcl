# SRAM clock gating on the routed database of release 1.0
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source eco/settings.tcl
source eco/edits.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Parasitics of the 1.0 routes, for the timing of the edits below
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Global routing follows every change from here on, so only the touched nets are routed again.
global_route -start_incremental
set touched {}
set added {}
set removed {}
set displaced {}

# Dead logic of the output unit
remove_transfer

# Reset and scan_en nets to tap
control_nets

# Free places
# Only filler runs are free, which keeps the halos and blockages. A new cell displaces the fillers
# under it, and the final stage fills what is left of their gap.
proc is_filler {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

proc place_cell {inst x y} {
    global block dbu search_rows search_reach displaced
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]
    set reach [expr {round($search_reach * $dbu)}]

    # Filler runs of the rows near the target
    set fillers [dict create]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {abs([$row_box yMin] - $target_y) > $search_rows * $height} {
            continue
        }
        dict set fillers [$row_box yMin] [list [list [$row getOrient] [[$row getSite] getWidth]]]
    }
    foreach candidate [$block getInsts] {
        if {![is_filler $candidate]} {
            continue
        }
        lassign [$candidate getLocation] cx cy
        if {![dict exists $fillers $cy] || abs($cx - $target_x) > $reach} {
            continue
        }
        dict lappend fillers $cy [list $cx [expr {$cx + [[$candidate getMaster] getWidth]}] $candidate]
    }

    set best {}
    set best_cost 1e18
    dict for {row_y entries} $fillers {
        lassign [lindex $entries 0] orient site
        set run_start ""
        set run {}
        foreach filler [lsort -integer -index 0 [lrange $entries 1 end]] {
            lassign $filler fx0 fx1
            if {$run_start eq "" || $fx0 != $run_end} {
                set run_start $fx0
            }
            set run_end $fx1
            if {$run_end - $run_start < $width} {
                continue
            }
            # The cell ends on this filler's right edge, or nearer the target inside the run.
            set offset [expr {max(0, min($run_end - $width - $run_start, $target_x - $width / 2 - $run_start))}]
            set cell_x [expr {$run_start + $offset / $site * $site}]
            set cost [expr {abs($cell_x + $width / 2 - $target_x) + abs($row_y + $height / 2 - $target_y)}]
            if {$cost < $best_cost} {
                set best [list $cell_x $row_y $orient]
                set best_cost $cost
            }
        }
    }
    if {![llength $best]} {
        error "eco: no room for [$inst getName] near $x $y"
    }
    lassign $best cell_x row_y orient
    foreach candidate [$block getInsts] {
        if {![is_filler $candidate]} {
            continue
        }
        lassign [$candidate getLocation] cx cy
        if {$cy == $row_y && $cx < $cell_x + $width && $cx + [[$candidate getMaster] getWidth] > $cell_x} {
            lappend displaced [$candidate getName]
            odb::dbInst_destroy $candidate
        }
    }
    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED
    return [list [um $cell_x] [um $row_y]]
}

# SRAM gates
# Each gate stands just outside the halo at its SRAM's clock pin, and the OR of its enable beside it.
# The branch buffer that drove the pin now drives the gate.
set srams [srams]
foreach sram $srams {
    set pin [$sram findITerm clk]
    set box [$pin getBBox]
    set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {$pin_x > [um [expr {([[$sram getBBox] xMin] + [[$sram getBBox] xMax]) / 2}]] ? 1 : -1}]
    set gate_x [expr {$pin_x + $side * 2 * $macro_halo}]
    lassign [gate_sram $sram $sram_gate_master $gate_x $pin_y] gate or
    lassign [place_cell $gate $gate_x $pin_y] placed_x placed_y
    place_cell $or [expr {$placed_x + $side * 1.0}] $placed_y
    puts [format "eco: %s gate at %.2f %.2f" [$gate getName] $placed_x $placed_y]
}
global_connect

# Branch taps
# The gate delays the SRAM's clock, which shortens its input hold at the fast corner. Where that
# leaves less than the floor, the branch's first buffer is fed from the net ahead of its tree buffer,
# one stage earlier. A branch that already starts at the root gets its time back from its last
# buffer instead, whose place the gate takes.
proc sram_hold {sram} {
    set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
    with_output_to_variable text [list report_checks -path_delay min -to $inputs -corner fast -format end -group_path_count 1]
    if {![regexp {([-\d.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        error "eco: no hold path into [$sram getName]"
    }
    return $slack
}

proc branch_name {sram} {
    return "[string map {. _} [$sram getName]]_clock"
}

proc branch_start {sram} {
    set gate [driver [[$sram findITerm clk] getNet]]
    set net [[$gate findITerm CLK] getNet]
    set first NULL
    while 1 {
        set inst [driver $net]
        if {$inst eq "NULL" || ![string match [branch_name $sram]* [$inst getName]]} {
            break
        }
        set first $inst
        set net [[$inst findITerm A] getNet]
    }
    if {$first eq "NULL"} {
        error "eco: no branch buffer found for [$sram getName]"
    }
    return $first
}

set retapped {}
foreach sram $srams {
    set slack [sram_hold $sram]
    set steps 0
    while {$slack < $sram_hold_floor} {
        if {[incr steps] > $retap_steps} {
            error "eco: [$sram getName] has $slack ps of hold after $retap_steps steps"
        }
        set before $slack
        set first [branch_start $sram]
        set tap [[$first findITerm A] getNet]
        set tree_buffer [driver $tap]
        set earlier NULL
        if {$tree_buffer ne "NULL" && [regexp {^BUF} [[$tree_buffer getMaster] getName]]} {
            set earlier [[$tree_buffer findITerm A] getNet]
        }
        if {$earlier ne "NULL" && [driver $earlier] ne "NULL"} {
            [$first findITerm A] disconnect
            [$first findITerm A] connect $earlier
            touch $tap
            touch $earlier
            lappend retapped [$first getName]
            set change "tapped from [$earlier getName] instead of [$tap getName]"
        } else {
            set gate [driver [[$sram findITerm clk] getNet]]
            set last [driver [[$gate findITerm CLK] getNet]]
            if {$last eq "NULL" || ![string match [branch_name $sram]* [$last getName]]} {
                error "eco: [$sram getName] has no branch buffer left to give up"
            }
            set previous [[$last findITerm A] getNet]
            set output [[$last findITerm Y] getNet]
            set change "gate in place of [$last getName]"
            remove_cell $last
            odb::dbNet_destroy $output
            [$gate findITerm CLK] connect $previous
            touch $previous
        }
        set slack [sram_hold $sram]
        puts [format "eco: %s %s, fast hold %.1f ps -> %.1f ps" [$sram getName] $change $before $slack]
    }
}

# Routes of the touched nets
set nets {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend nets $net
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $displaced] fillers displaced, [llength $nets] nets to route"
global_route -end_incremental
lassign [split $eco_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top
set markers [mend_routes]
if {$markers} {
    error "eco: $markers router markers are left"
}
check_routes

# Scan chains as they stand now, in the stitch's format, with the polarity at each scan output. In
# shift, scan_en opens the AND at each scan output, so the trace passes it.
set shift_nets [dict create]
foreach {net points} $scan_enable_nets {
    dict set shift_nets [$net getName] 1
}

proc shift_path {net} {
    global shift_nets
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        lappend found $net $inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet] $inverted
            } elseif {[regexp {^(CK)?INV} $master]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
            } elseif {[regexp {^AND2} $master]} {
                set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
                if {[dict exists $shift_nets [[$other getNet] getName]]} {
                    lappend pending [[$inst findITerm Y] getNet] $inverted
                }
            }
        }
    }
    return $found
}

proc chain {index} {
    global block
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops 0
    set inverted 0
    while 1 {
        set next {}
        foreach {candidate polarity} [shift_path $net] {
            foreach bterm [$candidate getBTerms] {
                if {[$bterm getName] eq "scan_out\[$index\]"} {
                    lappend next [list end {} $polarity]
                }
            }
            foreach iterm [$candidate getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend next [list flop [$iterm getInst] $polarity]
                }
            }
        }
        if {[llength $next] != 1} {
            error "eco: chain $index forks or stops after $flops flops, at [$net getName]"
        }
        lassign [lindex $next 0] kind inst polarity
        set inverted [expr {$inverted ^ $polarity}]
        if {$kind eq "end"} {
            return [list $flops $inverted]
        }
        incr flops
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm QN] getNet]
    }
}

for {set index 0} {$index < $scan_chains} {incr index} {
    lassign [chain $index] flops polarity
    puts "scan stitch: chain $index, $flops flops"
    puts "scan stitch: chain $index, polarity $polarity"
}

write_db $results/12_sram_gates.odb
write_def $results/12_sram_gates.def

# What the frozen comparison excepts
foreach {kind names} [list added $added removed $removed retapped [lsort -unique $retapped] displaced $displaced] {
    puts "eco: $kind [join $names { }]"
}

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach sram $srams {
    set prefix [regsub {\.u_macro$} [$sram getName] {}]
    set line "eco: $prefix"
    foreach corner $corners {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins [$sram getName]/clk]]
        regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
        append line [format ", %s pin arrival %.1f ps" $corner $late]
    }
    puts $line
}
report_check_types -max_slew -max_capacitance -violators
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
puts [format "eco: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# No path through the edits needed repair on 1.0, so the stage stops at a miss rather than repairing
# the whole design around it.
foreach sram $srams {
    set slack [sram_hold $sram]
    if {$slack < $eco_hold_margin} {
        error "eco: [$sram getName] has $slack ps of input hold at the fast corner after routing"
    }
}
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    error "eco: timing is missed after routing"
}
