# Logic edits of the SRAM clock-gating ECO, shared by the layout and the netlist of the patch

proc um {value} {
    upvar #0 dbu dbu
    expr {double($value) / $dbu}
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
# A scan flop's chain is closed around it: what its output fed now hangs on the net at its scan input.
proc remove_transfer {} {
    global block dead_register dead_gate removed
    set register [$block findInst $dead_register]
    set gate [$block findInst $dead_gate]
    if {$register eq "NULL" || $gate eq "NULL"} {
        error "eco: $dead_register or $dead_gate is not in the design"
    }
    set scan_input [$register findITerm SI]
    set chain_in [expr {$scan_input eq "NULL" ? "NULL" : [$scan_input getNet]}]
    set chain_out [[$register findITerm QN] getNet]
    set inputs [remove_cell $register]
    lappend inputs {*}[remove_cell $gate]
    if {$chain_in ne "NULL"} {
        foreach iterm [$chain_out getITerms] {
            $iterm disconnect
            $iterm connect $chain_in
        }
        odb::dbNet_destroy $chain_out
        touch $chain_in
    } else {
        lappend inputs $chain_out
    }
    sweep $inputs
    puts "eco: [llength $removed] cells removed: [join $removed {, }]"
}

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

# The net with a pin nearest to x y, or the first where nothing is placed
proc nearest_net {nets x y} {
    set best [lindex $nets 0]
    if {$x eq ""} {
        return $best
    }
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

# The SRAMs, found by their master
proc srams {} {
    global block macro_master
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master} {
            lappend found $inst
        }
    }
    if {[llength $found] != 8} {
        error "eco: [llength $found] SRAMs found, 8 expected"
    }
    return $found
}

# A gate in front of the SRAM's clock pin, on the net that drove the pin, with the OR of its enable.
# Reset and scan_en come from the nets of theirs nearest to x y.
proc gate_sram {sram gate_master x y} {
    global sram_enable_master reset_nets scan_enable_nets
    set prefix [regsub {\.u_macro$} [$sram getName] {}]
    set pin [$sram findITerm clk]
    set branch [$pin getNet]
    set enable [[$sram findITerm ce_in] getNet]
    set gate [new_cell $gate_master $prefix.u_gate.u_cell]
    set or [new_cell $sram_enable_master $prefix.u_gate.u_enable]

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
    set reset [nearest_net $reset_nets $x $y]
    set scan_enable [nearest_net $scan_enable_nets $x $y]
    [$or findITerm B] connect $reset
    [$gate findITerm SE] connect $scan_enable
    foreach net [list $branch $enable $reset $scan_enable] {
        touch $net
    }
    puts [format "eco: %s gate, clock %s, enable %s, reset %s, scan_en %s" $prefix \
        [$branch getName] [$enable getName] [$reset getName] [$scan_enable getName]]
    return [list $gate $or]
}

# Reset and scan_en nets. The reset register's QN is the inverse of reset.
proc control_nets {} {
    global block reset_nets scan_enable_nets
    set reset_nets [true_nets [[[$block findInst {u_reset.reset$_DFF_P_}] findITerm QN] getNet] 1]
    set scan_enable_nets [true_nets [[$block findBTerm scan_en] getNet] 0]
    if {![llength $reset_nets] || ![llength $scan_enable_nets]} {
        error "eco: no true reset or scan_en net found"
    }
    puts "eco: [expr {[llength $reset_nets] / 2}] reset nets and [expr {[llength $scan_enable_nets] / 2}] scan_en nets to tap"
}
