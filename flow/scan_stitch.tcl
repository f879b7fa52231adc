# Scan stitch: eight chains by location after the first global placement, then legal sites
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The net on a pin, made if the pin has none
proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set name [string map {\\ {}} "[$inst getName]_[[$iterm getMTerm] getName]"]
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Scan flops by gating group, that is by the net at their clock pin; SDFL is the falling-edge one
set groups [dict create]
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
        continue
    }
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    incr count
}

# Order: groups follow a serpentine over vertical strips of the core, and so do the flops inside
# each group over narrower strips, so that a chain stays within a gating group wherever it can and
# each link is short.
proc serpentine {x y strip} {
    set column [expr {int($x / $strip)}]
    list $column [expr {$column % 2 ? -$y : $y}]
}
proc serpentine_compare {a b} {
    foreach u [lindex $a 0] v [lindex $b 0] {
        if {$u < $v} { return -1 }
        if {$u > $v} { return 1 }
    }
    return 0
}
set core_width [$core dx]
set keyed {}
dict for {clock insts} $groups {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $insts]
    lappend keyed [list [serpentine [expr {$sx / $n - [$core xMin]}] [expr {$sy / $n - [$core yMin]}] \
        [expr {$core_width / $scan_chains}]] $insts]
}
set order {}
foreach entry [lsort -command serpentine_compare $keyed] {
    set flops {}
    foreach inst [lindex $entry 1] {
        lassign [$inst getLocation] x y
        lappend flops [list [serpentine [expr {$x - [$core xMin]}] [expr {$y - [$core yMin]}] \
            [expr {10.0 * $dbu}]] $inst]
    }
    foreach flop [lsort -command serpentine_compare $flops] {
        lappend order [lindex $flop 1]
    }
}

# The reset synchronizer's stages stay together with the inner stage first, so that it feeds only the
# next stage, and no chain ends on one of them, since its output would then also drive scan_out.
proc synchronizer {inst} {
    string match {u_reset.*} [string map {\\ {}} [$inst getName]]
}
proc outside_loads {inst} {
    set count 0
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![synchronizer [$iterm getInst]]} {
                incr count
            }
        }
    }
    return $count
}
set stages {}
set others {}
set stages_at -1
foreach inst $order {
    if {[synchronizer $inst]} {
        if {$stages_at < 0} {
            set stages_at [llength $others]
        }
        lappend stages [list [outside_loads $inst] $inst]
    } else {
        lappend others $inst
    }
}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend ends [expr {($chain + 1) * $count / $scan_chains}]
}
if {[llength $stages]} {
    set order [linsert $others $stages_at {*}[lmap entry [lsort -integer -index 0 $stages] {lindex $entry 1}]]
    set stages_end [expr {$stages_at + [llength $stages]}]
    set ends [lmap end $ends {expr {$end > $stages_at && $end <= $stages_end && $end < $count ? $stages_end + 1 : $end}}]
}

# Eight chains of nearly equal length; scan_in[k] drives the first SI, each QN the next SI, and the
# last QN goes to scan_out[k] through an AND gate with scan_en. SDFH has only QN, so each link inverts.
# The gate holds scan_out low outside shift, as the RTL ties it, because a chain may end on a data
# flop without reset whose output is unknown after reset.
set buffer_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [lindex $ends $chain]
    set flops [lrange $order $start [expr {$end - 1}]]
    set start $end

    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN]]
    }

    # The port keeps its net, which a tie held low through a buffer until now.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set out [$port getNet]
    set old ""
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getInst]
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_gate_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm B] connect $scan_enable
    [$buffer findITerm Y] connect $out
    set pin [$port getBBox]
    $buffer setLocation [$pin xMin] [$core yMin]
    $buffer setPlacementStatus PLACED

    # Remove that buffer and tie once they drive nothing.
    while {$old ne ""} {
        set inputs {}
        set used 0
        foreach iterm [$old getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                    set used 1
                }
            } else {
                lappend inputs $net
            }
        }
        if {$used} {
            break
        }
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                odb::dbNet_destroy [$iterm getNet]
            }
        }
        odb::dbInst_destroy $old
        set old ""
        if {[llength $inputs] == 1} {
            foreach iterm [[lindex $inputs 0] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set old [$iterm getInst]
                }
            }
        }
    }
    # Shift cycles: a falling-edge flop after a rising-edge one takes the bit that the rising-edge flop
    # took at the same cycle's rising edge, so it holds that bit again and adds no cycle. Each flop
    # inverts, so the polarity is the parity of the flops.
    set cycles 0
    set rising 1
    foreach inst $flops {
        set falling [regexp {^SDFL} [[$inst getMaster] getName]]
        if {!($falling && $rising)} {
            incr cycles
        }
        set rising [expr {!$falling}]
    }
    puts "scan stitch: chain $chain, [llength $flops] flops, $cycles cycles"
    puts "scan stitch: chain $chain, polarity [expr {[llength $flops] % 2}]"
}
# A flop whose data and scan inputs the stitch has joined to one net takes the same bit in either mode,
# so its scan enable is tied low, and no path from scan_en reaches it. That is the synchronizer's
# falling-edge stage after its first stage: it samples half a shift period after the rising edge, and
# the tester may change scan_en up to 4 ns after that edge, so scan_en would have 1 ns to reach it.
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
        continue
    }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || $data ne [[$inst findITerm SI] getNet]} {
        continue
    }
    set name [string map {\\ {} . _ $ _ \[ _ \] _} [$inst getName]]_scan
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $low
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $low
    lassign [$inst getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    puts "scan stitch: [$inst getName] takes one net at D and SI, its SE tied low"
}
global_connect

# Legal sites for the cells, the new buffers among them
detailed_placement
global_connect

write_db $results/6_placed.odb
write_def $results/6_placed.def
write_verilog $results/6_placed.v

# Checks of the placed design
set faults {}

if {[catch {check_placement} message]} {
    lappend faults "placement: $message"
}

with_output_to_variable report { check_setup -verbose }
if {[string trim $report] ne ""} {
    lappend faults "constraints:\n$report"
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] \
                && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend faults "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "supply $net: $message"
    }
}

estimate_parasitics -placement
report_worst_slack -max
report_checks -path_delay max -group_path_count 3 -format end
report_tns
report_design_area

if {[llength $faults]} {
    error "placed design:\n[join $faults \n]"
}
puts "placed design: constraints, macros and supplies pass"
