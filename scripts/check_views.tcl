# Hand-off views against the final layout at one corner. CHECK_SIDE block times the routed block and
# writes its port times, and a later session with CHECK_SIDE model compares the views with them.

source flow/settings.tcl

# Port times of model and block must agree within 1% of the period. The model is written by the
# router's timer and the block is timed by the open one, and on this block the two differ by up to
# 6 ps on single hold paths.
set tolerance 10.0

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set views $::env(VIEWS)
set corner $::env(CHECK_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set design mimo_demod
set table $views/check/ports_$process.tsv
file mkdir $views/check

set failures 0
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc finish {what} {
    global failures
    puts "[expr {$failures ? "FAILED" : "PASSED"}]: $what, $failures failures"
    exit [expr {$failures ? 1 : 0}]
}

# The timing model was written without the driving cells, so every session here reads the
# constraints without them too.
proc read_constraints {file} {
    rename ::set_driving_cell ::project_set_driving_cell
    proc ::set_driving_cell {args} {}
    read_sdc $file
    rename ::set_driving_cell {}
    rename ::project_set_driving_cell ::set_driving_cell
}

# Arrival and slack of a port, late and early, for each edge; INF where it is not timed
proc port_times {port} {
    set pin [sta::get_port_pin $port]
    set times {}
    foreach side {max min} {
        foreach edge {rise fall} {
            dict set times $side $edge arrival [get_property $pin arrival_${side}_$edge]
            dict set times $side $edge slack [get_property $pin slack_${side}_$edge]
        }
    }
    return $times
}

proc timed {value} {
    expr {![string match -nocase *inf* $value]}
}

read_lef $platform/lef/asap7_tech_1x_201209.lef

# Block
# The routed block with the views' parasitics and the constraints of mode func as the timer wrote
# them, which also shows that they stand alone.
if {$::env(CHECK_SIDE) eq "block"} {
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/$macro_master.lef
    set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
    foreach flavour {LVT RVT SLVT} {
        dict for {group release} $releases {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release.lib*]
        }
    }
    read_liberty $lib_dir/$macro_master.lib
    read_def $::env(CHECK_DEF)
    read_spef $views/${design}_$process.spef
    read_constraints $views/$design.func.sdc

    set out [open $table w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
        puts $out [list $name [get_property $port direction] $constant [port_times $port]]
    }
    close $out
    report_clock_latency
    puts "views: block timing of [llength [get_ports *]] ports at $process written to $table"
    exit 0
}

# Files of the hand-off
foreach file [list $design.gds $design.lef $design.v $design.lvs.v $design.func.sdc $design.shift.sdc \
    ${design}_SS.lib ${design}_FF.lib ${design}_TT.lib ${design}_SS.spef ${design}_FF.spef ${design}_TT.spef] {
    verdict [expr {[file size $views/$file] > 0}] "views: $file"
}
foreach mode {func shift} {
    set channel [open $views/$design.$mode.sdc]
    set text [read $channel]
    close $channel
    set outside [regexp -all -line {^\s*(source|at_mean_arrival|mean_clock_arrival)\M} $text]
    set named [regexp -all -line {^set_driving_cell .*-library } $text]
    verdict [expr {!$outside && !$named && [regexp {create_clock} $text]}] \
        "constraints: $design.$mode.sdc stands alone ($outside calls outside it, $named library names)"
}

# Abstract and model
read_lef $::env(VIEWS_LEF)
read_liberty $views/${design}_$process.lib
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    verdict 0 "abstract: $::env(VIEWS_LEF) holds no macro $design"
    finish "view check at $process"
}

# Pins of the final DEF
set def [open $::env(CHECK_DEF)]
set def_pins {}
set in_pins 0
while {[gets $def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $def_units} }]
    } elseif {[regexp {^PINS } $line]} {
        set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
        break
    } elseif {$in_pins && [regexp {^\s*- (\S+) } $line -> pin]} {
        set waiting {}
    } elseif {$in_pins && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        lappend waiting [list $layer $x0 $y0 $x1 $y1]
    } elseif {$in_pins && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
        if {$orient ne "N"} {
            verdict 0 "abstract: DEF pin $pin in orientation $orient, which this check does not read"
            continue
        }
        foreach shape $waiting {
            lassign $shape layer x0 y0 x1 y1
            dict lappend def_pins $pin [list $layer {*}[lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] \
                [expr {$x + $x1}] [expr {$y + $y1}]] { expr {double($value) / $def_units} }]]
        }
        set waiting {}
    }
}
close $def
if {![dict size $def_pins]} {
    verdict 0 "abstract: no pins read from $::env(CHECK_DEF)"
    finish "view check at $process"
}
lassign $die die_x0 die_y0 die_x1 die_y1

# Pins of the abstract, in the DEF's coordinates
set lef_units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lef_pins {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend lef_pins [$mterm getName] [list [[$box getTechLayer] getName] \
                [expr {$die_x0 + double([$box xMin]) / $lef_units}] [expr {$die_y0 + double([$box yMin]) / $lef_units}] \
                [expr {$die_x0 + double([$box xMax]) / $lef_units}] [expr {$die_y0 + double([$box yMax]) / $lef_units}]]
        }
    }
}

proc edges {shapes} {
    global die_x0 die_y0 die_x1 die_y1
    set found {}
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        foreach {edge touches} [list west [expr {$x0 <= $die_x0 + 0.0005}] east [expr {$x1 >= $die_x1 - 0.0005}] \
            south [expr {$y0 <= $die_y0 + 0.0005}] north [expr {$y1 >= $die_y1 - 0.0005}]] {
            if {$touches && $edge ni $found} {
                lappend found $edge
            }
        }
    }
    return [lsort $found]
}

proc layers {shapes} {
    lsort -unique [lmap shape $shapes { lindex $shape 0 }]
}

proc same_shapes {first second} {
    set rounded {}
    foreach shapes [list $first $second] {
        lappend rounded [lsort [lmap shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { format %.3f $value }]
        }]]
    }
    expr {[lindex $rounded 0] eq [lindex $rounded 1]}
}

# Size and pins
set width [expr {double([$master getWidth]) / $lef_units}]
set height [expr {double([$master getHeight]) / $lef_units}]
verdict [expr {abs($width - ($die_x1 - $die_x0)) < 0.0005 && abs($height - ($die_y1 - $die_y0)) < 0.0005}] \
    [format "abstract: size %.3f x %.3f um, die %.3f x %.3f um" $width $height [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

set missing [lmap name [dict keys $def_pins] { if {[dict exists $lef_pins $name]} continue; set name }]
set extra [lmap name [dict keys $lef_pins] { if {[dict exists $def_pins $name]} continue; set name }]
verdict [expr {![llength $missing] && ![llength $extra]}] \
    "abstract: [dict size $lef_pins] pins, [dict size $def_pins] in the DEF[expr {[llength $missing] ? ", missing $missing" : ""}][expr {[llength $extra] ? ", not in the DEF $extra" : ""}]"

set by_edge {}
set wrong 0
foreach name [dict keys $def_pins] {
    if {![dict exists $lef_pins $name]} {
        continue
    }
    set def_shapes [dict get $def_pins $name]
    set lef_shapes [dict get $lef_pins $name]
    set where "[join [concat [edges $def_shapes] [layers $def_shapes]] /]"
    set placed "[join [concat [edges $lef_shapes] [layers $lef_shapes]] /]"
    if {$where ne $placed} {
        verdict 0 "abstract: pin $name on $placed in the abstract and on $where in the DEF"
        incr wrong
    } elseif {![same_shapes $def_shapes $lef_shapes]} {
        verdict 0 "abstract: pin $name on $where in both, but at another place in the abstract"
        incr wrong
    }
    dict incr by_edge $where
}
set summary [lmap {where count} $by_edge { set _ "$count on $where" }]
verdict [expr {!$wrong}] "abstract: pins by edge and layer as in the DEF ([join $summary {, }])"

# Obstructions: every signal layer closed over the whole block, M8 and M9 open for the SoC
set closed {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        continue
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        dict set closed [$layer getName] whole
    } elseif {![dict exists $closed [$layer getName]]} {
        dict set closed [$layer getName] part
    }
}
lassign [split $signal_layers -] bottom top
set tech [[ord::get_db] getTech]
set open_layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= [[$tech findLayer $bottom] getRoutingLevel] && $level <= [[$tech findLayer $top] getRoutingLevel]
        && !([dict exists $closed [$layer getName]] && [dict get $closed [$layer getName]] eq "whole")} {
        lappend open_layers [$layer getName]
    }
}
verdict [expr {![llength $open_layers]}] "abstract: $bottom to $top closed over the whole block[expr {[llength $open_layers] ? ", open on $open_layers" : ""}]"
set blocked [lmap layer {M8 M9} { if {![dict exists $closed $layer]} continue; set layer }]
verdict [expr {![llength $blocked]}] "abstract: M8 and M9 free of obstructions[expr {[llength $blocked] ? ", blocked on $blocked" : ""}]"
set supply_layers [lsort [concat [layers [dict get $lef_pins VDD]] [layers [dict get $lef_pins VSS]]]]
verdict [expr {[lsort -unique $supply_layers] eq {M8 M9}}] "abstract: supply pins on [join [lsort -unique $supply_layers] { and }]"

# Top level
# A small wrapper with the block as its one instance, as the SoC will hold it
set buses {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    if {![dict exists $buses $name]} {
        dict set buses $name [list [string tolower [$mterm getIoType]] $bit]
    } else {
        dict set buses $name [list [lindex [dict get $buses $name] 0] [expr {max($bit, [lindex [dict get $buses $name] 1])}]]
    }
}
set wrapper $views/check/top.v
set out [open $wrapper w]
puts $out "module ${design}_top ([join [dict keys $buses] {, }]);"
dict for {name kind} $buses {
    lassign $kind direction high
    puts $out "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$name;"
}
puts $out "  $design u_block ([join [lmap name [dict keys $buses] { set _ ".$name\($name\)" }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ${design}_top

# Constraints of mode func on the top, with the clock propagated as at the SoC. The model's arcs
# are nominal, and the derates of the constraints apply to them here as they do inside the block.
set ::env(SIGNOFF_MODE) func
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# The timer crashes on a port's properties until it has timed the design once.
sta::worst_slack -max

# Port timing
# The model gives the latest and earliest arrival that an input may have (its required times) and
# the arrival at each output. The port delays of the constraints are the same on both sides, so
# equal times give equal slacks. rst_n is bounded by a maximum delay that ignores the clock
# latency, which a check arc of the model cannot hold, so its times are shown but not judged.
array set block_ports {}
set in [open $table]
while {[gets $in line] >= 0} {
    lassign $line name direction constant times
    set block_ports($name) [list $direction $constant $times]
}
close $in
if {![array size block_ports]} {
    verdict 0 "timing: no block timing in $table"
    finish "view check at $process"
}

proc port_time {direction side edge times} {
    set arrival [dict get $times $side $edge arrival]
    set slack [dict get $times $side $edge slack]
    if {![timed $arrival] || ![timed $slack]} {
        return INF
    }
    if {$direction eq "output"} {
        return $arrival
    }
    expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}
}

proc show {time} {
    if {[timed $time]} {
        return [format %.1f $time]
    }
    return $time
}

set compared 0
set outside 0
set worst 0.0
set worst_at ""
set held {}
set untimed {}
set report [open $views/check/compared_$process.tsv w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
        continue
    }
    if {![info exists block_ports($name)]} {
        verdict 0 "timing: $name is not a port of the block"
        continue
    }
    lassign $block_ports($name) direction constant times
    if {$constant} {
        lappend held $name
        continue
    }
    set model_times [port_times $port]
    foreach side {max min} {
        foreach edge {rise fall} {
            set block_time [port_time $direction $side $edge $times]
            set model_time [port_time $direction $side $edge $model_times]
            set label "$name $side $edge [expr {$direction eq "output" ? "arrival" : "required"}]"
            if {$name eq "rst_n"} {
                puts "timing: $label, block [show $block_time] ps, model [show $model_time] ps, not judged"
                continue
            }
            if {![timed $block_time] && ![timed $model_time]} {
                lappend untimed "$name $side $edge"
                continue
            }
            if {![timed $block_time] || ![timed $model_time]} {
                verdict 0 "timing: $label, block [show $block_time] ps, model [show $model_time] ps"
                continue
            }
            set difference [expr {$model_time - $block_time}]
            puts $report [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $name $direction $side $edge $block_time $model_time $difference]
            incr compared
            if {abs($difference) > abs($worst)} {
                set worst $difference
                set worst_at $label
            }
            if {abs($difference) > $tolerance} {
                puts [format "timing: %s, block %.1f ps, model %.1f ps" $label $block_time $model_time]
                incr outside
            }
        }
    }
}
close $report
verdict [expr {$compared > 0 && !$outside}] [format "timing at %s: %d of %d port times within %.1f ps of the block, the largest difference %.2f ps (%s)" \
    $process [expr {$compared - $outside}] $compared $tolerance $worst $worst_at]
puts "timing: held by case analysis: [join $held {, }]"
puts "timing: [llength $untimed] port times untimed on both sides"
report_clock_latency -include_internal_latency

finish "view check at $process"
