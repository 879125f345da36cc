# Clock tree of a flop, for the scan swap and the chains

# The root of a flop's tree is the clock mux that selects scan_clk for it,
# found by walking back through buffers, inverters and clock gates. A flop
# whose clock does not pass such a mux cannot shift, and gets "" here.
proc scan_clock_nets {} {
    set nets [list [[[ord::get_db_block] findBTerm scan_clk] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach term [[lindex $nets $index] getITerms] {
            set load [$term getInst]
            if {[$term isInputSignal] && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return $nets
}

proc scan_tree_root {inst} {
    set scan_nets [scan_clock_nets]
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        set inputs [lmap term [$source getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set term } else continue
        }]
        set master [[$source getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} {
            foreach term $inputs {
                if {[lsearch -exact $scan_nets [$term getNet]] >= 0} {
                    return [$source getName]
                }
            }
        }
        if {[string match ICG* $master]} {
            set iterm [$source findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && [llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}
