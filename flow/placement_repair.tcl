# Placement repair: port buffers, slew and load, then setup at the slow corner
source flow/setup.tcl
source flow/slice_groups.tcl

# Port buffers
buffer_ports
puts "placement repair: [join_slice_groups] buffers and inverters join the slice regions"
detailed_placement
estimate_parasitics -placement

# Slew, load and setup
repair_design
repair_timing -setup -setup_margin $setup_margin_placed
puts "placement repair: [join_slice_groups] buffers and inverters join the slice regions"
detailed_placement
estimate_parasitics -placement

# Buffers that moved into a region can leave long wires at their inputs (the scan_en tree most), so
# slew and load are repaired once more.
repair_design
puts "placement repair: [join_slice_groups] buffers and inverters join the slice regions"
detailed_placement
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format end
report_design_area
puts [format "placement repair: worst setup slack %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_db $results/7_repaired.odb
write_def $results/7_repaired.def
