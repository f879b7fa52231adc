# Fillers in the gaps that the ECO left, supplies joined, the final database, DEF and netlist. Timing
# was reported after the ECO's routes, and fillers change none of it.
set ::clock_tree_built 1
source flow/setup.tcl

filler_placement $filler_masters
global_connect
check_placement

write_db $results/13_final.odb
write_def $results/13_final.def
write_verilog -remove_cells $filler_masters $results/13_final.v
