# Spare cells of a layout by kind, and by unit the distance from each register to the nearest cluster.
# CHECK_DEF is the layout. A layout without spare cells fails.

source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Spares by kind and by cluster, and registers by unit
# A spare's name is the prefix, its group, the cluster's number and the rest.
set counts [dict create]
set areas [dict create]
set members [dict create]
set units [dict create]
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^${spare_prefix}(\[a-z\]+)_(\\d+)_" $name -> group number]} {
        set kind [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr counts $kind
        dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]
        set total_area [expr {$total_area + $area}]
        dict lappend members ${group}_$number [centre $inst]
    } elseif {[regexp {^(SDFH|DFFHQN)} [$master getName]]} {
        set unit [lindex [split $name .] 0]
        dict lappend units $unit [centre $inst]
    }
}

if {![dict size $counts]} {
    puts "spares: FAIL, no cell named $spare_prefix* in $::env(CHECK_DEF)"
    exit 1
}
if {![dict size $units]} {
    puts "spares: FAIL, no registers in $::env(CHECK_DEF)"
    exit 1
}

# Count and area by kind
foreach kind [lsort [dict keys $counts]] {
    puts [format "spares: %-22s %4d cells %7.2f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
set groups [dict create]
foreach cluster [dict keys $members] {
    dict incr groups [lindex [split $cluster _] 0]
}
puts [format "spares: %d cells, %.2f um2, in %d clusters (%s)" [tcl::mathop::+ {*}[dict values $counts]] $total_area \
    [dict size $members] [join [lmap group [lsort [dict keys $groups]] {string cat "$group [dict get $groups $group]"}] {, }]]

# Each cluster stands at the mean of its cells' centres.
set clusters {}
dict for {cluster points} $members {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    lappend clusters [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Distance by unit
# From each register to the nearest cluster, Manhattan, as a patch's wires run
puts [format "spares: %-14s %9s %10s %10s" unit registers "median um" "max um"]
foreach unit [lsort -dictionary [dict keys $units]] {
    set distances {}
    foreach point [dict get $units $unit] {
        lassign $point x y
        set best Inf
        foreach cluster $clusters {
            lassign $cluster cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best} {
                set best $distance
            }
        }
        lappend distances [expr {$best / $dbu}]
    }
    set distances [lsort -real $distances]
    set count [llength $distances]
    set middle [expr {$count / 2}]
    set median [expr {$count % 2 ? [lindex $distances $middle] \
        : ([lindex $distances [expr {$middle - 1}]] + [lindex $distances $middle]) / 2.0}]
    puts [format "spares: %-14s %9d %10.1f %10.1f" $unit $count $median [lindex $distances end]]
}
