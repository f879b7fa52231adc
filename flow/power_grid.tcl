# Power grid: M1 and M2 rails, straps on M5 to M7, M8 and M9 straps as the block's supply pins
source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps cross the SRAMs' M4 supply pins. A strap that straddles the end of such a pin leaves no
# room for a via, so the offset is the first one at which no strap pair covers a pin end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_width 0.12
set strap_spacing 0.072
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set pin_ends {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [[$inst findITerm VDD] getBBox]
        lappend pin_ends [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
    }
}
set m5_pitch [expr {double([[[[ord::get_db] getTech] findLayer M5] getPitch]) / $dbu}]
for {set m5_offset 0.3} {$m5_offset < $strap_pitch_m5} {set m5_offset [expr {$m5_offset + $m5_pitch}]} {
    set clear 1
    foreach end $pin_ends {
        set phase [expr {fmod($end - $core_x - $m5_offset + 100 * $strap_pitch_m5, $strap_pitch_m5)}]
        if {$phase < $pair_width + 0.05 || $phase > $strap_pitch_m5 - 0.05} {
            set clear 0
            break
        }
    }
    if {$clear} {
        break
    }
}
puts [format "power grid: M5 straps from %.3f um" $m5_offset]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch_m5 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch_m7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $supply_width -spacing 1.6 -pitch $supply_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $supply_width -spacing 1.6 -pitch $supply_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default vias break the spacing rules above M6, so these two levels get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their supply pins run on M4 across the macro, under the core grid's M5 straps
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $results/3_power_grid.odb
write_def $results/3_power_grid.def
