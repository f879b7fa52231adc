# Floorplan: the level's outline and pins, SRAM rows, keep-outs and taps
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cell area after the scan swap, and the SRAMs
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set area [master_area $master]
    if {[regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
        set area [master_area [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]]
    }
    set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 8} {
    error "floorplan: expected 8 instances of $macro_master, found [llength $macros]"
}
set macro_master_db [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set macro_area [expr {[llength $macros] * [master_area $macro_master_db]}]

# Core
# The outline is the level's, as figures: for mimo_demod fixed at RTL freeze from the synthesized area
# at the starting utilization, with a channel between the SRAM rows, and kept by the speed grade so
# that the SoC takes the block as a drop-in.
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, aspect %.2f, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM rows
# Receive path 0 (h00, h01) stands on the south core edge and path 1 (h10, h11) on the north one.
# The two banks of an entry face each other across a channel: bank 0 mirrored (pins east),
# bank 1 upright (pins west). A pin of the SRAM lies on an M4 track only if the SRAM's y is a
# multiple of the M4 pitch, so the north row is rounded down onto that grid.
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set m4_pitch [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]
set row_y(0) $core_y
set row_y(1) [expr {floor(($core_top - $macro_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set pair_step [expr {2 * $macro_width + $bank_channel + 2 * $macro_halo}]
set first_x [expr {$core_x + ceil($input_strip / $site_width - 1e-6) * $site_width}]
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {u_sram_h([01])([01])_b([01])\.u_macro$} $name -> path transmitter bank]} {
        error "floorplan: $name is not an SRAM of the channel memory"
    }
    set x [expr {$first_x + $transmitter * $pair_step}]
    if {$bank} {
        set x [expr {$x + $macro_width + $bank_channel}]
        set orientation R0
    } else {
        set orientation MY
    }
    place_macro -macro_name $name -location [list $x $row_y($path)] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
set macro_east [expr {$first_x + 2 * $pair_step - 2 * $macro_halo}]

# Keep-outs and taps
# tapcell cuts the rows a halo away from each SRAM, which leaves no rows between the two SRAM rows
# or between the backs of neighbouring pairs.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# FFT input on the west edge, LLR output on the east edge, clock, reset and scan on the south edge
# east of the SRAMs, each where the level's pin file puts it. No later stage moves them.
source $pin_file

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
