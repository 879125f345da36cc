# Checks that stop the flow

# Every supply pin on its net, and each supply grid in one piece
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "Check: [llength $open] supply pins on no net, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Every timing endpoint under a constraint, every clock reaching its flops
proc check_endpoints {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    if {[string trim $text] ne ""} {
        puts $text
        error "Check: the constraints leave timing unchecked"
    }
}

# Macros inside the core, apart from each other, in R0 or MY
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "Check: macro [$macro getName] lies outside the core"
        }
        if {[$macro getOrient] ni {R0 MY}} {
            error "Check: macro [$macro getName] stands in [$macro getOrient]; its pins allow R0 and MY only"
        }
        foreach other $macros {
            if {$other eq $macro} continue
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                error "Check: macros [$macro getName] and [$other getName] overlap"
            }
        }
    }
}
