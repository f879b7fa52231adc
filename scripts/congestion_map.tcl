# Routing congestion of a placed design after global routing, as a picture for the run records
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

set_routing_layers -signal M1-M7 -clock M4-M7
global_route -allow_congestion
save_image -width $::env(LAYOUT_WIDTH) \
    -display_option {Heat\ Maps/Routing\ Congestion true} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(LAYOUT_PNG)

# Tightest spots
# The heat map's cells, averaged over windows of 10 um, and the share of the die whose cells are full
set csv [file rootname $::env(LAYOUT_PNG)].csv
if {[info exists ::env(CONGESTION_CSV)]} {
    set csv $::env(CONGESTION_CSV)
}
gui::dump_heatmap Routing $csv
set in [open $csv]
gets $in header
set total 0.0
set full 0.0
set sum {}
set count {}
while {[gets $in line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set total [expr {$total + $area}]
    if {$value >= 99.99} {
        set full [expr {$full + $area}]
    }
    set key [expr {int($x0 / 10)}],[expr {int($y0 / 10)}]
    dict incr count $key
    dict set sum $key [expr {([dict exists $sum $key] ? [dict get $sum $key] : 0.0) + $value}]
}
close $in
file delete $csv
if {$total == 0.0} {
    error "congestion map: the heat map holds no cells"
}
set windows {}
dict for {key value} $sum {
    lappend windows [list [expr {$value / [dict get $count $key]}] $key]
}
puts [format "congestion: %.2f%% of the die in full cells of the heat map" [expr {100.0 * $full / $total}]]
foreach window [lrange [lsort -real -decreasing -index 0 $windows] 0 4] {
    lassign $window value key
    lassign [split $key ,] column row
    puts [format "congestion: %.1f%% in the 10 um window at (%d, %d) um" $value [expr {10 * $column}] [expr {10 * $row}]]
}
