# Worst path of each of the plan's classes on the final layout at SS, with the views' parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set views $::env(VIEWS)
set macro_master fakeram_256x128

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {LVT RVT SLVT} {
    dict for {group release} $releases {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_$release.lib*]
    }
}
read_liberty $lib_dir/$macro_master.lib
read_def $::env(CHECK_DEF)
read_spef $views/mimo_demod_SS.spef
read_sdc $views/mimo_demod.func.sdc

source flow/path_classes.tcl
report_path_classes
report_checks -path_delay max -from [get_ports llr_ready] -format full_clock_expanded -fields {fanout cap slew} -digits 1
