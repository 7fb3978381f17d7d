# Cells of the clock network: everything from the clock ports and the PLL output down to the clock pins of
# registers and macros. A clock gate passes its clock on, any other register ends the walk, and so does a
# clock that reaches a register's data pin.
proc clock_network_cells {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port {ref_clk scan_clk} {
        set term [$block findBTerm $port]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "edec_pll"} continue
        set net [[$inst findITerm clk_out] getNet]
        if {$net ne "NULL"} { lappend queue $net }
    }
    if {![llength $queue]} { error "clock network: no clock port or PLL output found" }

    set cells [dict create]
    set visited [dict create]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst isBlock]} continue
            set master [$inst getMaster]
            set gate [string match ICG* [$master getName]]
            if {$gate && [[$iterm getMTerm] getName] ne "CLK"} continue
            if {!$gate && [$master isSequential]} continue
            dict set cells [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $cells
}

# Standard cells by threshold, with SLVT split into clock network and data cells
proc threshold_mix {clock_cells} {
    set mix [dict create R 0 L 0 SL 0 SL_clock 0 SL_data 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} continue
        dict incr mix $flavour
        if {$flavour eq "SL"} {
            dict incr mix [expr {[dict exists $clock_cells [$inst getName]] ? "SL_clock" : "SL_data"}]
        }
    }
    return $mix
}
