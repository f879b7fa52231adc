# Floorplan and scan check of a level: the flow's settings, as the level's own file changes them, and
# the placed design against the outline, keep-outs, pin sides, SRAM rows, scan chains and routing layers.
# FLOORPLAN_DEF is the design as floorplanned (after the scan swap), PLACED_DEF the placed one, and
# GLOBAL_PLACE_DEF, if given, the global placement before the legalizer.

source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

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

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc area_um2 {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc layer_level {name} {
    [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# Settings
# The specification's figures, as the flow is set up to meet them
lassign $die_size die_width die_height
verdict [expr {$die_width / $die_height >= 1.0 && $die_width / $die_height <= 1.5}] \
    [format "settings: die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
verdict [expr {$macro_halo == 1.5}] "settings: SRAM halo $macro_halo um"
verdict [expr {$input_strip >= 15}] "settings: input strip $input_strip um"
verdict [expr {$scan_chains == 8}] "settings: $scan_chains scan chains"
verdict [expr {$sram_row_channel in {aspect_limit none}}] "settings: SRAM row channel rule $sram_row_channel"
foreach {what range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] low high
    verdict [expr {[layer_level $low] >= [layer_level M1] && [layer_level $high] <= [layer_level M7]}] \
        "settings: $what routing on $range, within M1 to M7"
}
foreach layer [list $pin_layer_horizontal $pin_layer_vertical] {
    verdict [expr {[layer_level $layer] <= [layer_level M7]}] "settings: pins on $layer"
}

# Starting utilization
# Cells of the floorplanned netlist and the SRAMs over the core, taps left out
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set start_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
        set start_area [expr {$start_area + [area_um2 [$inst getMaster]]}]
    }
}
set floorplan_core [box_um [$block getCoreArea]]
set floorplan_die [box_um [$block getDieArea]]
lassign $floorplan_core cx0 cy0 cx1 cy1
set floorplan_utilization [expr {$start_area / (($cx1 - $cx0) * ($cy1 - $cy0))}]
verdict [expr {abs($floorplan_utilization - $start_utilization) <= $start_utilization_band}] \
    [format "outline: starting utilization %.2f%%, %.1f%% +- %.1f points" [expr {100 * $floorplan_utilization}] \
        [expr {100 * $start_utilization}] [expr {100 * $start_utilization_band}]]
odb::dbChip_destroy [[ord::get_db] getChip]

# Placed design
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $core cx0 cy0 cx1 cy1
lassign $die dx0 dy0 dx1 dy1
set width [expr {$cx1 - $cx0}]
set height [expr {$cy1 - $cy0}]
verdict [expr {$core eq $floorplan_core && $die eq $floorplan_die}] "outline: die and core as floorplanned"
verdict [expr {$width / $height >= 1.0 && $width / $height <= 1.5 + 0.005}] \
    [format "outline: core %.2f x %.2f um, aspect %.2f" $width $height [expr {$width / $height}]]

set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set area [expr {$area + [area_um2 [$inst getMaster]]}]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {$area / ($width * $height)}]
verdict [expr {$utilization >= $floorplan_utilization && $utilization <= $place_density}] \
    [format "outline: placed utilization %.2f%% with taps and repair, placement density %.2f" \
        [expr {100 * $utilization}] $place_density]

# SRAM rows
# Receive path 0 on the south core edge, path 1 on the north one; bank 0 mirrored and bank 1 upright
# with their pin edges on the channel between them; at least the input strip west of the first SRAM.
verdict [expr {[llength $macros] == 8}] "SRAMs: [llength $macros] instances of $macro_master"
set m4_pitch [um [[[[ord::get_db] getTech] findLayer M4] getPitch]]
set sram [dict create]
foreach inst $macros {
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {![regexp {u_sram_h([01])([01])_b([01])\.u_macro$} $name -> path transmitter bank]} {
        verdict 0 "SRAMs: $name is no SRAM of the channel memory"
        continue
    }
    dict set sram $path$transmitter$bank [list $x0 $y0 $x1 $y1]
    set orient [$inst getOrient]
    verdict [expr {$orient eq ($bank ? "R0" : "MY")}] "SRAMs: $name in $orient"
    verdict [$inst isFixed] "SRAMs: $name fixed"
    if {$path} {
        verdict [expr {$y1 <= $cy1 && $cy1 - $y1 < $m4_pitch}] [format "SRAMs: %s flush with the north core edge (%.3f um)" $name [expr {$cy1 - $y1}]]
    } else {
        verdict [expr {abs($y0 - $cy0) < 0.001}] "SRAMs: $name flush with the south core edge"
    }
    # The pins of the SRAM lie on one vertical edge; find which from the pin shapes.
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend pin_x [um [[$iterm getBBox] xMin]]
            break
        }
    }
    set pins_east [expr {[lindex $pin_x 0] > ($x0 + $x1) / 2}]
    verdict [expr {$pins_east == !$bank}] "SRAMs: $name has its pins on the [expr {$pins_east ? {east} : {west}}] edge, on its channel"
}
if {[dict size $sram] == 8} {
    set first_x [tcl::mathfunc::min {*}[lmap key [dict keys $sram] {lindex [dict get $sram $key] 0}]]
    verdict [expr {$first_x - $cx0 >= 15}] [format "SRAMs: input strip %.2f um" [expr {$first_x - $cx0}]]
    foreach path {0 1} {
        foreach transmitter {0 1} {
            set channel [expr {[lindex [dict get $sram $path${transmitter}1] 0] - [lindex [dict get $sram $path${transmitter}0] 2]}]
            verdict [expr {$channel >= 18 && $channel <= 22}] [format "SRAMs: channel of h%d%d %.2f um" $path $transmitter $channel]
        }
    }

    # Row gap
    # Without a channel the rows stand two halos apart, and less than a row more. The aspect_limit rule
    # allows a channel only in a core that the aspect limit made taller.
    set gap [expr {[lindex [dict get $sram 100] 1] - [lindex [dict get $sram 000] 3]}]
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set tall [expr {abs($width / $height - 1.5) < 0.01}]
    set least [expr {2 * $macro_halo}]
    if {$sram_row_channel eq "aspect_limit" && $tall} {
        verdict [expr {$gap >= $least}] [format "SRAMs: %.3f um between the rows, core grown to the aspect limit" $gap]
    } else {
        verdict [expr {$gap >= $least && $gap < $least + $row_height}] \
            [format "SRAMs: %.3f um between the rows, no horizontal channel (%.3f um to under %.3f um)" \
                $gap $least [expr {$least + $row_height}]]
    }
}

# Keep-outs
# No row and no cell within a halo of an SRAM
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(($macro_halo - 0.001) * $dbu)}]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list $inst [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}

# The keep-outs that a box reaches into, that of the instance itself left out
proc keepout_hits {x0 y0 x1 y1 {self ""}} {
    global keepouts
    set hits 0
    foreach keepout $keepouts {
        lassign $keepout inst kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1 && $inst ne $self} {
            incr hits
        }
    }
    return $hits
}

set row_faults 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_faults [keepout_hits [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cell_faults 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    incr cell_faults [keepout_hits [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
}
verdict [expr {!$row_faults}] "keep-outs: $row_faults rows within $macro_halo um of an SRAM"
verdict [expr {!$cell_faults}] "keep-outs: $cell_faults cells within $macro_halo um of an SRAM"

# Placement figures
# The components of the placed and the global placement's DEF are read as text, which takes a small
# part of the time that the same figures take through the database. Tcl's regular expressions are
# slow on these lines, so they are split with string commands.
proc read_components {path} {
    set design ""
    set units 0
    set components [dict create]
    set file [open $path]
    while {[gets $file line] >= 0 && ![string match "COMPONENTS *" $line]} {
        if {[string match "DESIGN *" $line]} {
            scan $line "DESIGN %s" design
        } elseif {[string match "UNITS DISTANCE MICRONS *" $line]} {
            scan $line "UNITS DISTANCE MICRONS %d" units
        }
    }
    set entry ""
    while {[gets $file line] >= 0 && ![string match "END COMPONENTS*" $line]} {
        append entry " " [string trim $line]
        if {[string index $entry end] ne ";"} {
            continue
        }
        scan $entry { - %s %s} name master
        set open [string first " ( " $entry]
        if {$open > 0} {
            set status [string range $entry [expr {[string last " " $entry [expr {$open - 1}]] + 1}] [expr {$open - 1}]]
            scan [string range $entry $open end] { ( %d %d ) %s} x y orient
            dict set components $name [list $master $status $x $y $orient]
        } else {
            dict set components $name [list $master UNPLACED]
        }
        set entry ""
    }
    close $file
    list $design $units $components
}

lassign [read_components $::env(PLACED_DEF)] placed_design placed_units placed_components
if {!$placed_units || ![dict size $placed_components]} {
    verdict 0 "placement: no components read from $::env(PLACED_DEF)"
}

# Densities
# Cells outside the slice regions and in each region, on the free rows. The rows stop a halo short of
# every SRAM (keep-outs above). The taps are fixed, so their area comes off the rows and does not count
# as cells. A cell or row that crosses a region's edge counts by its parts.
proc add_area {totals_name box sign} {
    upvar $totals_name totals
    global regions
    lassign $box x0 y0 x1 y1
    set rest [expr {double($x1 - $x0) * ($y1 - $y0)}]
    dict for {region boxes} $regions {
        foreach area $boxes {
            lassign $area ax0 ay0 ax1 ay1
            if {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1} {
                set inside [expr {double(min($x1, $ax1) - max($x0, $ax0)) * (min($y1, $ay1) - max($y0, $ay0))}]
                dict set totals $region [expr {[dict get $totals $region] + $sign * $inside}]
                set rest [expr {$rest - $inside}]
            }
        }
    }
    dict set totals outside [expr {[dict get $totals outside] + $sign * $rest}]
}

set regions [dict create]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        dict lappend regions [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set free [dict create outside 0.0]
set cells [dict create outside 0.0]
foreach region [dict keys $regions] {
    dict set free $region 0.0
    dict set cells $region 0.0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    add_area free [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
set sizes [dict create]
set unplaced 0
set scale [expr {$placed_units ? double($dbu) / $placed_units : 1.0}]
dict for {name component} $placed_components {
    lassign $component master status x y orient
    if {![dict exists $sizes $master]} {
        set cell [[ord::get_db] findMaster $master]
        dict set sizes $master [list [$cell isBlock] [$cell getWidth] [$cell getHeight]]
    }
    lassign [dict get $sizes $master] macro width height
    if {$macro} {
        continue
    }
    if {$status eq "UNPLACED"} {
        incr unplaced
        continue
    }
    if {$orient in {E W FE FW}} {
        lassign [list $width $height] height width
    }
    set box [list [expr {$x * $scale}] [expr {$y * $scale}] [expr {$x * $scale + $width}] [expr {$y * $scale + $height}]]
    if {$master eq $tap_master} {
        add_area free $box -1
    } else {
        add_area cells $box 1
    }
}
if {$unplaced} {
    puts "      placement: $unplaced cells not placed, no densities"
} else {
    foreach region [list outside {*}[dict keys $regions]] {
        set cell_area [expr {[dict get $cells $region] / $dbu / $dbu}]
        set row_area [expr {[dict get $free $region] / $dbu / $dbu}]
        puts [format "      placement: density %s %.1f%%, %.1f um2 of cells on %.1f um2 of rows less taps" \
            [expr {$region eq "outside" ? "outside the slice regions" : "of region $region"}] \
            [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}] $cell_area $row_area]
    }
}

# Legalizer displacement
# Each cell that the global placement left movable, from its place there to its legal site
if {[info exists ::env(GLOBAL_PLACE_DEF)] && $::env(GLOBAL_PLACE_DEF) ne ""} {
    set global_def $::env(GLOBAL_PLACE_DEF)
    if {![file readable $global_def] || [catch {read_components $global_def} global]} {
        set global [list "" 0 {}]
    }
    lassign $global global_design global_units global_components
    set compared 0
    set total 0.0
    set largest 0.0
    set largest_cell ""
    set gone 0
    dict for {name component} $global_components {
        lassign $component master status x y
        if {$status ne "PLACED"} {
            continue
        }
        if {![dict exists $placed_components $name]} {
            incr gone
            continue
        }
        lassign [dict get $placed_components $name] placed_master placed_status placed_x placed_y
        if {$placed_status eq "UNPLACED"} {
            incr gone
            continue
        }
        set distance [expr {abs($placed_x * $scale - $x * double($dbu) / $global_units)
            + abs($placed_y * $scale - $y * double($dbu) / $global_units)}]
        set total [expr {$total + $distance}]
        if {$distance > $largest} {
            set largest $distance
            set largest_cell $name
        }
        incr compared
    }
    if {!$global_units || ![dict size $global_components]} {
        verdict 0 "placement: GLOBAL_PLACE_DEF $global_def is unreadable"
    } elseif {!$compared || $global_design ne $placed_design} {
        verdict 0 "placement: $global_def holds no global placement of $placed_design"
    } else {
        puts [format "      placement: legalizer displacement of %d cells, mean %.2f um, largest %.2f um (%s), Manhattan" \
            $compared [expr {$total / $compared / $dbu}] [expr {$largest / $dbu}] $largest_cell]
        if {$gone} {
            puts "      placement: $gone movable cells of the global placement not placed in the placed design"
        }
    }
}

# Pins
# FFT input west, LLR output east, clock, reset and scan south; signals on M1 to M7, supplies on M8 and M9
set sides [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        verdict [expr {[llength $layers] && [lsort -unique $layers] in {M8 M9 {M8 M9}}}] \
            "pins: supply $name on [lsort -unique $layers]"
        continue
    }
    switch -glob -- $name {
        fft_* { set want west }
        llr_* { set want east }
        default { set want south }
    }
    set box [$bterm getBBox]
    lassign [box_um $box] px0 py0 px1 py1
    if {abs($px0 - $dx0) < 0.001} {
        set side west
    } elseif {abs($px1 - $dx1) < 0.001} {
        set side east
    } elseif {abs($py0 - $dy0) < 0.001} {
        set side south
    } elseif {abs($py1 - $dy1) < 0.001} {
        set side north
    } else {
        set side inside
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$side ne $want || [layer_level $layer] > [layer_level M7]} {
        dict lappend sides wrong "$name ($side, $layer)"
    } else {
        dict lappend sides $want $name
    }
}
foreach side {west east south} {
    set count [expr {[dict exists $sides $side] ? [llength [dict get $sides $side]] : 0}]
    puts "      $count signal pins on the $side edge"
}
verdict [expr {![dict exists $sides wrong]}] \
    "pins: every signal pin on its edge and on M1 to M7[expr {[dict exists $sides wrong] ? ": [lrange [dict get $sides wrong] 0 5]" : ""}]"

# Routing layers
# Signal wiring, where there is any yet, stays on M1 to M7.
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach box [[$net getWire] getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [layer_level M7]} {
            incr high_wires
        }
    }
}
verdict [expr {!$high_wires}] "routing: $high_wires signal wires above M7"

# Scan chains
# From scan_in[k] through SI and QN of each scan flop to scan_out[k]; every scan flop on exactly one
# chain with SE on scan_en, no chain ending on a synchronizer stage, and a synchronizer's inner stage
# followed by the next stage only.
# The port that drives a net through buffers and pairs of inverters, or ""
proc driving_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [expr {$inverted ? "" : [[lindex [$net getBTerms] 0] getName]}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$driver getMaster] getName] -> kind]} {
            return ""
        }
        if {[string match *INV $kind]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# A flop whose D and SI are one net may have SE tied low instead, since it takes the same bit in either
# mode; any other tied or foreign SE is a fault.
proc tied_low {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^TIELO} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
# Each SE net is judged once. Before the chains are stitched one net reaches every scan flop, and
# walking its loads again for each flop took the unstitched floorplan over a quarter of an hour.
set scan_flops [dict create]
set enable_faults {}
set tied {}
set enable_nets [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
        set enable [[$inst findITerm SE] getNet]
        set data [[$inst findITerm D] getNet]
        if {$enable ne "NULL" && ![dict exists $enable_nets $enable]} {
            dict set enable_nets $enable [list [tied_low $enable] [driving_port $enable]]
        }
        if {$enable ne "NULL" && [lindex [dict get $enable_nets $enable] 0] && $data ne "NULL"
                && $data eq [[$inst findITerm SI] getNet]} {
            lappend tied [$inst getName]
        } elseif {$enable eq "NULL" || [lindex [dict get $enable_nets $enable] 1] ne "scan_en"} {
            lappend enable_faults [$inst getName]
        }
    }
}
verdict [expr {![llength $enable_faults]}] \
    "scan: [llength $enable_faults] scan flops with SE not driven by scan_en[expr {[llength $enable_faults] ? " ([lrange $enable_faults 0 3])" : ""}]"
verdict 1 "scan: [llength $tied] flops with one net at D and SI and SE tied low[expr {[llength $tied] ? " ([lrange $tied 0 3])" : ""}]"

proc synchronizer {inst} {
    string match {u_reset.*} [string map {\\ {}} [$inst getName]]
}

# The loads of a net outside the synchronizer, scan inputs left out
proc outside_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && ![synchronizer [$iterm getInst]]} {
            incr count
        }
    }
    return $count
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        verdict 0 "scan: chain $chain has no scan_in"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set fault ""
    while {$fault eq ""} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] > 1} {
            set fault "a link feeds [llength $next] scan inputs"
            break
        }
        if {![llength $next]} {
            break
        }
        set flop [lindex $next 0]
        if {[dict get $scan_flops [$flop getName]]} {
            set fault "[$flop getName] is on two chains"
            break
        }
        if {$last ne "" && [synchronizer $last] && ![synchronizer $flop] && ![outside_loads [[$last findITerm QN] getNet]]} {
            set fault "the inner synchronizer stage [$last getName] feeds [$flop getName]"
        }
        dict set scan_flops [$flop getName] 1
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {$fault eq "" && $last ne "" && [synchronizer $last]} {
        set fault "it ends on the synchronizer stage [$last getName]"
    }
    # The end of the chain reaches scan_out[k] directly, or through one buffer or the AND gate with scan_en.
    set reached 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
            set reached 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] ne "" && [regexp {^(BUF|AND2)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    foreach bterm [[$out getNet] getBTerms] {
                        if {[$bterm getName] eq "scan_out\[$chain\]"} {
                            set reached 1
                        }
                    }
                }
            }
        }
    }
    if {$fault eq "" && !$reached} {
        set fault "it does not reach scan_out\[$chain\]"
    }
    verdict [expr {$fault eq "" && $length > 0}] "scan: chain $chain, $length flops[expr {$fault ne "" ? ": $fault" : ""}]"
    lappend lengths $length
}
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
verdict [expr {!$missing && [dict size $scan_flops]}] "scan: $missing of [dict size $scan_flops] scan flops on no chain"
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain
    }
}
verdict [expr {!$plain}] "scan: $plain flops without scan"
if {[llength $lengths]} {
    # Balanced within a few flops, which keeping the synchronizer's stages together may take
    verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 8}] \
        "scan: chain lengths $lengths"
}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: floorplan and scan check, $failures failures"
exit [expr {$failures ? 1 : 0}]
