# Trunk wires
# Estimates price the trunk's and the clock feeders' nets on M6 and M7 at
# their narrow width, about five times the resistance of the wide wire, so
# these nets get their own reduced models after each estimate: a line from
# the driver to each side, as long as the Manhattan distance to each load,
# cut into 5 um pieces, with its pins' capacitance.
proc trunk_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc trunk_parasitics {} {
    global trunk_resistance trunk_capacitance
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(clock_trunk|clock_feeder)_} [$inst getName]]} continue
        set driver [$inst findITerm Y]
        set net [$driver getNet]
        lassign [trunk_location $driver] driver_x driver_y
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
            set cap [get_property [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0] capacitance]
            lassign [trunk_location $iterm] x y
            set offset [expr {$x - $driver_x}]
            set length [expr {abs($offset) + abs($y - $driver_y)}]
            lappend loads [list $pin [expr {$offset < 0 ? -$length : $length}] [lindex $cap 0]]
        }
        set y1 0.0
        set y2 0.0
        set y3 0.0
        set elmore {}
        foreach side {-1 1} {
            set points [lsort -real -index 1 [lmap load $loads {
                set distance [expr {$side * [lindex $load 1]}]
                if {$distance < 0 || ($distance == 0 && $side < 0)} continue
                lreplace $load 1 1 $distance
            }]]
            if {![llength $points]} continue
            set length [lindex $points end 1]
            set pieces [expr {max(1, int(ceil($length / 5.0)))}]
            set step [expr {$length / $pieces}]
            set caps [lrepeat [expr {$pieces + 1}] 0.0]
            for {set index 1} {$index <= $pieces} {incr index} {
                lset caps $index [expr {[lindex $caps $index] + $trunk_capacitance * $step}]
            }
            foreach point $points {
                set index [expr {min($pieces, int(round([lindex $point 1] / $step)))}]
                lset caps $index [expr {[lindex $caps $index] + [lindex $point 2]}]
            }
            set resistance [expr {$trunk_resistance * $step}]
            set m1 [lrepeat [expr {$pieces + 1}] 0.0]
            for {set index 1} {$index <= $pieces} {incr index} {
                set downstream 0.0
                foreach cap [lrange $caps $index end] {
                    set downstream [expr {$downstream + $cap}]
                }
                lset m1 $index [expr {[lindex $m1 $index-1] + $resistance * $downstream}]
            }
            set m2 [lrepeat [expr {$pieces + 1}] 0.0]
            for {set index 1} {$index <= $pieces} {incr index} {
                set weighted 0.0
                for {set later $index} {$later <= $pieces} {incr later} {
                    set weighted [expr {$weighted + [lindex $caps $later] * [lindex $m1 $later]}]
                }
                lset m2 $index [expr {[lindex $m2 $index-1] + $resistance * $weighted}]
            }
            for {set index 1} {$index <= $pieces} {incr index} {
                set y1 [expr {$y1 + [lindex $caps $index]}]
                set y2 [expr {$y2 - [lindex $caps $index] * [lindex $m1 $index]}]
                set y3 [expr {$y3 + [lindex $caps $index] * [lindex $m2 $index]}]
            }
            foreach point $points {
                set index [expr {min($pieces, int(round([lindex $point 1] / $step)))}]
                lappend elmore [lindex $point 0] [lindex $m1 $index]
            }
        }
        if {$y3 <= 0.0} continue
        set far [expr {$y2 * $y2 / $y3}]
        set rpi [expr {-$y3 * $y3 / ($y2 * $y2 * $y2)}]
        set near [expr {max(0.0, $y1 - $far)}]
        set driver_pin [string map {[ \\[ ] \\]} [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        sta::set_pi_model $driver_pin $near $rpi $far
        foreach {pin delay} $elmore {
            sta::set_elmore $driver_pin [get_full_name $pin] $delay
        }
    }
}

