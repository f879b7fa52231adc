# Worst setup path of each class of the plan's budget table, at the slow corner

proc class_worst {label args} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        puts [format "path class: %-24s no path" $label]
        return
    }
    set end [lindex $ends 0]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    puts [format "path class: %-24s %8.1f ps  %s -> %s" $label [get_property $end slack] $from $to]
}

proc report_path_classes {} {
    set srams [get_cells -hierarchical * -filter "ref_name == fakeram_256x128"]
    set flops [get_cells -hierarchical * -filter "ref_name =~ *DF*"]
    set sram_gates {}
    foreach sram $srams {
        lappend sram_gates [regsub {u_macro$} [get_full_name $sram] {u_gate.u_cell}]
    }
    class_worst llr_ready -from [get_ports llr_ready]
    class_worst "outputs llr_*" -to [get_ports {llr_valid llr_data[*] llr_tag[*]}]
    class_worst "fft_* inputs" -from [get_ports {fft_valid fft_data[*] fft_tag[*]}]
    class_worst fft_ready -to [get_ports fft_ready]
    class_worst "register to register" -from [get_pins -of_objects $flops -filter "name == CLK"] \
        -to [get_pins -of_objects $flops -filter "direction == input && name != CLK"]
    class_worst "SRAM read" -from [get_pins -of_objects $srams -filter "name == clk"]
    class_worst "SRAM input" -to [get_pins -of_objects $srams -filter "direction == input && name != clk"]
    class_worst "SRAM gate enable" -to [get_pins [lmap gate $sram_gates {expr {"$gate/ENA"}}]]
    class_worst "scan ports" -from [get_ports {scan_en scan_in[*]}]
    class_worst "scan outputs" -to [get_ports {scan_out[*]}]
}
