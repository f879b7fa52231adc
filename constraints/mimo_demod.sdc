# mimo_demod constraints in ps and fF, for the modes func and shift

# Sign-off names the mode. The layout flow names none and times the functional clock with scan_en
# left free, so that the scan paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} else {
    set mode layout
}
if {$mode ni {func shift layout}} {
    error "mimo_demod.sdc: unknown mode $mode"
}

# Clock
# The 1,100 MHz grade: 909 ps in operation, shift at 100 MHz
set period [expr {$mode eq "shift" ? 10000.0 : 909.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own arcs take a wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test mode
# Shift leaves scan_en free, so that its own paths and both the data and the scan input of every flop
# are timed on the shift clock.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# FFT input, west edge
set fft_inputs [get_ports {fft_valid fft_data[*] fft_tag[*]}]
set_input_delay {*}$outside -max 450 $fft_inputs
set_input_delay {*}$outside -min 0 $fft_inputs
set_output_delay {*}$outside -max 450 [get_ports fft_ready]
set_output_delay {*}$outside -min 0 [get_ports fft_ready]

# LLR output, east edge
set_input_delay {*}$outside -max 650 [get_ports llr_ready]
set_input_delay {*}$outside -min 0 [get_ports llr_ready]
set llr_outputs [get_ports {llr_valid llr_data[*] llr_tag[*]}]
set_output_delay {*}$outside -max 650 $llr_outputs
set_output_delay {*}$outside -min 0 $llr_outputs

# Scan, south edge, with 40% of the period on each side in every mode
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en switches only between shift and capture, at the shift rate. The layout times it free on the
# functional clock, so its paths get the ten cycles of the shift period and keep their hold check at
# the launching edge.
if {$mode eq "layout"} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Reset
# rst_n is asynchronous and reaches only the synchronizer in u_reset, so its paths have a bound of one
# period in place of a budget and no hold check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
