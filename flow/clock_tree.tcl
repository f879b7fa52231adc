# Clock tree: one tree from clk, SRAM clock gates tapped ahead of their registers, then setup and hold
# repair at both corners
set corners {slow fast}
source flow/setup.tcl
source flow/port_hold.tcl
source flow/slice_groups.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, where the trunks run, rather than at the platform's average.
set_wire_rc -clock -layer M5

# SRAM clock gates
# Each SRAM is clocked by its own gate alone. The gate drives the SRAM's 25 fF pin, so it takes the x4
# size and stands just outside the halo beside the pin. The tree builder would give the SRAMs a tree of
# their own and clock them far from their registers, so the gates' clock pins stay off the net while
# it runs.
proc sram_pin_side {inst} {
    upvar #0 dbu dbu macro_halo macro_halo
    set box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set side [expr {$pin_x > double([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 / $dbu ? 1 : -1}]
    list [expr {$pin_x + $side * 2 * $macro_halo}] $pin_y
}

set sram_clocks {}
set gate_master [[ord::get_db] findMaster $sram_gate_master]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "clock tree: [$inst getName] is not clocked by a clock gate"
    }
    $gate swapMaster $gate_master
    lassign [sram_pin_side $inst] gate_x gate_y
    $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
    set pin [$gate findITerm CLK]
    lappend sram_clocks $inst $gate
    $pin disconnect
}
detailed_placement

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Leaf positions
# The tree builder leaves some leaf buffers far from their registers, up to 60 um in the merge
# columns, and the long leaf wire then passes sign-off's slew limit at the typical corner. A leaf
# buffer farther than the reach from the centre of its registers moves to that centre.
set pulled 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr sinks
        }
    }
    if {!$sinks} {
        continue
    }
    set box [$inst getBBox]
    set centre_x [expr {$sum_x / $sinks - [$box getDX] / 2.0}]
    set centre_y [expr {$sum_y / $sinks - [$box getDY] / 2.0}]
    if {abs($centre_x - [$box xMin]) + abs($centre_y - [$box yMin]) > $clock_leaf_reach * $dbu} {
        $inst setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
        incr pulled
    }
}
puts "clock tree: $pulled leaf buffers moved to their registers"
puts "clock tree: [join_slice_groups] buffers and inverters join the slice regions"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf sizes
# A few leaves come out loaded so heavily that their registers' clock edge passes sign-off's slew
# limit at the typical corner. Their buffers take the next size of the list until the slow edge is
# within the bound that keeps the typical one under the limit.
for {set round 0} {$round < 5} {incr round} {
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

# Port registers
# The port budgets count from the mean clock arrival, so a port register clocked late gives that time
# away on its port path. Where one arrives more than port_clock_late after the mean at SS, the first
# buffer of its clock path below the trunk that can grow takes the next size, for up to four rounds.
# The step stops after a round that leaves the late registers and their arrivals as they were, since
# a larger leaf no longer moves them there.
if {$port_clock_late > 0} {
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
    set previous {}
    for {set round 0} {$round < 4} {incr round} {
        set ::clock_tree_built 1
        set mean [mean_clock_arrival clk slow]
        set late {}
        set arrivals {}
        foreach cell [lsort [dict keys $port_cells]] {
            set pin [get_pins -quiet $cell/CLK]
            if {[llength $pin] && [set time [clock_arrival $pin slow]] ne "" && $time - $mean > $port_clock_late} {
                lappend late $pin
                lappend arrivals $cell [format %.1f [expr {$time - $mean}]]
                puts [format "clock tree: round %d, port register %s %.1f ps after the mean" $round $cell [expr {$time - $mean}]]
            }
        }
        if {$arrivals eq $previous} {
            puts "clock tree: round $round found the late port registers as the round before, so the step stops"
            break
        }
        set previous $arrivals
        set grown {}
        foreach pin $late {
            set net [get_nets -of_objects $pin]
            while {[llength [set driver [get_pins -quiet -of_objects $net -filter "direction == output"]]]} {
                set cell [get_cells -of_objects $driver]
                set master [get_property $cell ref_name]
                set size [lsearch -exact $clock_buffers $master]
                if {[string match ICG* $master]} {
                    set net [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]
                    continue
                }
                if {$size < 0 || [llength [get_pins -of_objects $net -filter "direction == input"]] > 4} {
                    break
                }
                if {$size < [llength $clock_buffers] - 1} {
                    dict set grown [get_full_name $cell] [lindex $clock_buffers [expr {$size + 1}]]
                    break
                }
                set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
            }
        }
        dict for {name master} $grown {
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
        }
        puts [format "clock tree: %d port registers over %.1f ps after the mean of %.1f ps, %d buffers one size larger" \
            [llength $late] $port_clock_late $mean [dict size $grown]]
        if {![dict size $grown]} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
}

# SRAM clock taps
# Each SRAM gets a buffer of its own, fed from the ungated tree net whose slow arrival, with the
# buffers and wire of its branch, puts the pin the advance ahead of the registers that launch into
# the SRAM. The north row lies farthest from the root, where every tree net is late, so its taps come
# from nets farther away. A long branch is repeated every branch_step um. Unrepeated, its wire delay
# stayed the same at the fast corner while the tree's got shorter, and the north row fell behind its
# registers there. Arrivals are measured, and the taps chosen again with the measured error, until
# each is within the tolerance.
set branch_step 40.0
set branch_rate 0.1

set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
            set points {}
            foreach load [$next getITerms] {
                lassign [$load getAvgXY] found x y
                lappend points [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
            }
            lappend tree_nets $next $inst $points
            lappend pending $next
        }
    }
}

# Buffers on a branch of the given length
proc branch_stages {distance} {
    upvar #0 branch_step branch_step
    expr {max(1, int(ceil($distance / $branch_step)))}
}

# The tree net, and the point on it, for a branch to the pin at x y that should arrive at wanted
proc tree_tap {x y wanted} {
    upvar #0 tree_nets tree_nets branch_rate branch_rate sram_buffer_delay buffer_delay
    set best {}
    set best_cost 1e9
    foreach {net driver points} $tree_nets {
        set time [clock_arrival [get_pins [$driver getName]/Y] slow]
        if {$time eq ""} {
            continue
        }
        set distance 1e9
        foreach {point_x point_y} $points {
            set length [expr {abs($point_x - $x) + abs($point_y - $y)}]
            if {$length < $distance} {
                set distance $length
                set near [list $point_x $point_y]
            }
        }
        # A short branch wins a tie.
        set arrival [expr {$time + [branch_stages $distance] * $buffer_delay + $branch_rate * $distance}]
        set cost [expr {abs($wanted - $arrival) + 0.05 * $distance}]
        if {$cost < $best_cost} {
            set best [list $net $distance {*}$near]
            set best_cost $cost
        }
    }
    return $best
}

# The branch of one SRAM, from the last buffer beside its gate back to the tree net
proc tap_sram {inst gate wanted} {
    upvar #0 dbu dbu sram_clock_buffer sram_clock_buffer
    lassign [sram_pin_side $inst] pin_x pin_y
    lassign [tree_tap $pin_x $pin_y $wanted] net distance tap_x tap_y
    set pin [$gate findITerm CLK]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $net

    set name [string map {. _} [$inst getName]]
    set stages [branch_stages $distance]
    set loads [get_pins [$gate getName]/CLK]
    set buffers {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set share [expr {double($stage) / $stages}]
        set location [list [expr {$pin_x + ($tap_x - $pin_x) * $share}] [expr {$pin_y + ($tap_y - $pin_y) * $share}]]
        set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $loads -location $location \
            -buffer_name ${name}_clock -net_name ${name}_clock]
        lappend buffers $buffer
        set loads [get_pins [get_full_name $buffer]/A]
    }
    return $buffers
}

# The gate's delay comes out of the advance, so its clock pin is aimed that much earlier. Arrivals are
# then measured at the SRAM's own pin, behind the gate.
set sram_buffers {}
set sram_offsets {}
foreach {inst gate} $sram_clocks {
    set wanted [expr {[launch_arrival $inst slow] - $sram_clock_advance - $sram_gate_delay}]
    lappend sram_buffers $inst [list $gate [tap_sram $inst $gate $wanted]]
    dict set sram_offsets $inst 0.0
}
detailed_placement
estimate_parasitics -placement

for {set round 0} {$round < 4} {incr round} {
    set retapped {}
    set moved 0
    foreach {inst branch} $sram_buffers {
        lassign $branch gate buffers
        set error [expr {[launch_arrival $inst slow] - [clock_arrival [get_pins [$inst getName]/clk] slow] - $sram_clock_advance}]
        if {abs($error) <= $sram_clock_tolerance} {
            lappend retapped $inst $branch
            continue
        }
        # A tap that arrived too late by the error is looked for that much earlier.
        dict set sram_offsets $inst [expr {[dict get $sram_offsets $inst] + $error}]
        set wanted [expr {[launch_arrival $inst slow] - $sram_clock_advance - $sram_gate_delay + [dict get $sram_offsets $inst]}]
        foreach stage $buffers {
            set old [[ord::get_db_block] findInst [get_full_name $stage]]
            set output [[$old findITerm Y] getNet]
            odb::dbInst_destroy $old
            odb::dbNet_destroy $output
        }
        lappend retapped $inst [list $gate [tap_sram $inst $gate $wanted]]
        incr moved
    }
    set sram_buffers $retapped
    detailed_placement
    estimate_parasitics -placement
    if {!$moved} {
        break
    }
}
foreach {inst branch} $sram_buffers {
    lassign $branch gate buffers
    set buffer [[ord::get_db_block] findInst [get_full_name [lindex $buffers end]]]
    set tap [[$buffer findITerm A] getNet]
    set line "clock tree: [$inst getName] on [$tap getName] by [llength $buffers] buffers"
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
repair_hold_with_port_margin {
    repair_timing -hold -hold_margin $hold_margin
}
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
