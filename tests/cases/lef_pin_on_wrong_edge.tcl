# A copy of an abstract with one pin mirrored onto the opposite edge of the block
# Usage: tclsh lef_pin_on_wrong_edge.tcl IN.lef OUT.lef PIN

lassign $argv source_file target_file pin

set source [open $source_file]
set lines [split [read $source] \n]
close $source

foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        break
    }
}
if {![info exists width]} {
    puts stderr "$source_file has no SIZE"
    exit 1
}

set inside 0
set moved 0
set target [open $target_file w]
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set inside [expr {$name eq $pin}]
    } elseif {$inside && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set inside 0
    } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $line -> head x0 y0 x1 y1 tail]} {
        if {$x0 == 0 || $x1 == $width} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        } else {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        set line "$head[format {%.3f %.3f %.3f %.3f} $x0 $y0 $x1 $y1]$tail"
        incr moved
    }
    puts $target $line
}
close $target

if {!$moved} {
    puts stderr "$source_file has no shapes of pin $pin"
    exit 1
}
puts "$target_file: pin $pin moved to the opposite edge"
