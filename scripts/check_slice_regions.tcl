# Slice regions of mimo_demod: every lane and merge register lies inside the region of its unit.
# CHECK_DEF is the design to check, and SLICE_REPORT, where given, gets every such register with its
# region and place.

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

# Regions as the slice placement made them, one box each
set regions [dict create]
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1} {
        verdict 0 "region [$region getName] has [llength $boxes] boxes"
        continue
    }
    set box [lindex $boxes 0]
    dict set regions [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Registers of the lanes and the merge, by the module path in their names
set lane_pattern [dict get $slice_units lane]
set merge_pattern [dict get $slice_units merge]
set lines {}
set counts [dict create]
set outside {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $lane_pattern $name -> lane]} {
        set unit lane$lane
    } elseif {[regexp $merge_pattern $name]} {
        set unit merge
    } else {
        continue
    }
    set box [$inst getBBox]
    set place [format "%.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    if {![dict exists $regions $unit]} {
        set state "no region"
    } else {
        lassign [dict get $regions $unit] x0 y0 x1 y1
        set inside [expr {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1}]
        set state [expr {$inside ? "inside" : "outside"}]
    }
    lappend lines "$name $unit $place $state"
    dict incr counts "$unit $state"
    if {$state ne "inside"} {
        lappend outside "$name ($unit, $state, at $place)"
    }
}

if {[info exists ::env(SLICE_REPORT)]} {
    set file [open $::env(SLICE_REPORT) w]
    puts $file "# register region x_um y_um state"
    puts $file [join [lsort $lines] \n]
    close $file
    puts "      [llength $lines] registers listed in $::env(SLICE_REPORT)"
} else {
    puts [join [lsort $lines] \n]
}

dict for {unit box} $regions {
    lassign $box x0 y0 x1 y1
    set inside [expr {[dict exists $counts "$unit inside"] ? [dict get $counts "$unit inside"] : 0}]
    set missed [expr {[dict exists $counts "$unit outside"] ? [dict get $counts "$unit outside"] : 0}]
    verdict [expr {$inside > 0 && !$missed}] [format "region %s (%.2f %.2f %.2f %.2f um): %d registers inside, %d outside" \
        $unit [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        $inside $missed]
}
set units [lsort -unique [lmap line $lines {lindex $line 1}]]
verdict [expr {[llength $units] >= 2 && "merge" in $units}] "units with slice registers: $units"
verdict [expr {![llength $outside]}] \
    "[llength $outside] of [llength $lines] slice registers outside their region[expr {[llength $outside] ? ": [join [lrange $outside 0 4] {, }]" : ""}]"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: slice region check, $failures failures"
exit [expr {$failures ? 1 : 0}]
