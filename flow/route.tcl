# Routing: global route, repair on its wires, antennas, detailed route on the signal layers, and the
# router's last knots opened by spreading the cells under them
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/port_hold.tcl
source flow/slice_groups.tcl
source flow/path_classes.tcl
source flow/route_knots.tcl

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
# moved them about without closing them.
open_route_knots route $results/9_route_drc.rpt
check_routes

write_db $results/9_route.odb
write_def $results/9_route.def
