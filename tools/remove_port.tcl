# A copy of a netlist with one output port turned into a plain wire, for the equivalence check
lassign $argv source target port
set file [open $source]
set text [read $file]
close $file

set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
if {![regsub "\\s*,\\s*$port\\M" $header {} header] && ![regsub "\\m$port\\s*,\\s*" $header {} header]} {
    error "remove_port: $port is not in the port list of $source"
}
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "wire\\1 $port;" body]} {
    error "remove_port: $port is not declared as an output in $source"
}

set file [open $target w]
puts -nonewline $file $header$body
close $file
