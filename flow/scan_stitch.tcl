# Scan stitching by location after the first global placement
# Flops are ordered along north-south bands, west to east and snaking, with the register file's flops
# first, so that the chain that crosses into the core's clock does it once, behind a lockup latch.
set db [ord::get_db]
set block [ord::get_db_block]
set core_width [expr {[[$block getCoreArea] dx] / double([$block getDefUnits])}]

# source of each flop's clock, through clock gates and the test clock muxes
proc clock_source {net depth} {
    if {$net eq "NULL" || $depth > 8} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "ref_clk"} { return reference }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "edec_pll"} { return core }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [[$input getMTerm] getName] in {ENA SE A2 B2}} continue
            set found [clock_source [$input getNet] [expr {$depth + 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_source [[$inst findITerm CLK] getNet] 0]
    if {$domain eq ""} { error "scan stitch: no clock source for [$inst getName]" }
    lassign [$inst getLocation] x y
    set band [expr {int($x / double([$block getDefUnits]) / $core_width * $scan_chains)}]
    set y_key [expr {$band % 2 ? -$y : $y}]
    lappend flops [list [expr {$domain eq "reference" ? 0 : 1}] $band $y_key $x $inst $domain]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]

# cut into chains of equal length
set count [llength $flops]
set base [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]
set start 0
set latch_master [$db findMaster $lockup_latch]
set latches 0
set scan_net_count 0
proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[incr ::scan_net_count]"]
        $iterm connect $net
    }
    return $net
}
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # no chain ends on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
        if {![regexp -- $synchronizer_pattern [[lindex $members $k 4] getName]]} break
    }
    if {$k < 0} { error "scan stitch: chain $chain holds only synchronizer flops" }
    if {$k != $last} {
        set moved [lindex $members $k]
        set members [linsert [lreplace $members $k $k] end $moved]
    }

    # nor does one feed a lockup latch, where the chain leaves its clock tree
    for {set i 1} {$i < [llength $members]} {incr i} {
        set domain [lindex $members $i-1 5]
        if {[lindex $members $i 5] eq $domain} continue
        set k [expr {$i - 1}]
        while {$k >= 0 && [lindex $members $k 5] eq $domain && [regexp -- $synchronizer_pattern [[lindex $members $k 4] getName]]} {
            incr k -1
        }
        if {$k < 0 || [lindex $members $k 5] ne $domain} { error "scan stitch: chain $chain has no plain flop before its lockup latch" }
        if {$k != $i - 1} {
            set plain [lindex $members $k]
            set members [lreplace $members $k $k [lindex $members $i-1]]
            set members [lreplace $members $i-1 $i-1 $plain]
        }
    }

    set from_net [port_net "scan_in\[$chain\]"]
    set previous ""
    foreach member $members {
        set inst [lindex $member 4]
        set domain [lindex $member 5]
        if {$previous ne "" && [lindex $previous 5] ne $domain} {
            # The launching flop's clock holds the latch closed through its high phase, so the capturing
            # domain's later edge still sees the old bit.
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            [$latch findITerm D] connect $from_net
            [$latch findITerm CLK] connect [[[lindex $previous 4] findITerm CLK] getNet]
            set from_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $from_net
            lassign [$inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr latches
        }
        [$inst findITerm SI] connect $from_net
        set from_net [net_of $inst QN]
        set previous $member
    }

    # The scan output leaves the constant that the RTL drives and takes the chain's last bit.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
            }
            if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
        }
    }
    $bterm connect $from_net
    puts [format "scan chain %2d: %5d flops, first %s, last %s" $chain [llength $members] \
        [[lindex $members 0 4] getName] [[lindex $members end 4] getName]]
}
puts "scan stitch: $count flops in $scan_chains chains, $latches lockup latches"
