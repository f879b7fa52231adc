# Spare cells for the symmetric-LLR patch, as connections for the metal-only patch stage. Each patch
# cell takes the free spare of its kind nearest to the register that it serves. CHECK_DEF is the base
# layout, PATCH_CELLS the derivation's list of cells and PATCH_FILE the connections written.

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

# Names as the netlist writes them, without the DEF's escapes
set instances [dict create]
set free [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict set instances $name $inst
    if {[string match $spare_prefix* $name]} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
set nets [dict create]
foreach net [$block getNets] {
    dict set nets [string map {\\ {}} [$net getName]] $net
}

# A net of the base by its name, or a new net of the patch
proc net_name {name} {
    upvar #0 nets nets
    if {[dict exists $nets $name]} {
        return [[dict get $nets $name] getName]
    }
    if {![string match patch_* $name]} {
        puts "patch map: FAIL, no net $name in the layout"
        exit 1
    }
    return $name
}

set connections {}
set used 0
set distances {}
set list [open $::env(PATCH_CELLS)]
while {[gets $list line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        cell {
            lassign $words -> patch_name kind register
            if {![dict exists $instances $register]} {
                puts "patch map: FAIL, no register $register in the layout"
                exit 1
            }
            set master $kind$spare_flavour
            set candidates [expr {[dict exists $free $master] ? [dict get $free $master] : {}}]
            if {![llength $candidates]} {
                puts "patch map: FAIL, no free spare $master for $patch_name"
                exit 1
            }
            lassign [centre [dict get $instances $register]] x y
            set best ""
            set best_distance Inf
            foreach spare $candidates {
                lassign [centre $spare] spare_x spare_y
                set distance [expr {hypot($spare_x - $x, $spare_y - $y) / $dbu}]
                if {$distance < $best_distance} {
                    set best $spare
                    set best_distance $distance
                }
            }
            dict set free $master [lsearch -all -inline -not -exact $candidates $best]
            foreach connection [lrange $words 4 end] {
                lassign [split $connection =] pin net
                lappend connections "connect [$best getName] $pin [net_name $net]"
            }
            puts [format "patch map: %s on %s, %.1f um from %s" $patch_name [$best getName] $best_distance $register]
            lappend distances $best_distance
            incr used
        }
        move {
            lassign $words -> register pin net
            if {![dict exists $instances $register]} {
                puts "patch map: FAIL, no register $register in the layout"
                exit 1
            }
            lappend connections "connect [[dict get $instances $register] getName] $pin [net_name $net]"
        }
        default {
            puts "patch map: FAIL, unread line: $line"
            exit 1
        }
    }
}
close $list

set out [open $::env(PATCH_FILE) w]
puts $out [join $connections \n]
close $out
set distances [lsort -real $distances]
puts [format "patch map: %d spare cells used, %d connections, distance to the register median %.1f um, largest %.1f um" \
    $used [llength $connections] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
