# The compact derivative with a channel of 58 rows (15.66 um) between its SRAM rows, for a floorplan
# check that must fail on the row gap
source flow/levels/mimo_demod_compact.tcl

lassign $die_size die_width die_height
set die_size [list $die_width [format %.3f [expr {$die_height + 58 * 0.27}]]]
