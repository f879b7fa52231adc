# Slice placement: a region for each candidate lane and one for the merge and output, registers in
# bit-ordered columns
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc is_register {inst} {
    regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]
}

proc unit_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# A register bit's word and its bit: the last index is the bit, the rest of the name the word. Wide
# flat vectors of the minimum-tracking datapath hold several words of the width that settings give.
proc register_slot {inst} {
    upvar #0 slice_words slice_words
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $name {} name
    if {![regexp {^(.*)\[(\d+)\]$} $name -> word bit]} {
        return [list $name 0]
    }
    set base [lindex [split $word .] end]
    if {[dict exists $slice_words $base]} {
        set width [dict get $slice_words $base]
        return [list "$word\[[expr {$bit / $width}]\]" [expr {$bit % $width}]]
    }
    return [list $word $bit]
}

# The pipeline stage of a word is the number that ends its name; words without one come last.
proc word_stage {word} {
    regsub {\[\d+\]$} $word {} word
    if {[regexp {(\d+)$} [lindex [split $word .] end] -> stage]} {
        return $stage
    }
    return 1000
}

# Columns of a unit's registers: words in pipeline order, each with its bits in order, and the words
# of one stage sharing a column while it has rows for them.
proc unit_columns {insts rows} {
    set words [dict create]
    foreach inst $insts {
        if {[is_register $inst]} {
            lassign [register_slot $inst] word bit
            dict set words $word $bit $inst
        }
    }
    set ordered {}
    dict for {word bits} $words {
        lappend ordered [list [word_stage $word] $word]
    }
    set columns {}
    set column {}
    set stage ""
    foreach entry [lsort -integer -index 0 [lsort -index 1 -dictionary $ordered]] {
        lassign $entry word_stage word
        set bits [lsort -integer [dict keys [dict get $words $word]]]
        if {[llength $bits] > $rows} {
            error "slice placement: $word has more bits than its region has rows"
        }
        if {[llength $column] && ($word_stage ne $stage || [llength $column] + [llength $bits] > $rows)} {
            lappend columns $column
            set column {}
        }
        foreach bit $bits {
            lappend column [dict get $words $word $bit]
        }
        set stage $word_stage
    }
    if {[llength $column]} {
        lappend columns $column
    }
    return $columns
}

# Cells of each unit, found by the module path in their names
set lane_pattern [dict get $slice_units lane]
set merge_pattern [dict get $slice_units merge]
set members [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $lane_pattern $name -> lane]} {
        dict lappend members lane$lane $inst
    } elseif {[regexp $merge_pattern $name]} {
        dict lappend members merge $inst
    }
}
set lanes [lsort -dictionary [lsearch -all -inline [dict keys $members] lane*]]
if {![llength $lanes] || ![dict exists $members merge]} {
    error "slice placement: no lanes or no merge found"
}

# Region sizes
# The merge and the output stand against the east core edge over the full height, beside the LLR
# pins, and the lanes stack north to south on their west side, all as wide as the largest needs. A region holds its cells at the slice
# density, and each column at least its widest register and one site.
set core_rows [expr {[$core dy] / $row_height}]
set lane_rows [expr {$core_rows / [llength $lanes]}]
set tap_width [[[ord::get_db] findMaster $tap_master] getWidth]
set widths [dict create]
dict for {unit insts} $members {
    set rows [expr {$unit eq "merge" ? $core_rows : $lane_rows}]
    set columns [unit_columns $insts $rows]
    set widest 0
    foreach column $columns {
        foreach inst $column {
            set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
        }
    }
    set by_area [expr {[unit_area $insts] / ($slice_density * $rows * [um $row_height])}]
    set by_columns [expr {[llength $columns] * [um [expr {$widest + [$site getWidth]}]] + [um $tap_width]}]
    dict set widths $unit [expr {max($by_area, $by_columns)}]
    dict set unit_rows $unit $rows
    dict set unit_layout $unit $columns
}
set merge_width [dict get $widths merge]
set lane_width 0.0
foreach lane $lanes {
    set lane_width [expr {max($lane_width, [dict get $widths $lane])}]
}

# Everything between the SRAM block and the lanes stays free for preprocessing.
set east [um [$core xMax]]
set macro_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_east [expr {max($macro_east, [um [[$inst getBBox] xMax]] + $macro_halo)}]
    }
}
if {$east - $merge_width - $lane_width < $macro_east} {
    error [format "slice placement: lanes of %.1f um and the merge of %.1f um reach into the SRAM block" \
        $lane_width $merge_width]
}

set boxes [dict create]
dict set boxes merge [list [expr {$east - $merge_width}] [um [$core yMin]] $east [um [$core yMax]]]
set lane_east [expr {$east - $merge_width}]
set index 0
foreach lane $lanes {
    set top [expr {[$core yMax] - $index * $lane_rows * $row_height}]
    dict set boxes $lane [list [expr {$lane_east - $lane_width}] [um [expr {$top - $lane_rows * $row_height}]] \
        $lane_east [um $top]]
    incr index
}

# Rows by their lower edge, with the fixed cells (taps) already in each
set rows [dict create]
foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
}
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# The free site nearest to x, within the region's span from low to high, in the row at y.
proc free_site {y x width low high} {
    upvar #0 rows rows occupied occupied
    if {![dict exists $rows $y]} {
        return ""
    }
    set busy [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    foreach row [dict get $rows $y] {
        set box [$row getBBox]
        set pitch [[$row getSite] getWidth]
        set from [expr {max($low, [$box xMin])}]
        set to [expr {min($high, [$box xMax]) - $width}]
        set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $pitch) * $pitch}]
        for {set step 0} {$step * $pitch <= $high - $low} {incr step} {
            foreach candidate [list [expr {$start + $step * $pitch}] [expr {$start - $step * $pitch}]] {
                if {$candidate < $from || $candidate > $to} {
                    continue
                }
                set clash 0
                foreach span $busy {
                    lassign $span left right
                    if {$candidate < $right && $candidate + $width > $left} {
                        set clash 1
                        break
                    }
                }
                if {!$clash} {
                    return [list $candidate [$row getOrient]]
                }
            }
        }
    }
    return ""
}

# Regions, groups and the register columns, which stay where they are put
dict for {unit insts} $members {
    lassign [dict get $boxes $unit] x0 y0 x1 y1
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $unit]
    foreach inst $insts {
        $group addInst $inst
    }

    set columns [dict get $unit_layout $unit]
    set pitch [expr {($x1 - $x0) / [llength $columns]}]
    set bottom [expr {round($y0 * $dbu)}]
    set placed 0
    set index 0
    foreach column $columns {
        set step [expr {max(1, [dict get $unit_rows $unit] / [llength $column])}]
        set y $bottom
        foreach inst $column {
            set width [[$inst getMaster] getWidth]
            set x [expr {round(($x0 + ($index + 0.5) * $pitch) * $dbu - $width / 2.0)}]
            set spot [free_site $y $x $width [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]
            if {$spot eq ""} {
                error "slice placement: no site for [$inst getName] in $unit"
            }
            lassign $spot x orient
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend occupied $y [list $x [expr {$x + $width}]]
            incr placed
            incr y [expr {$step * $row_height}]
        }
        incr index
    }
    puts [format "slice placement: %s region %.2f %.2f %.2f %.2f, %d cells, %d registers in %d columns" \
        $unit $x0 $y0 $x1 $y1 [llength $insts] $placed [llength $columns]]
}

write_db $results/4_slices.odb
write_def $results/4_slices.def
