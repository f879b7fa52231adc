# Hand-off views of the final layout, written in one session for each corner or mode
source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set rules $platform/rcx_patterns.rules
set views $::env(VIEWS)
set parts $::env(VIEW_PARTS)
set mode $::env(SIGNOFF_MODE)
set_thread_count $::env(THREADS)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

# Corners
# A timing model is written with its own corner loaded alone. With the fast and slow views loaded
# together, a fast model gets the slow clock-to-output and hides hold misses at the SoC.
set corners $::env(VIEW_CORNERS)
if {"model" in $parts && [llength $corners] != 1} {
    error "views: a timing model needs exactly one corner, not $corners"
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner $corners {
    set process [dict get {slow SS fast FF typical TT} $corner]
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavour {LVT RVT SLVT} {
        dict for {group release} $releases {
            read_liberty {*}$scene [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release.lib*]
        }
    }
    read_liberty {*}$scene $lib_dir/$macro_master.lib
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

# Abstract
# The writer closes every layer in use over the whole block. The supply straps put M8 and M9 in use
# too, so their obstructions are taken out again: the SoC routes over the block on those two layers,
# between the straps, which stand in the abstract as the supply pins.
if {"abstract" in $parts} {
    set supply_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni $supply_layers} {
                        lappend supply_layers $layer
                    }
                }
            }
        }
    }
    if {[lsort $supply_layers] ne {M8 M9}} {
        error "views: supply pins on [lsort $supply_layers], and the SoC expects them on M8 and M9"
    }

    set written $views/$design.bloated.lef
    write_abstract_lef -bloat_occupied_layers $written
    set source [open $written]
    set target [open $views/$design.lef w]
    set in_obstruction 0
    set skipping 0
    set closed {}
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set skipping 0
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skipping [expr {$layer in $supply_layers}]
            if {!$skipping} {
                set current $layer
            }
        } elseif {$in_obstruction && !$skipping && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            lappend closed $current [list $x0 $y0 $x1 $y1]
        }
        if {!$skipping} {
            puts $target $line
        }
    }
    close $source
    close $target
    file delete $written

    # Every signal layer must be closed over the whole die, or the SoC could route into the block.
    set die [$block getDieArea]
    set whole [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
    lassign [split $signal_layers -] bottom top
    set tech [[ord::get_db] getTech]
    set open_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set level [$layer getRoutingLevel]
        if {$level < [[$tech findLayer $bottom] getRoutingLevel] || $level > [[$tech findLayer $top] getRoutingLevel]} {
            continue
        }
        set covered 0
        foreach {name rect} $closed {
            if {$name eq [$layer getName]} {
                lassign $rect x0 y0 x1 y1
                lassign $whole die_x0 die_y0 die_x1 die_y1
                if {$x0 <= $die_x0 && $y0 <= $die_y0 && $x1 >= $die_x1 && $y1 >= $die_y1} {
                    set covered 1
                }
            }
        }
        if {!$covered} {
            lappend open_layers [$layer getName]
        }
    }
    if {[llength $open_layers]} {
        error "views: the abstract leaves $open_layers open over the block"
    }
    puts "views: abstract $design.lef, [llength [$block getBTerms]] pins, $bottom to $top closed, [join [lsort $supply_layers] { and }] open but for the supply pins"
}

# Netlists
# The netlist for timing and simulation leaves out every cell without a signal pin (fillers and
# taps). The one for LVS at the SoC keeps them, with the supply connections.
if {"netlists" in $parts} {
    set used {}
    foreach inst [$block getInsts] {
        dict set used [[$inst getMaster] getName] [$inst getMaster]
    }
    set physical {}
    dict for {name master} $used {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical $name
        }
    }
    write_verilog -remove_cells $physical $views/$design.v
    write_verilog -include_pwr_gnd $views/$design.lvs.v
    puts "views: netlists $design.v without [join [lsort $physical] {, }], and $design.lvs.v with them"
}

# Wires
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::clock_tree_built 1

# Parasitics and timing model at the session's corner
# write_timing_model counts the driving cell of the clock port into every arc, so the constraints
# are read here without their set_driving_cell lines. The model's delay arcs carry no derates: the
# SoC times them under its own, as the block is timed under the same 5%. The extraction rules hold
# one model, so the SPEF files of the corners hold the same wires.
if {"model" in $parts} {
    if {$mode ne "func"} {
        error "views: the timing model is written in mode func, not $mode"
    }
    set spef $views/${design}_$process.spef
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef

    rename set_driving_cell project_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $::env(SDC)
    rename set_driving_cell {}
    rename project_set_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]

    write_timing_model -library_name ${design}_$process $views/${design}_$process.lib
    puts [format "views: timing model %s_%s.lib and %s_%s.spef, worst setup slack %.1f ps, worst hold slack %.1f ps" \
        $design $process $design $process [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Constraints of the mode
# The project's constraints source the sign-off helper, which places the port budgets on the
# register nearest the mean clock arrival of the extracted tree. The timer writes them out with
# that register's clock pin as the reference, so the file stands alone.
if {"constraints" in $parts} {
    extract_parasitics -ext_model_file $rules -for_timing
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set file $views/$design.$mode.sdc
    write_sdc $file

    # The timer names the first corner's library in each set_driving_cell. The name is taken out
    # again, so that the file reads with the libraries of any corner.
    set channel [open $file]
    set text [read $channel]
    close $channel
    set named [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    puts "views: constraints $design.$mode.sdc, library taken out of $named driving cells"
}
