# Outline and pins of an abstract against a reference abstract
# Usage: tclsh scripts/compare_lef.tcl [-size WIDTH HEIGHT [-along EDGE,...]] REFERENCE.lef LEF

set size ""
set along {}
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option]
    switch -- $option {
        -size { set argv [lassign $argv width height]; set size [list $width $height] }
        -along { set argv [lassign $argv edges]; set along [split $edges ,] }
        default { puts "FAIL  compare lef: unknown option $option"; exit 1 }
    }
}
if {[llength $argv] != 2} {
    puts "FAIL  compare lef: expected REFERENCE.lef LEF after the options, got $argv"
    exit 1
}
lassign $argv reference_file lef_file
foreach edge $along {
    if {$edge ni {west east south north}} {
        puts "FAIL  compare lef: -along names $edge, which is no edge"
        exit 1
    }
}
foreach value $size {
    if {![string is double -strict $value] || $value <= 0} {
        puts "FAIL  compare lef: -size takes a width and a height in microns, not $size"
        exit 1
    }
}
if {[llength $along] && $size eq ""} {
    puts "FAIL  compare lef: -along needs -size"
    exit 1
}

# Outline and pin shapes of the first macro of a LEF
proc read_abstract {file} {
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    set abstract [dict create size "" pins [dict create]]
    set pin ""
    set layer ""
    set in_macro 0
    foreach line $lines {
        set words [string map {; ""} [string trim $line]]
        switch -glob -- $line {
            "MACRO *" { set in_macro 1 }
            "  SIZE *" { dict set abstract size [lrange $words 1 end] }
            "  PIN *" { set pin [lindex $words 1]; dict set abstract pins $pin {} }
            "  END *" {
                if {$pin ne "" && [lindex $words 1] eq $pin} {
                    set pin ""
                }
            }
            default {
                if {$pin eq ""} {
                    continue
                }
                switch -- [lindex $words 0] {
                    DIRECTION - USE { set item [lrange $words 0 1] }
                    LAYER { set layer [lindex $words 1]; continue }
                    RECT { set item [list $layer {*}[lmap value [lrange $words 1 4] {format %.3f $value}]] }
                    default { continue }
                }
                dict set abstract pins $pin [concat [dict get $abstract pins $pin] [list $item]]
            }
        }
    }
    if {!$in_macro || [dict get $abstract size] eq ""} {
        error "compare lef: no macro with a SIZE in $file"
    }
    return $abstract
}

set reference [read_abstract $reference_file]
set candidate [read_abstract $lef_file]
set failures 0
proc verdict {ok text} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
    if {!$ok} {
        incr failures
    }
}

proc count {number noun} {
    return "$number $noun[expr {$number == 1 ? "" : "s"}]"
}

proc finish {text} {
    global failures
    if {$failures} {
        puts "FAILED: abstract comparison, $failures failures"
        exit 1
    }
    puts "PASSED: abstract comparison, $text"
    exit 0
}

set reference_pins [dict get $reference pins]
set candidate_pins [dict get $candidate pins]
proc same_names {} {
    global reference_pins candidate_pins
    verdict [expr {[lsort [dict keys $reference_pins]] eq [lsort [dict keys $candidate_pins]]}] \
        "pins: [dict size $candidate_pins] names, reference [dict size $reference_pins]"
}

# Without -size, outline and pin shapes must be equal.
if {$size eq ""} {
    verdict [expr {[dict get $reference size] eq [dict get $candidate size]}] \
        "outline: SIZE [dict get $candidate size], reference [dict get $reference size]"
    same_names
    set differ {}
    dict for {pin shapes} $reference_pins {
        if {![dict exists $candidate_pins $pin] || [lsort $shapes] ne [lsort [dict get $candidate_pins $pin]]} {
            lappend differ $pin
        }
    }
    verdict [expr {![llength $differ]}] \
        "pins: [llength $differ] with another direction, layer or shape[expr {[llength $differ] ? ": [lrange $differ 0 5]" : ""}]"
    finish "outline and [dict size $candidate_pins] pins as in the reference"
}

# With -size the abstract has that outline, and its pins keep the reference's names, directions,
# layers, edges and order along each edge, with shapes of the same size and depth. Pins on the edges
# of -along keep their place along the edge too, and the supply straps theirs.
proc outline {abstract} {
    lassign [dict get $abstract size] width by height
    list $width $height
}
lassign $size width height
lassign [outline $candidate] lef_width lef_height
verdict [expr {abs($lef_width - $width) < 0.0005 && abs($lef_height - $height) < 0.0005}] \
    [format "outline: SIZE %s BY %s, expected %.3f x %.3f" $lef_width $lef_height $width $height]
same_names

# A shape in the frame of the edge that it touches: layer, place along the edge and depth into the
# block. A shape that touches no edge gives "inside".
proc edge_shape {shape outline} {
    lassign $outline width height
    lassign $shape layer x0 y0 x1 y1
    if {$x0 == 0} {
        return [list west $layer $y0 $y1 $x0 $x1]
    } elseif {abs($x1 - $width) < 0.0005} {
        return [list east $layer $y0 $y1 [format %.3f [expr {$width - $x1}]] [format %.3f [expr {$width - $x0}]]]
    } elseif {$y0 == 0} {
        return [list south $layer $x0 $x1 $y0 $y1]
    } elseif {abs($y1 - $height) < 0.0005} {
        return [list north $layer $x0 $x1 [format %.3f [expr {$height - $y1}]] [format %.3f [expr {$height - $y0}]]]
    }
    return [list inside $layer $x0 $y0 $x1 $y1]
}

# Pins by edge: for each pin its attributes, and its shapes in the edge's frame
proc by_edge {abstract} {
    set outline [outline $abstract]
    set pins {}
    dict for {pin items} [dict get $abstract pins] {
        set attributes {}
        set shapes {}
        foreach item $items {
            if {[llength $item] == 2} {
                lappend attributes $item
            } else {
                lappend shapes [edge_shape $item $outline]
            }
        }
        set edges [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
        set layers [lsort -unique [lmap shape $shapes { lindex $shape 1 }]]
        dict set pins $pin [dict create attributes [lsort $attributes] edges $edges layers $layers shapes $shapes]
    }
    return $pins
}

set reference_edges [by_edge $reference]
set candidate_edges [by_edge $candidate]
set common [lmap pin [dict keys $reference_edges] { if {![dict exists $candidate_edges $pin]} continue; set pin }]

set other_attributes {}
set other_edge {}
foreach pin $common {
    set was [dict get $reference_edges $pin]
    set is [dict get $candidate_edges $pin]
    if {[dict get $was attributes] ne [dict get $is attributes]} {
        lappend other_attributes $pin
    }
    if {[dict get $was edges] ne [dict get $is edges] || [dict get $was layers] ne [dict get $is layers]} {
        lappend other_edge $pin
    }
}
verdict [expr {![llength $other_attributes]}] \
    "pins: [llength $other_attributes] with another direction or use[expr {[llength $other_attributes] ? ": [lrange $other_attributes 0 5]" : ""}]"
verdict [expr {![llength $other_edge]}] \
    "edges: [count [llength $other_edge] pin] on another edge or layer[expr {[llength $other_edge] ? ": [lrange $other_edge 0 5]" : ""}]"

# Order along each edge, of the pins that stand on that edge alone in both abstracts
proc edge_order {pins edge names} {
    set placed {}
    foreach pin $names {
        set shapes [dict get $pins $pin shapes]
        if {[dict get $pins $pin edges] eq [list $edge]} {
            lappend placed [list $pin [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 2 }]]]
        }
    }
    lmap entry [lsort -real -index 1 $placed] { lindex $entry 0 }
}

set kept [lmap pin $common { if {$pin in $other_edge} continue; set pin }]
set counts {}
foreach edge {west east south north} {
    set order [edge_order $reference_edges $edge $kept]
    if {![llength $order]} {
        continue
    }
    lappend counts "[llength $order] $edge"
    set lef_order [edge_order $candidate_edges $edge $kept]
    set first ""
    foreach was $order is $lef_order {
        if {$was ne $is} {
            set first "$was in the reference, $is here"
            break
        }
    }
    verdict [expr {$first eq ""}] "order: along the $edge edge as in the reference[expr {$first ne "" ? ", first difference $first" : ""}]"
}

# Size and depth of every edge pin's shapes, and their place along the edges of -along
set other_shape {}
set other_place {}
foreach pin $kept {
    if {[dict get $reference_edges $pin edges] eq "inside"} {
        continue
    }
    set was [lsort [dict get $reference_edges $pin shapes]]
    set is [lsort [dict get $candidate_edges $pin shapes]]
    if {[llength $was] != [llength $is]} {
        lappend other_shape $pin
        continue
    }
    foreach old $was new $is {
        lassign $old edge layer from to depth_from depth_to
        lassign $new new_edge new_layer new_from new_to new_depth_from new_depth_to
        if {abs(($to - $from) - ($new_to - $new_from)) > 0.0005 || $depth_from ne $new_depth_from || $depth_to ne $new_depth_to} {
            lappend other_shape $pin
            break
        }
        if {$edge in $along && ($from ne $new_from || $to ne $new_to)} {
            lappend other_place $pin
            break
        }
    }
}
verdict [expr {![llength $other_shape]}] \
    "shapes: [count [llength $other_shape] "edge pin"] of another size or depth[expr {[llength $other_shape] ? ": [lrange $other_shape 0 5]" : ""}]"
if {[llength $along]} {
    verdict [expr {![llength $other_place]}] \
        "places: [count [llength $other_place] pin] moved along their edge ([join $along {, }])[expr {[llength $other_place] ? ": [lrange $other_place 0 5]" : ""}]"
}

# Supply straps: each at a place of the reference's straps of its pin and layer, across the strap
if {[llength $along]} {
    set moved {}
    set straps 0
    foreach pin $kept {
        if {[dict get $reference_edges $pin edges] ne "inside"} {
            continue
        }
        set places {}
        foreach shape [dict get $reference_edges $pin shapes] {
            lassign $shape edge layer x0 y0 x1 y1
            dict lappend places $layer [expr {$x1 - $x0 < $y1 - $y0 ? "x $x0 $x1" : "y $y0 $y1"}]
        }
        foreach shape [dict get $candidate_edges $pin shapes] {
            lassign $shape edge layer x0 y0 x1 y1
            set place [expr {$x1 - $x0 < $y1 - $y0 ? "x $x0 $x1" : "y $y0 $y1"}]
            incr straps
            if {![dict exists $places $layer] || $place ni [dict get $places $layer]} {
                lappend moved "$pin $layer $place"
            }
        }
    }
    verdict [expr {$straps > 0 && ![llength $moved]}] \
        "straps: $straps supply shapes, [llength $moved] off the reference's places[expr {[llength $moved] ? ": [lrange $moved 0 3]" : ""}]"
}

finish "[dict size $candidate_pins] pins by edge and order as in the reference ([join $counts {, }]) on a $lef_width x $lef_height outline"
