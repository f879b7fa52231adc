# Scan swap: every DFFHQN becomes the SDFH of the same drive and flavour, shift enable on scan_en
source flow/setup.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has D, CLK and QN as DFFHQN has, and adds SE and SI. SI stays open until the chains are
# stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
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
