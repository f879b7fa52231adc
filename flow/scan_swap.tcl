# Scan swap: every DFFHQN becomes the SDFH of the same drive and flavour, and every falling-edge DFFLQN
# the SDFL, shift enable on scan_en
source flow/setup.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH and SDFL have D, CLK and QN as DFFHQN and DFFLQN have, and add SE and SI. SI stays open until the
# chains are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

set plain {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [regexp {^DFF} [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
puts "scan swap: flops without a scan twin: [llength $plain] ([lrange $plain 0 7])"

write_db $results/2_scan_swap.odb
write_def $results/2_scan_swap.def
