# The patch's logic on the synthesis netlist of 1.0, which the ECO's layout is proven equal to
source flow/setup.tcl
source eco/settings.tcl
source eco/edits.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set added {}
set removed {}

remove_transfer
control_nets
foreach sram [srams] {
    gate_sram $sram $wrapper_gate_master {} {}
}

write_verilog $results/synth_patched.v
