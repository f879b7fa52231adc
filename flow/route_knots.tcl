# Knots that the detailed router leaves: a few places with more nets than tracks, which further calls
# of the router only move about. The cells under and beside each marker are spread and legalized, and
# the nets of every cell that moved are routed again.

# Markers of the router's report, the box of each in microns; the report may pad the numbers with
# spaces, as it does for an open
proc route_markers {report} {
    set markers {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
            lappend markers [list $x0 $y0 $x1 $y1]
        }
    }
    close $handle
    return $markers
}

# The nets named in the markers of the router's report
proc marker_nets {report} {
    set names {}
    set handle [open $report]
    foreach {all name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        lappend names $name
    }
    close $handle
    return [lsort -unique $names]
}

# The named nets routed again from scratch, with the router's markers written to the report
proc route_nets_again {names report} {
    lassign [split $::signal_layers -] bottom_layer top_layer
    global_route -start_incremental
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}

# A round that moves no cell, where the cells already stand that far apart, widens the padding and the
# reach for the next.
proc open_route_knots {stage report} {
    lassign [split $::signal_layers -] bottom_layer top_layer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach $::knot_reach
    set padding $::knot_padding
    for {set round 0} {$round < $::knot_rounds} {incr round} {
        set markers [route_markers $report]
        puts "$stage: knots, round $round, [llength $markers] markers"
        if {![llength $markers]} {
            return
        }
        set spread {}
        set locations {}
        foreach inst [$block getInsts] {
            dict set locations [$inst getName] [$inst getLocation]
            if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            set box [$inst getBBox]
            foreach marker $markers {
                lassign $marker x0 y0 x1 y1
                if {[$box xMax] >= ($x0 - $reach) * $dbu && [$box xMin] <= ($x1 + $reach) * $dbu &&
                    [$box yMax] >= ($y0 - $reach) * $dbu && [$box yMin] <= ($y1 + $reach) * $dbu} {
                    lappend spread [$inst getName]
                    break
                }
            }
        }
        global_route -start_incremental
        set_placement_padding -instances [get_cells $spread] -left $padding -right $padding
        detailed_placement
        set_placement_padding -instances [get_cells $spread] -left 0 -right 0
        set moved 0
        set nets {}
        foreach inst [$block getInsts] {
            if {[dict get $locations [$inst getName]] eq [$inst getLocation]} {
                continue
            }
            incr moved
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set nets [$net getName] $net
                }
            }
        }
        puts "$stage: knots, round $round, [llength $spread] cells padded by $padding sites, $moved moved, [dict size $nets] nets routed again"
        if {!$moved} {
            set padding [expr {$padding + $::knot_padding}]
            set reach [expr {$reach + $::knot_reach}]
            continue
        }
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    }
    puts "$stage: knots, [llength [route_markers $report]] markers left after $::knot_rounds rounds"
}
