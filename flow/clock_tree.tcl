# Clock tree: one tree from clk, SRAM clock pins tapped ahead of their registers, then setup and hold
# repair at both corners
set corners {slow fast}
source flow/setup.tcl
source flow/slice_groups.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, where the trunks run, rather than at the platform's average.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a tree of their own and clock them far from their
# registers, so their clock pins stay off the net while it runs.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $inst [$pin getNet]
        $pin disconnect
    }
}

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
puts "clock tree: [join_slice_groups] buffers and inverters join the slice regions"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf sizes
# A few leaves come out loaded so heavily that their registers' clock edge passes sign-off's slew
# limit at the typical corner. Their buffers take the next size of the list until the slow edge is
# within the bound that keeps the typical one under the limit.
for {set round 0} {$round < 3} {incr round} {
    set slow_leaves {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[get_property $pin slew_max] <= $clock_leaf_slew} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver]} {
            dict set slow_leaves [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set grown 0
    foreach name [dict keys $slow_leaves] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set size [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
        if {$size >= 0 && $size < [llength $clock_buffers] - 1} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$size + 1}]]]
            incr grown
        }
    }
    estimate_parasitics -placement
    puts "clock tree: $grown leaf buffers one size larger"
    if {!$grown} {
        break
    }
}
detailed_placement
estimate_parasitics -placement

# The clock arrival at a pin, midway between its early and late edge, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# The mean clock arrival of the registers that launch into an SRAM, at one corner
proc launch_arrival {inst corner} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        foreach start [get_fanin -to $pin -startpoints_only] {
            if {[get_property $start direction] ne "input" || [get_name $start] ne "CLK"} {
                continue
            }
            set time [clock_arrival $start $corner]
            if {$time ne ""} {
                set sum [expr {$sum + $time}]
                incr count
            }
        }
    }
    expr {$count ? $sum / $count : ""}
}

# SRAM clock taps
# Each SRAM gets a buffer of its own beside its clock pin, fed from the ungated tree net whose slow
# arrival puts the pin the advance ahead of the registers that launch into the SRAM. That is about
# the level that feeds the clock gates. The SRAM then reads earlier, and at the fast corner its inputs
# still meet hold. The taps are measured and moved until each is within the tolerance.
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
            lappend tree_nets $next $inst
            lappend pending $next
        }
    }
}

# The tree net whose arrival is nearest the wanted one, for a branch to the point x y, in microns
proc tree_tap {x y wanted} {
    upvar #0 tree_nets tree_nets dbu dbu
    set best ""
    set best_cost 1e9
    foreach {net driver} $tree_nets {
        set time [clock_arrival [get_pins [$driver getName]/Y] slow]
        if {$time eq ""} {
            continue
        }
        set distance 1e9
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set distance [expr {min($distance, abs($pin_x / $dbu - $x) + abs($pin_y / $dbu - $y))}]
        }
        # A micron of branch counts as a quarter picosecond, about what it adds to the net's delay.
        set cost [expr {abs($wanted - $time) + 0.25 * $distance}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

set sram_buffers {}
foreach {inst net} $sram_clocks {
    set box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set side [expr {$pin_x > double([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 / $dbu ? 1 : -1}]
    set wanted [expr {[launch_arrival $inst slow] - $sram_clock_advance - $sram_buffer_delay}]
    [$inst findITerm clk] connect [tree_tap $pin_x $pin_y $wanted]
    set name [string map {. _} [$inst getName]]
    lappend sram_buffers $inst [insert_buffer -buffer_cell $sram_clock_buffer \
        -load_pins [get_pins [$inst getName]/clk] -location [list [expr {$pin_x + $side * 2 * $macro_halo}] $pin_y] \
        -buffer_name ${name}_clock -net_name ${name}_clock]
}
estimate_parasitics -placement

for {set round 0} {$round < 3} {incr round} {
    set moved 0
    foreach {inst buffer} $sram_buffers {
        set error [expr {[launch_arrival $inst slow] - [clock_arrival [get_pins [$inst getName]/clk] slow] - $sram_clock_advance}]
        if {abs($error) <= $sram_clock_tolerance} {
            continue
        }
        set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
        set input [$buffer findITerm A]
        set wanted [expr {[clock_arrival [get_pins [$buffer getName]/A] slow] + $error}]
        lassign [$buffer getLocation] x y
        set net [tree_tap [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $wanted]
        if {$net ne [$input getNet]} {
            $input disconnect
            $input connect $net
            incr moved
        }
    }
    estimate_parasitics -placement
    if {!$moved} {
        break
    }
}
foreach {inst buffer} $sram_buffers {
    set tap [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A] getNet]
    set line "clock tree: [$inst getName] on [$tap getName]"
    foreach corner $corners {
        set pin [get_pins [$inst getName]/clk]
        append line [format ", %s %.1f ps ahead" $corner [expr {[launch_arrival $inst $corner] - [clock_arrival $pin $corner]}]]
    }
    puts $line
}

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup first, by sizing, buffering and threshold swaps; the repair's first sweep that rebuilds logic
# across the whole design left the slack worse behind the tree. Hold follows at both corners.
repair_timing -setup -setup_margin $setup_margin_tree -sequence {size buffer vt_swap}
repair_timing -hold -hold_margin $hold_margin
puts "clock tree: [join_slice_groups] buffers and inverters join the slice regions"
detailed_placement
estimate_parasitics -placement

foreach corner $corners {
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
}
report_checks -path_delay max -group_path_count 5 -format end
report_design_area
puts [format "clock tree: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

write_db $results/8_cts.odb
write_def $results/8_cts.def
