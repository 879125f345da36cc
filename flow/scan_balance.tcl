# Scan clock balance
# Under scan_clk the four trees start at their muxes, and core_clk's is about
# 300 ps deeper than the others. Pads on scan_clk's way into the cli_clk,
# line_clk and cfg_clk muxes bring the mean arrival of each tree's sinks to
# that of core_clk's, so that shift paths between the trees, and the ports,
# whose budgets count from the mean arrival, need no hold buffers. The
# functional clocks do not pass the pads. The clock tree stage pads on
# placement estimates, and the repair stage adds or takes out pads on
# extracted wires.

proc scan_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|CKINV)} $master]} {
            lappend sinks {*}[scan_sinks [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks {*}[scan_sinks [[$inst findITerm GCLK] getNet]]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc scan_mean {mux} {
    set sum 0.0
    set count 0
    foreach iterm [scan_sinks [[$mux findITerm Y] getNet]] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} continue
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || [string match *INF* $value]} continue
        set sum [expr {$sum + $value}]
        incr count
    }
    if {!$count} {
        error "no timed sink below [$mux getName]"
    }
    return [expr {$sum / $count}]
}

# The mux input that scan_clk reaches through buffers and inverters
proc scan_input {mux} {
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 100} {incr depth} {
            if {"scan_clk" in [lmap term [$net getBTerms] { $term getName }]} {
                return $iterm
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
            set net [[$inst findITerm A] getNet]
        }
    }
    error "no scan_clk input found on [$mux getName]"
}

# Returns the nets whose pins changed.
proc balance_scan_clock {} {
    global block clock_pad_buffer scan_pad_limit scan_pad_tolerance
    set target [scan_mean [$block findInst u_clock_root.u_core_mux.u_select]]
    puts [format "Scan clock: core_clk's sinks at %.1f ps" $target]
    set nets {}
    foreach name {cli line cfg} {
        set mux [$block findInst u_clock_root.u_${name}_mux.u_select]
        set input [scan_input $mux]
        set pin [get_pins [$mux getName]/[[$input getMTerm] getName]]
        lassign [$mux getLocation] x y
        set location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]
        set added 0
        set removed 0
        for {set pads 0} {$pads < $scan_pad_limit} {incr pads} {
            set mean [scan_mean $mux]
            if {$mean < $target - $scan_pad_tolerance} {
                unset_dont_touch [$mux getName]
                set pad [insert_buffer -load_pins $pin -buffer_cell $clock_pad_buffer -location $location \
                    -buffer_name scan_pad -net_name scan_pad_out]
                set_dont_touch [list [$mux getName] [get_full_name $pad]]
                incr added
            } elseif {$mean > $target + $scan_pad_tolerance} {
                set driver [[$input getNet] getFirstOutput]
                if {$driver eq "NULL" || ![string match scan_pad* [[$driver getInst] getName]]} break
                set pad [[$driver getInst] getName]
                unset_dont_touch [list [$mux getName] $pad]
                remove_buffers $pad
                set_dont_touch [$mux getName]
                incr removed
            } else {
                break
            }
        }
        lappend nets [$input getNet]
        puts [format "Scan clock: %s_clk's sinks at %.1f ps, %d pads added, %d taken out" $name [scan_mean $mux] $added $removed]
    }
    return $nets
}
