# Spare cells: clusters of tied-off gates at the registers of the unit groups and on a floor grid
# The spares hold no flops, so none of them joins a scan chain, and the stitch gives every chain as
# many flops as it does without spares. The scan shift check reads those lengths from the stitch log
# as before and needs no change.
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc distance2 {a b} {
    expr {double([lindex $a 0] - [lindex $b 0]) ** 2 + double([lindex $a 1] - [lindex $b 1]) ** 2}
}

proc mean {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

# The point of a list nearest to a point, as its index
proc nearest {point points} {
    set best -1
    set best_distance Inf
    set index 0
    foreach other $points {
        set distance [distance2 $point $other]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Cluster centres over a set of points: seeds spread by farthest point from the one nearest the mean,
# a few rounds of k-means, and each centre then moved onto the nearest of its own points, so that no
# cluster stands in the empty space between two groups of registers.
proc cluster_centres {points count} {
    set count [expr {min($count, [llength $points])}]
    set centres [list [lindex $points [nearest [mean $points] $points]]]
    while {[llength $centres] < $count} {
        set far ""
        set far_distance -1
        foreach point $points {
            set distance [distance2 $point [lindex $centres [nearest $point $centres]]]
            if {$distance > $far_distance} {
                set far $point
                set far_distance $distance
            }
        }
        lappend centres $far
    }

    for {set round 0} {$round < 20} {incr round} {
        set members [dict create]
        foreach point $points {
            dict lappend members [nearest $point $centres] $point
        }
        set moved {}
        for {set index 0} {$index < $count} {incr index} {
            if {[dict exists $members $index]} {
                lappend moved [mean [dict get $members $index]]
            } else {
                lappend moved [lindex $centres $index]
            }
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }

    set placed {}
    dict for {index group} $members {
        lappend placed [lindex $group [nearest [lindex $centres $index] $group]]
    }
    return $placed
}

# Settings
set spare_kinds [dict keys $spare_mix]
foreach kind [concat $spare_kinds $spare_tie] {
    if {[[ord::get_db] findMaster $kind$spare_flavour] eq "NULL"} {
        error "spare cells: the kit has no cell $kind$spare_flavour"
    }
}

# The patch's cells by spare kind, with the margin
set patch_kinds [dict create]
dict for {function count} $spare_patch_cells {
    set kind [lsearch -inline -glob $spare_kinds ${function}x*]
    if {$kind eq ""} {
        error "spare cells: the patch needs $function, which no spare kind provides ($spare_kinds)"
    }
    dict set patch_kinds $kind [list $count [expr {int(ceil($count * (1 + $spare_patch_margin)))}]]
}

# Registers by unit group, at their centres
# A register that global placement left within an SRAM's halo, where there are no rows, is passed over:
# on the first trial a cluster begun at one was legalized in two halves on either side of the SRAM.
# So is one within the edge margin of the core, where the port registers and their buffers stand.
set halo [expr {round($macro_halo * $dbu)}]
set edge [expr {round($spare_edge_margin * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set registers [dict create]
set all_registers {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered [expr {$x < [$core xMin] + $edge || $x > [$core xMax] - $edge
        || $y < [$core yMin] + $edge || $y > [$core yMax] - $edge}]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set covered 1
        }
    }
    if {$covered} {
        continue
    }
    lappend all_registers [list $x $y]
    set name [string map {\\ {}} [$inst getName]]
    foreach {group pattern count} $spare_units {
        if {[regexp $pattern $name]} {
            dict lappend registers $group [list $x $y]
            break
        }
    }
}

# Cluster points
# Unit groups first, then the floor: a grid of about the floor pitch over the core, each point moved
# onto the nearest register, which takes a point on an SRAM into a bank channel, and left out where a
# cluster already stands within half a pitch.
set points {}
foreach {group pattern count} $spare_units {
    if {![dict exists $registers $group]} {
        error "spare cells: no register matches the pattern of group $group ($pattern)"
    }
    foreach point [cluster_centres [dict get $registers $group] $count] {
        lappend points [list $group {*}$point]
    }
}

set pitch [expr {$spare_floor_pitch * $dbu}]
set columns [expr {max(1, round([$core dx] / $pitch))}]
set rows [expr {max(1, round([$core dy] / $pitch))}]
set beside_cluster 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set point [list [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
            [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]]
        set point [lindex $all_registers [nearest $point $all_registers]]
        set taken [lmap entry $points {lrange $entry 1 2}]
        if {[distance2 $point [lindex $taken [nearest $point $taken]]] < ($pitch / 2) ** 2} {
            incr beside_cluster
            continue
        }
        lappend points [list floor {*}$point]
    }
}

# Slice regions by their box, with the group whose cells the legalizer keeps inside
set regions {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    foreach box [$region getBoundaries] {
        lappend regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Clusters
# Each cluster gets the mix, and those of the patch's group their share of the patch on top, with one
# tie cell that holds every input low. Outputs stay open. The cells start side by side on the point,
# for the legalizer to spread onto free sites.
set patch_clusters [llength [lsearch -all -index 0 $points $spare_patch_group]]
if {[dict size $patch_kinds] && !$patch_clusters} {
    error "spare cells: a patch is planned, but group $spare_patch_group has no cluster"
}
set per_row 8
set index [dict create]
set spares {}
set tie_nets {}
set clusters [dict create]
set cluster_insts [dict create]
foreach point $points {
    lassign $point group x y
    dict incr index $group
    set number [dict get $index $group]
    set name $spare_prefix${group}_$number

    set cells $spare_mix
    if {$group eq $spare_patch_group} {
        dict for {kind count} $patch_kinds {
            dict incr cells $kind [expr {int(ceil(double([lindex $count 1]) / $patch_clusters))}]
        }
    }

    # Tie cell and its net
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie$spare_flavour] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $low
        }
    }
    lappend tie_nets ${name}_low

    # Gates, every input on the tie
    set insts [list $tie]
    dict for {kind count} $cells {
        set master [[ord::get_db] findMaster $kind$spare_flavour]
        for {set copy 1} {$copy <= $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$copy]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            lappend insts $inst
        }
    }

    # Slice region that holds the point, if any
    set cluster_group ""
    foreach region $regions {
        lassign $region region_group x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set cluster_group $region_group
            break
        }
    }

    # Rows of eight centred on the point
    set row_count [expr {([llength $insts] + $per_row - 1) / $per_row}]
    set bottom [expr {$y - $row_count * $row_height / 2}]
    for {set first 0} {$first < [llength $insts]} {incr first $per_row} {
        set row_insts [lrange $insts $first [expr {$first + $per_row - 1}]]
        set width 0
        foreach inst $row_insts {
            incr width [[$inst getMaster] getWidth]
        }
        set left [expr {round($x - $width / 2.0)}]
        foreach inst $row_insts {
            $inst setLocation $left [expr {round($bottom)}]
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
            if {$cluster_group ne ""} {
                $cluster_group addInst $inst
            }
        }
        set bottom [expr {$bottom + $row_height}]
    }
    lappend spares {*}$insts
    dict set cluster_insts $name $insts
    dict lappend clusters $group [expr {$cluster_group eq "" ? "-" : [$cluster_group getName]}]
}
global_connect

# Kept as they are by every later repair
set_dont_touch [lmap inst $spares {$inst getName}]
set_dont_touch $tie_nets

# Legal sites for every cell
detailed_placement

write_db $results/5_spare_cells.odb
write_def $results/5_spare_cells.def

# Report
set counts [dict create]
set patch_held [dict create]
foreach inst $spares {
    set kind [[$inst getMaster] getName]
    dict incr counts $kind
    if {[string match $spare_prefix${spare_patch_group}_* [$inst getName]]} {
        dict incr patch_held $kind
    }
}
set total_area 0.0
foreach kind [lsort [dict keys $counts]] {
    set master [[ord::get_db] findMaster $kind]
    set area [expr {[dict get $counts $kind] * [um [$master getWidth]] * [um [$master getHeight]]}]
    set total_area [expr {$total_area + $area}]
    puts [format "spare cells: %-22s %4d cells %7.2f um2" $kind [dict get $counts $kind] $area]
}
puts [format "spare cells: %d cells, %.2f um2, in %d clusters" [llength $spares] $total_area [llength $points]]

dict for {group regions_of} $clusters {
    set inside [lsort -unique [lsearch -all -inline -not $regions_of -]]
    set where [expr {[llength $inside] ? ", in region [join $inside {, }]" : ""}]
    if {$group eq "floor"} {
        set at "on a grid of $columns by $rows, less $beside_cluster points beside another cluster"
    } else {
        set at "at [llength [dict get $registers $group]] registers"
    }
    puts "spare cells: $group [llength $regions_of] clusters $at$where"
}

dict for {kind count} $patch_kinds {
    lassign $count planned needed
    puts [format "spare cells: %s %d in group %s for a patch of %d, %d with the margin of %.0f%%" \
        $kind [dict get $patch_held $kind$spare_flavour] $spare_patch_group $planned $needed [expr {100 * $spare_patch_margin}]]
}

# Size of the largest cluster once legal, from its cells' boxes
set largest 0
set largest_name ""
dict for {name insts} $cluster_insts {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set size [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$size > $largest} {
        set largest $size
        set largest_name $name
    }
}
puts [format "spare cells: every cluster within %.2f um square after legalizing (%s)" [um $largest] $largest_name]
