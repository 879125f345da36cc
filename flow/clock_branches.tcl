# Clock branches below the gate cells and cfg_clk's feeder

# Sinks below a net, by the leaf net that drives them
proc leaf_nets {net} {
    set leaves {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|CKINV)} [[$inst getMaster] getName]]} {
            lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $loads]} {
        lappend leaves [list $net $loads]
    }
    return $leaves
}

proc pin_arrival {iterm} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {$pin eq ""} {
        return ""
    }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || [string match *INF* $value]} {
        return ""
    }
    return $value
}

proc leaf_window {net} {
    set values {}
    foreach leaf [leaf_nets $net] {
        foreach iterm [lindex $leaf 1] {
            set value [pin_arrival $iterm]
            if {$value ne ""} {
                lappend values $value
            }
        }
    }
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc tap_output {driver} {
    return [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc tap_latest {driver} {
    return [lindex [leaf_window [[tap_output $driver] getNet]] 1]
}

# Balance pads right below a branch's driver, first to last
proc pad_chain {driver} {
    set pads {}
    set net [[tap_output $driver] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $loads] != 1 || ![string match clock_pad_* [[[lindex $loads 0] getInst] getName]]} break
        set pad [[lindex $loads 0] getInst]
        lappend pads $pad
        set net [[$pad findITerm Y] getNet]
    }
    return $pads
}

# A pad out again: its loads go back to its input's net, which is returned.
proc remove_pad {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $pad} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    return $input
}

# The branches' drivers: core_clk's gate cells, whose outputs feed local
# trees, and the last cell of cfg_clk's feeder, ahead of its tree
proc gate_drivers {} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend drivers $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $drivers]
}

proc cfg_driver {} {
    set source [lindex [get_property [get_clocks cfg_clk] sources] 0]
    set driver [sta::sta_to_db_inst [get_property $source instance]]
    while {1} {
        set loads [lmap iterm [[[$driver findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $loads] != 1 || ![string match clock_feeder_cfg_* [[[lindex $loads 0] getInst] getName]]} break
        set driver [[lindex $loads 0] getInst]
    }
    return $driver
}
