# Metal-only patch: connections of a routed layout changed from a list, the changed nets left unrouted
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]

# Edits
# A pin that is connected elsewhere leaves its old net first, and both nets count as touched. Supply
# nets are refused, because their wiring is the grid.
set touched {}
set edits 0
set patch [open $::env(PATCH_FILE)]
set line_number 0
while {[gets $patch line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
        continue
    }
    set where "$::env(PATCH_FILE) line $line_number"
    lassign $words action instance_name pin_name net_name
    if {!($action eq "connect" && [llength $words] == 4) && !($action eq "disconnect" && [llength $words] == 3)} {
        error "eco: $where is neither 'connect INSTANCE PIN NET' nor 'disconnect INSTANCE PIN'"
    }

    set instance [$block findInst $instance_name]
    if {$instance eq "NULL"} {
        error "eco: $where names no instance of the design: $instance_name"
    }
    set iterm [$instance findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: $where: $instance_name ([[$instance getMaster] getName]) has no pin $pin_name"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        error "eco: $where: $instance_name/$pin_name is a supply pin"
    }

    set old_net [$iterm getNet]
    if {$old_net ne "NULL" && [$old_net isSpecial]} {
        error "eco: $where: $instance_name/$pin_name is on the special net [$old_net getName]"
    }
    set net NULL
    if {$action eq "connect"} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            puts "eco: net $net_name created"
        } elseif {[$net isSpecial]} {
            error "eco: $where: $net_name is a special net"
        }
    }

    # Spare cells and their tie nets are dont_touch, which bars any change of their connections, so
    # the mark is lifted for the edit and put back after it.
    set marked {}
    foreach object [list $instance $old_net $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    if {$old_net ne "NULL"} {
        dict set touched [$old_net getName] 1
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set touched $net_name 1
    }
    foreach object $marked {
        $object setDoNotTouch 1
    }
    incr edits
}
close $patch

# Drivers of the touched nets
# A net left without any pin is removed. Any other must have one driver, since the router refuses
# to read a net that is read and not driven.
set names {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        incr [expr {[$iterm isOutputSignal] ? "drivers" : "loads"}]
    }
    foreach bterm [$net getBTerms] {
        incr [expr {[$bterm getIoType] eq "INPUT" ? "drivers" : "loads"}]
    }
    if {$drivers + $loads == 0} {
        odb::dbNet_destroy $net
        puts "eco: net $name removed, no pin is left on it"
        continue
    }
    if {$drivers != 1} {
        error "eco: $name would have $drivers drivers and $loads loads"
    }
    lappend names $name
}

# Wiring of the touched nets
# Every wire and guide of a touched net goes, also where its pins came back as they were, so the
# scratch session routes all of it again.
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
set list [open $::env(PATCH_NETS) w]
puts $list [join $names \n]
close $list
puts "eco: $edits edits touched [llength $names] nets, listed in $::env(PATCH_NETS)"
foreach name $names {
    set net [$block findNet $name]
    puts "eco: $name, [llength [$net getITerms]] cell pins, [llength [$net getBTerms]] ports"
}

check_placement

write_db $results/12_patch.odb
write_def $results/12_patch.def
write_verilog -remove_cells $filler_masters $results/12_patch.v
