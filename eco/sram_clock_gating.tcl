# SRAM clock gating on the routed database of release 1.0
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source eco/settings.tcl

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

proc um {value} {
    upvar #0 dbu dbu
    expr {double($value) / $dbu}
}

proc is_filler {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
    }
}

# The nets at a cell's pins are touched, the cell is destroyed, and its input nets are returned.
proc remove_cell {inst} {
    global removed
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        touch $net
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    return $inputs
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Cells whose every output is left unread go too, back through their inputs.
proc sweep {nets} {
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[loads $net]} {
            continue
        }
        set inst [driver $net]
        if {$inst eq "NULL"} {
            if {![llength [$net getITerms]]} {
                odb::dbNet_destroy $net
            }
            continue
        }
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set outputs {}
        set read 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
                incr read [loads [$iterm getNet]]
            }
        }
        if {$read} {
            continue
        }
        lappend nets {*}[remove_cell $inst]
        foreach output $outputs {
            odb::dbNet_destroy $output
        }
    }
}

# Transfer flop and its gate
# The flop's chain is closed around it: what its output fed now hangs on the net at its scan input.
set register [$block findInst $dead_register]
set gate [$block findInst $dead_gate]
if {$register eq "NULL" || $gate eq "NULL"} {
    error "eco: $dead_register or $dead_gate is not in the database"
}
set chain_in [[$register findITerm SI] getNet]
set chain_out [[$register findITerm QN] getNet]
set inputs [remove_cell $register]
lappend inputs {*}[remove_cell $gate]
foreach iterm [$chain_out getITerms] {
    $iterm disconnect
    $iterm connect $chain_in
}
odb::dbNet_destroy $chain_out
touch $chain_in
sweep $inputs
puts "eco: [llength $removed] cells removed: [join $removed {, }]"

# Nets of one polarity behind buffers and inverters from a driver's net
proc buffered_nets {net inverted} {
    set found {}
    set pending [list $net $inverted]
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
            }
        }
    }
    return $found
}

# Of those nets, the true ones, each with the places of its pins
proc true_nets {net inverted} {
    set nets {}
    foreach {candidate polarity} [buffered_nets $net $inverted] {
        if {$polarity} {
            continue
        }
        set points {}
        foreach iterm [$candidate getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend points [um $x] [um $y]
            }
        }
        lappend nets $candidate $points
    }
    return $nets
}

proc nearest_net {nets x y} {
    set best NULL
    set best_distance 1e9
    foreach {net points} $nets {
        foreach {point_x point_y} $points {
            set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# The reset register's QN is the inverse of reset.
set reset_nets [true_nets [[[$block findInst {u_reset.reset$_DFF_P_}] findITerm QN] getNet] 1]
set scan_enable_nets [true_nets [[$block findBTerm scan_en] getNet] 0]
puts "eco: [expr {[llength $reset_nets] / 2}] reset nets and [expr {[llength $scan_enable_nets] / 2}] scan_en nets to tap"

# Free places
# Only filler runs are free, which keeps the halos and blockages. A new cell displaces the fillers
# under it, and the final stage fills what is left of their gap.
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

proc new_cell {master name} {
    global db block added
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: $name could not be made"
    }
    lappend added $name
    return $inst
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    touch $net
    return $net
}

# SRAM gates
# Each gate stands just outside the halo at its SRAM's clock pin, and the OR of its enable beside it.
# The branch buffer that drove the pin now drives the gate.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend srams $inst
    }
}
if {[llength $srams] != 8} {
    error "eco: [llength $srams] SRAMs found, 8 expected"
}
foreach sram $srams {
    set prefix [regsub {\.u_macro$} [$sram getName] {}]
    set pin [$sram findITerm clk]
    set branch [$pin getNet]
    set enable [[$sram findITerm ce_in] getNet]
    set box [$pin getBBox]
    set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {$pin_x > [um [expr {([[$sram getBBox] xMin] + [[$sram getBBox] xMax]) / 2}]] ? 1 : -1}]
    set gate_x [expr {$pin_x + $side * 2 * $macro_halo}]

    set gate [new_cell $sram_gate_master $prefix.u_gate.u_cell]
    set or [new_cell $sram_enable_master $prefix.u_gate.u_enable]
    lassign [place_cell $gate $gate_x $pin_y] placed_x placed_y
    place_cell $or [expr {$placed_x + $side * 1.0}] $placed_y

    set gated [new_net $prefix.gated_clk]
    $gated setSigType CLOCK
    set gate_enable [new_net $prefix.u_gate.enable]
    $pin disconnect
    $pin connect $gated
    [$gate findITerm GCLK] connect $gated
    [$gate findITerm CLK] connect $branch
    [$gate findITerm ENA] connect $gate_enable
    [$or findITerm Y] connect $gate_enable
    [$or findITerm A] connect $enable
    set reset [nearest_net $reset_nets $placed_x $placed_y]
    set scan_enable [nearest_net $scan_enable_nets $placed_x $placed_y]
    [$or findITerm B] connect $reset
    [$gate findITerm SE] connect $scan_enable
    foreach net [list $branch $enable $reset $scan_enable] {
        touch $net
    }
    puts [format "eco: %s gate at %.2f %.2f, clock %s, enable %s, reset %s, scan_en %s" $prefix $placed_x $placed_y \
        [$branch getName] [$enable getName] [$reset getName] [$scan_enable getName]]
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
