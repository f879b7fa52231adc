# Outline and pins of two abstracts, which must be equal: tclsh scripts/compare_lef.tcl REFERENCE.lef LEF
lassign $argv reference_file lef_file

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
                    DIRECTION - USE { dict lappend abstract pins $pin [lrange $words 0 1] }
                    LAYER { set layer [lindex $words 1] }
                    RECT {
                        set rect [lmap value [lrange $words 1 4] {format %.3f $value}]
                        dict set abstract pins $pin [concat [dict get $abstract pins $pin] [list [list $layer {*}$rect]]]
                    }
                }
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

verdict [expr {[dict get $reference size] eq [dict get $candidate size]}] \
    "outline: SIZE [dict get $candidate size], reference [dict get $reference size]"

set reference_pins [dict get $reference pins]
set candidate_pins [dict get $candidate pins]
verdict [expr {[lsort [dict keys $reference_pins]] eq [lsort [dict keys $candidate_pins]]}] \
    "pins: [dict size $candidate_pins] names, reference [dict size $reference_pins]"
set differ {}
dict for {pin shapes} $reference_pins {
    if {![dict exists $candidate_pins $pin] || [lsort $shapes] ne [lsort [dict get $candidate_pins $pin]]} {
        lappend differ $pin
    }
}
verdict [expr {![llength $differ]}] \
    "pins: [llength $differ] with another direction, layer or shape[expr {[llength $differ] ? ": [lrange $differ 0 5]" : ""}]"

if {$failures} {
    puts "FAILED: abstract comparison, $failures failures"
    exit 1
}
puts "PASSED: abstract comparison, outline and [dict size $candidate_pins] pins as in the reference"
