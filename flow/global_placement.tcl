# Global placement around the SRAMs and the slice registers
source flow/setup.tcl

global_placement -timing_driven -density $place_density

write_db $results/5_global_place.odb
write_def $results/5_global_place.def
