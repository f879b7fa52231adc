# SLVT share of mimo_demod's cells against the leakage budget: CHECK_DEF is the design to count, and
# VT_SHARE_MAX, where given, replaces the limit from the flow's settings.

source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_def $::env(CHECK_DEF)

set limit [expr {[info exists ::env(VT_SHARE_MAX)] ? $::env(VT_SHARE_MAX) : $slvt_share_max}]

# Cells by flavour
# Every standard cell counts but fillers, decaps and taps, which have no threshold of their own.
set counts [dict create L 0 R 0 SL 0]
set total 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counts $flavour
    incr total
}

set failures 0
foreach {flavour name} {L LVT R RVT SL SLVT} {
    set count [dict get $counts $flavour]
    puts [format "      %-4s %7d cells, %5.1f%%" $name $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
if {[llength $unknown]} {
    puts "FAIL  [llength $unknown] cells of no known flavour ([lrange [lsort -unique $unknown] 0 4])"
    incr failures
}
if {!$total} {
    puts "FAIL  no standard cells in $::env(CHECK_DEF)"
    incr failures
} else {
    set share [expr {double([dict get $counts SL]) / $total}]
    set text [format "SLVT share %.2f%% of %d cells, limit %.2f%%" [expr {100 * $share}] $total [expr {100 * $limit}]]
    if {$share <= $limit} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: threshold voltage check, $failures failures"
exit [expr {$failures ? 1 : 0}]
