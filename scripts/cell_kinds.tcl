# Cells of a layout by the step that added them, against the synthesized netlist. CHECK_DEF is the
# layout, SYNTH_NETLIST the synthesis result.

source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_def $::env(CHECK_DEF)

# Synthesized cell count
set synthesized 0
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+[A-Za-z]\w*_ASAP7_75t_[LRS]+\s} $line]} {
        incr synthesized
    }
}
close $netlist
if {$synthesized == 0} {
    error "cell kinds: no cells read from $::env(SYNTH_NETLIST)"
}

# Instance names that the layout steps give their cells
# A name that matches none of these is taken as a synthesized cell.
set kinds {
    {taps and end caps}             {master TAPCELL_*}
    {clock tree}                    {name {clkbuf_* clkload* u_memory_u_sram_*}}
    {hold repair}                   {name hold*}
    {setup repair}                  {name {rebuffer* split* clone* gate_clone*}}
    {slew and load repair}          {name {load_slew* wire* max_cap* max_length*}}
    {port buffers}                  {name {input* output*}}
    {scan}                          {name scan_*}
}

set counts [dict create]
set fillers 0
set macros 0
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
        incr fillers
        continue
    }
    incr total
    set name [$inst getName]
    set kind synthesized
    foreach {label rule} $kinds {
        lassign $rule what patterns
        set subject [expr {$what eq "master" ? $master_name : $name}]
        foreach pattern $patterns {
            if {[string match $pattern $subject]} {
                set kind $label
                break
            }
        }
        if {$kind ne "synthesized"} {
            break
        }
    }
    dict incr counts $kind
}

# Report
set kept [expr {[dict exists $counts synthesized] ? [dict get $counts synthesized] : 0}]
puts [format "cell kinds: %d standard cells in %s, %d synthesized (%d kept), %d SRAMs, %d fillers and decaps left out" \
    $total $::env(CHECK_DEF) $synthesized $kept $macros $fillers]
puts [format "cell kinds: %-24s %7d  %5.1f%%" "synthesized, kept" $kept [expr {100.0 * $kept / $synthesized}]]
puts [format "cell kinds: %-24s %7d  %5.1f%%" "synthesized, removed" [expr {$synthesized - $kept}] \
    [expr {100.0 * ($synthesized - $kept) / $synthesized}]]
foreach {label rule} $kinds {
    set count [expr {[dict exists $counts $label] ? [dict get $counts $label] : 0}]
    puts [format "cell kinds: %-24s %7d  %5.1f%%" $label $count [expr {100.0 * $count / $synthesized}]]
}
