# Synthesis of mimo_demod: gatesyn tools/synthesis.tcl OUT_DIR SDC INCLUDE_DIR RTL_FILE...
lassign $argv out_dir sdc_file include_dir
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Slow corner, all three flavours; the SRAM last, since the first file sets the units
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
read_lef $platform/lef/fakeram_256x128.lef

# Cells
# DFFHQx4 has no scan twin, so every register maps to DFFHQN and swaps to SDFH after the floorplan.
# The one falling-edge register, the reset synchronizer's second stage, maps to DFFLQNx1 and swaps to
# SDFL. Flops stay LVT. The smallest drives are barred as in the platform, to ease routing. Clock gates
# come only from the RTL, which instantiates ICGx1_ASAP7_75t_R.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}
unset_dont_use ICGx1_ASAP7_75t_R
unset_dont_use DFFLQNx1_ASAP7_75t_L

# Registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimized across the module borders, but each cell keeps its module's path in its name, so
# that the slice placement and the reports can find a unit's cells.
set_keep_hierarchy -all -across
read_rtl -top mimo_demod -include $include_dir {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates (u_cell in every clock_gate) stay, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical *u_cell]

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_cell_usage -flat > $out_dir/synth_cells_flat.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist -flat -paths $out_dir/synth.v
