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

# Corners: the slow one, where setup is timed, and from the clock tree on the fast one too, for
# hold. A stage names them in corners before it sources this file. The SRAM has a typical view only,
# which serves both.
if {![info exists corners]} {
    set corners slow
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
# The fast SIMPLE_RVT view also stands under a second name, so each group is read by its release.
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavour {LVT RVT SLVT} {
        dict for {group release} $releases {
            read_liberty {*}$scene [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release.lib*]
        }
    }
    read_liberty {*}$scene $lib_dir/$macro_master.lib
}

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
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Wires
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
