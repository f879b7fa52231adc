# Technology, libraries and the design of one stage
source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

# Slow corner, where setup is timed
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/$macro_master.lib

# Flops and clock gates stay LVT, and the smallest drives are barred as in synthesis.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDFL*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}

# The design: the netlist for the first stage, else the database of the one before
if {[info exists ::env(NETLIST)]} {
    read_verilog $::env(NETLIST)
    link_design mimo_demod
} else {
    read_db $::env(DATABASE)
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
read_sdc $::env(SDC)

# Wires
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
