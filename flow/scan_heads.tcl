# Heads of scan chains that the RTL wires itself. No scan flop of the kit has an asynchronous clear, so
# the RTL selects the scan input of such a flop from scan_in[k] with scan_en, and the flop heads chain k.
# chain_head gives the flops whose D the net reaches forward through logic (buffers, the scan mux and
# the next-state logic), which must be one such flop or none.
proc chain_head {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set seen [dict create [$net getName] 1]
    set frontier [list $net]
    set heads {}
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[regexp {^(DFF|SDF)} [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend heads $inst
                    }
                    continue
                }
                if {[$master isBlock] || [regexp {^(ICG|DHL|DLL)} [$master getName]]} {
                    continue
                }
                foreach out [$inst getITerms] {
                    set load [$out getNet]
                    if {[$out isOutputSignal] && $load ne "NULL" && ![dict exists $seen [$load getName]]} {
                        dict set seen [$load getName] 1
                        lappend next $load
                    }
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $heads]
}

# The head of chain k as an instance, or "" where the chain has none; an error where scan_in[k] reaches
# more than one flop, or a flop that has a scan twin.
proc scan_head {block chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        error "scan heads: no port scan_in\[$chain\]"
    }
    set heads [chain_head [$port getNet]]
    if {[llength $heads] > 1} {
        error "scan heads: scan_in\[$chain\] reaches [llength $heads] flops ([lmap inst $heads {$inst getName}])"
    }
    if {![llength $heads]} {
        return ""
    }
    set head [lindex $heads 0]
    if {![regexp {^DFFASRHQN} [[$head getMaster] getName]]} {
        error "scan heads: scan_in\[$chain\] reaches [$head getName], a [[$head getMaster] getName], which has a scan twin"
    }
    return $head
}
