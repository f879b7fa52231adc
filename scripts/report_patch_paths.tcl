# Timing of the LLR registers' inputs, which the symmetric-LLR patch changes, at one corner in the
# functional mode. CHECK_DEF is the layout, SDC the constraints and CHECK_CORNER slow or fast; bit 0 of
# each LLR takes the patch's output, and bits 1 to 5 feed its gates as well.

source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CHECK_CORNER)
set process [dict get {slow SS fast FF} $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {LVT RVT SLVT} {
    dict for {group release} $releases {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release.lib*]
    }
}
read_liberty $lib_dir/$macro_master.lib
read_def $::env(CHECK_DEF)

source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Slack at each LLR register's input, bit 0 apart from the rest
set worst {}
foreach pin [get_pins -quiet {u_merge.g_path[*].llr[*]$_DFFE_PP_/D}] {
    regexp {llr\[(\d+)\]} [get_full_name $pin] -> bit
    set group [expr {$bit % 6 == 0 ? "bit 0" : "bits 1 to 5"}]
    foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {![dict exists $worst "$group $check"] || $slack < [lindex [dict get $worst "$group $check"] 0]} {
            dict set worst "$group $check" [list $slack [get_full_name $pin]]
        }
    }
}
if {[dict size $worst] != 4} {
    puts "patch paths: FAIL, no LLR register inputs found in $::env(CHECK_DEF)"
    exit 1
}
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack name
    puts [format "patch paths: %s %-17s %+7.1f ps at %s" $corner $key $slack $name]
}
report_checks -through [get_pins -quiet {u_merge.g_path[*].llr[*]$_DFFE_PP_/D}] -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
