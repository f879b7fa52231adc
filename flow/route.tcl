# Routing: global route, repair on its wires, antennas, detailed route on the signal layers, and the
# router's last knots opened by spreading the cells under them
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/port_hold.tcl
source flow/slice_groups.tcl
source flow/path_classes.tcl

# Global route
# The router stops on overflow, after writing the congestion report.
global_route -congestion_report_file $results/9_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: global route, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_path_classes

# Repair on the global routes
# The routes show the merge's long vertical wires longer than placement took them. Buffers there
# brought back overflow at the seam between the lanes and the merge, so setup is repaired by sizes
# and thresholds alone, with a margin for sign-off's extraction, which read about 12 ps worse than
# the router's. Hold buffers follow, and the design is routed again from scratch, which left
# less overflow than an update of the routes.
repair_timing -setup -setup_margin $setup_margin_routed -sequence {size vt_swap}
repair_design -slew_margin $slew_margin_routed
repair_hold_with_port_margin {
    repair_timing -hold -hold_margin $hold_margin
}
puts "route: [join_slice_groups] buffers and inverters join the slice regions"
detailed_placement
global_route -congestion_report_file $results/9_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing

# Slew on the new routes
# Some merge nets come out of the second route longer, over the slew limit, and detailed routing
# adds up to a quarter more (380 ps against the 320 ps limit in run 5). Their few buffers go in with
# that margin, as an update of the routes.
global_route -start_incremental
repair_design -slew_margin 25
puts "route: [join_slice_groups] buffers and inverters join the slice regions"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end
puts [format "route: repaired, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_path_classes

# Antennas
# The kit's LEF has no antenna rules, so this finds nothing here, and it stays for a kit that has.
repair_antennas

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/9_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Knots left by the detailed router
# On mimo_demod at the reset-edge repair the router left 17 markers at five places in the merge, each
# with more nets than tracks over a few large AO222 and OA222 cells, and further calls of the router
# moved them about without closing them. The cells within knot_reach of each marker get knot_padding
# sites on each side, are legalized, and the nets of every cell that moved are routed again.
set knot_reach 1.0
set knot_padding 2
set knot_rounds 3

proc route_markers {report} {
    set markers {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend markers [list $x0 $y0 $x1 $y1]
        }
    }
    close $handle
    return $markers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set round 0} {$round < $knot_rounds} {incr round} {
    set markers [route_markers $results/9_route_drc.rpt]
    puts "route: knots, round $round, [llength $markers] markers"
    if {![llength $markers]} {
        break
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
            if {[$box xMax] >= ($x0 - $knot_reach) * $dbu && [$box xMin] <= ($x1 + $knot_reach) * $dbu &&
                [$box yMax] >= ($y0 - $knot_reach) * $dbu && [$box yMin] <= ($y1 + $knot_reach) * $dbu} {
                lappend spread [$inst getName]
                break
            }
        }
    }
    global_route -start_incremental
    set_placement_padding -instances [get_cells $spread] -left $knot_padding -right $knot_padding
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
    puts "route: knots, round $round, [llength $spread] cells padded, $moved moved, [dict size $nets] nets routed again"
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $results/9_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}
check_routes

write_db $results/9_route.odb
write_def $results/9_route.def
