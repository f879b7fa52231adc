# Finish: filler cells in every gap, supplies joined, the final database, DEF and netlist
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl

filler_placement $filler_masters
global_connect
check_placement

write_db $results/11_final.odb
write_def $results/11_final.def
write_verilog -remove_cells $filler_masters $results/11_final.v

# Timing on extracted wires
# Extraction drops the router's patches, so it comes after the files are written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}
report_design_area
puts [format "finish: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
