# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and threshold, with SE on scan_en
source flow/read_design.tcl
read_db $build/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan swap: the port scan_en drives no net" }

# The scan twin has the same D, CLK and QN pins; SI stays open until the chains are stitched by location.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set old [$inst getMaster]
    set name [$old getName]
    set twin ""
    foreach from $scan_flop_from to $scan_flop_to {
        if {[string match "${from}_*" $name]} { set twin [string map [list $from $to] $name] }
    }
    if {$twin eq ""} {
        if {[$old isSequential] && ![string match ICG* $name]} { lappend kept "[$inst getName] ($name)" }
        continue
    }
    set new [$db findMaster $twin]
    if {$new eq "NULL"} { error "scan swap: no master $twin" }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $new $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] sequential cells without a scan twin"
foreach line $kept { puts "  not scanned: $line" }

# clock gates on scan_en
# Synthesis ties the test enable of its own gates low. Shift must clock every scan flop, so each gate takes
# scan_en as the gates of the RTL do, and a tie cell left without a load goes.
set gates_moved 0
set gates_total 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates_total
    set pin [$inst findITerm SE]
    set old_net [$pin getNet]
    if {$old_net eq $scan_enable} continue
    $pin disconnect
    $pin connect $scan_enable
    incr gates_moved
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} { error "scan swap: [$tie getName] drives the test enable of [$inst getName]" }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
    }
}
puts "scan swap: $gates_total clock gates, $gates_moved of them moved onto scan_en"

write_db $build/scan_swap.odb
