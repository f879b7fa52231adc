# Buffers and inverters into the slice regions of the cells they serve

# The legalizer keeps cells of no group out of the slice regions, so a port buffer, a repair buffer
# or a clock buffer of a lane or the merge would stand west of all of them, and its wires would cross
# the lanes. Such a cell joins a region's group when at least half of the cells on its nets are in
# that group and no other group has as many; chains of them join over a few rounds.
proc join_slice_groups {} {
    set block [ord::get_db_block]
    set group_of [dict create]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            dict set group_of $inst $group
        }
    }
    set candidates {}
    foreach inst [$block getInsts] {
        if {![dict exists $group_of $inst] && ![$inst isFixed] && [[$inst getMaster] getType] eq "CORE"
                && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            lappend candidates $inst
        }
    }

    set joined 0
    for {set round 0} {$round < 8} {incr round} {
        set changed 0
        set rest {}
        foreach inst $candidates {
            set votes [dict create]
            set cells 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    incr cells
                    if {[dict exists $group_of $neighbour]} {
                        dict incr votes [dict get $group_of $neighbour]
                    }
                }
            }
            set best ""
            set best_votes 0
            set tied 0
            dict for {group count} $votes {
                if {$count > $best_votes} {
                    set best $group
                    set best_votes $count
                    set tied 0
                } elseif {$count == $best_votes} {
                    set tied 1
                }
            }
            if {$best ne "" && !$tied && 2 * $best_votes >= $cells} {
                $best addInst $inst
                dict set group_of $inst $best
                incr changed
            } else {
                lappend rest $inst
            }
        }
        set candidates $rest
        incr joined $changed
        if {!$changed} {
            break
        }
    }
    return $joined
}
