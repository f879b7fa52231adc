# Routing of a patch's nets in a scratch session from the DEF, with every other net held as it is.
# Given PATCH_FINAL, the session only reads the spliced DEF and writes the final database and netlist.
source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_def $::env(DEF)
set block [ord::get_db_block]

# Final files
# The DEF itself stays as the splice wrote it, since a DEF written here lists the members of each
# placement group in reverse order.
if {[info exists ::env(PATCH_FINAL)]} {
    write_db $::env(PATCH_FINAL).odb
    write_verilog -remove_cells $filler_masters $::env(PATCH_FINAL).v
    puts "finish: [file tail $::env(PATCH_FINAL)].odb and .v written from [file tail $::env(DEF)]"
    return
}

# Patch nets
set patch_nets {}
set list [open $::env(PATCH_NETS)]
foreach name [regexp -all -inline {\S+} [read $list]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route: $name of $::env(PATCH_NETS) is not in the DEF"
    }
    if {[$net getWire] ne "NULL"} {
        error "route: $name still has wiring"
    }
    dict set patch_nets $name $net
}
close $list

# Shapes of a regular wire, as rectangles and vias at their origins
proc wire_shapes {wire} {
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    set shapes {}
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list $via {*}[$shape getViaXY]]
        } else {
            lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# The same shapes with layers and vias by name
proc shape_names {shapes} {
    lmap shape $shapes {
        lreplace $shape 0 0 [[lindex $shape 0] getName]
    }
}

# Shapes of a special wire in the same form
proc special_shapes {swire} {
    set shapes {}
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lappend shapes [list $via {*}[$box getViaXY]]
        } else {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# Held nets
# The router reroutes or pushes aside any regular wire, clock trunks included, whatever its wire type.
# Each other signal net therefore becomes special, with every shape of its wiring as a special wire,
# and its regular wire is detached until the route is done. Nets without wiring are made special too,
# so that nothing else is routed.
set special {}
set held {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [wire_shapes $wire]
        foreach shape $shapes {
            odb::dbSBox_create $swire {*}$shape NONE
        }
        incr held_shapes [llength $shapes]
        $wire detach
        lappend held $net $wire [shape_names $shapes]
    }
    $net setSpecial
    lappend special $net
}
puts "route: [llength $special] nets held as special nets, [expr {[llength $held] / 3}] of them with $held_shapes shapes"

# Route of the patch nets
# The session reads no Liberty or constraints, so both routers run without timing. The patch nets are
# short, and their paths are timed on the final layout.
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $results/13_held_congestion.rpt -critical_nets_percentage 0 -verbose
detailed_route -output_drc $results/13_held_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -no_timing

# Violations that the router leaves, counted from its markers
proc router_violations {} {
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category eq "NULL"} {
        error "route: the router left no DRC markers to count"
    }
    return [$category getMarkerCount]
}
set violations [router_violations]
puts "route: $violations violations after detailed routing of the patch nets"

# Held nets back as they were
# Each special wire must still hold exactly the shapes of the regular wire that it stands for.
set moved {}
foreach {net wire names} $held {
    set shapes {}
    foreach swire [$net getSWires] {
        lappend shapes {*}[special_shapes $swire]
    }
    if {[shape_names $shapes] ne $names} {
        lappend moved [$net getName]
    }
    $net destroySWires
    $wire attach $net
}
foreach net $special {
    $net clearSpecial
}
if {[llength $moved]} {
    error "route: the wiring of [llength $moved] held nets changed, among them [lrange $moved 0 9]"
}
puts "route: every held net has its wiring as before"

# Violations of the whole layout
detailed_route -check_only
set layout_violations [router_violations]
puts "route: $layout_violations violations in the whole layout"

# Patch nets routed
set unrouted {}
dict for {name net} $patch_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "route: no wiring on [join $unrouted {, }]"
}
if {$violations || $layout_violations} {
    error "route: violations are left"
}

write_def $results/13_held_route.def
