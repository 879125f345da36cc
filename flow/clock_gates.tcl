# Regional clock gates and the mapper constants' region, ahead of placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# The enable's source: the flop behind any buffers and inverters on ENA
proc enable_chain {gate} {
    set cells {}
    set term [$gate findITerm ENA]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        lappend cells $source
        set master [[$source getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} break
        set term [$source findITerm A]
    }
    return $cells
}

# Each region has one gate in the netlist, which the clock script clones at
# the trunk's nodes. Every clone takes its enable from the same flop.
foreach {region pattern} $clock_gates {
    set gates [lmap inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
        set inst
    }]
    if {[llength $gates] != 1} {
        error "Clock gates: $region matches [llength $gates] gates with $pattern"
    }
    set gate [lindex $gates 0]
    set source [lindex [enable_chain $gate] end]
    if {![regexp {^(DFF|SDF)} [[$source getMaster] getName]]} {
        error "Clock gates: the enable of [$gate getName] comes from [$source getName], not a flop"
    }
    $gate swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    puts "Clock gates: $region [$gate getName], enable [$source getName]"
}

# Mapper constants
# The per-client constants are about 5,000 flops of G2. Left to the placer
# they spread over the east third of the core, where a G2 branch took 220 to
# 270 ps. A region keeps them, with their read multiplexers, beside the
# mapper, so that the G2 gates at the two middle nodes share them.
set constants {}
foreach inst [$block getInsts] {
    if {[string match $constants_pattern [$inst getName]]} {
        dict set constants $inst 1
    }
}

# Read multiplexers: cells that take at least half of their inputs from the
# array, found level by level from the flops' outputs
proc array_inputs {inst} {
    set inside 0
    set outside 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [dict exists $::constants [$driver getInst]]} {
            incr inside
        } else {
            incr outside
        }
    }
    return [list $inside $outside]
}
set flop_count [dict size $constants]
set front [dict keys $constants]
for {set level 0} {$level < 8 && [llength $front]} {incr level} {
    set next {}
    foreach inst $front {
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                set cell [$load getInst]
                if {[dict exists $constants $cell] || [[$cell getMaster] isBlock]} continue
                if {[regexp {^(DFF|SDF|ICG)} [[$cell getMaster] getName]]} continue
                lassign [array_inputs $cell] inside outside
                if {$inside >= $outside} {
                    dict set constants $cell 1
                    lappend next $cell
                }
            }
        }
    }
    set front $next
}

# The region is a band across the core, centred on the boundary of the two
# middle quarters and widened until its room outside the macros holds the
# array at the placement density.
set array_area 0.0
foreach inst [dict keys $constants] {
    set master [$inst getMaster]
    set array_area [expr {$array_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
proc macro_overlap {west east} {
    global block dbu macro_halo
    set area 0.0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        set left [expr {max($west, [$box xMin] / double($dbu) - $macro_halo)}]
        set right [expr {min($east, [$box xMax] / double($dbu) + $macro_halo)}]
        if {$right > $left} {
            set area [expr {$area + ($right - $left) * ([$box dy] / double($dbu) + 2 * $macro_halo)}]
        }
    }
    return $area
}
set centre [expr {$core_west + $constants_centre * $core_width}]
set band_width [expr {$array_area / $constants_density / $core_height}]
while {($band_width * $core_height - [macro_overlap [expr {$centre - $band_width / 2.0}] [expr {$centre + $band_width / 2.0}]]) * $constants_density < $array_area} {
    set band_width [expr {$band_width + 1.0}]
}
set band_west [expr {$centre - $band_width / 2.0}]
set region [odb::dbRegion_create $block constants]
odb::dbBox_create $region [expr {round($band_west * $dbu)}] [$core yMin] \
    [expr {round(($band_west + $band_width) * $dbu)}] [$core yMax]
set group [odb::dbGroup_create $region constants]
foreach inst [dict keys $constants] {
    $group addInst $inst
}
puts [format "Place: constants region %.1f um wide at x %.1f um, %d flops and %d read cells, %.0f um2" \
    $band_width $band_west $flop_count [expr {[dict size $constants] - $flop_count}] $array_area]

# Express input's port registers
# The express pins stand in the south middle and the express input's logic
# further east, by the switch. Placed with the logic, the port registers
# were 60 to 150 um from their pins, and the long wires of the inputs broke
# the slew limit and their 500 ps budget once the router's detours round the
# switch's south macros came in (final-11, final-15). A fence in the south
# strip round the pins, clear of the macros, keeps them there. The pins
# stand 0.096 um apart, 13 um in all, and a strip only that wide overflowed
# global routing on 542 edges (route-20).
set pin_xs {}
foreach term [$block getBTerms] {
    if {![string match $express_pin_pattern [$term getName]]} continue
    set box [$term getBBox]
    lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set strip_top [expr {$core_south + $express_strip_height}]
set spans [list [list [expr {[tcl::mathfunc::min {*}$pin_xs] - $express_strip_reach}] [expr {[tcl::mathfunc::max {*}$pin_xs] + $express_strip_reach}]]]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    if {[$box yMin] / double($dbu) - $macro_halo > $strip_top} continue
    set left [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set right [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set kept {}
    foreach span $spans {
        lassign $span from to
        if {$right <= $from || $left >= $to} {
            lappend kept $span
            continue
        }
        if {$left > $from} {
            lappend kept [list $from $left]
        }
        if {$right < $to} {
            lappend kept [list $right $to]
        }
    }
    set spans $kept
}
set widest [lindex $spans 0]
foreach span $spans {
    if {[lindex $span 1] - [lindex $span 0] > [lindex $widest 1] - [lindex $widest 0]} {
        set widest $span
    }
}
lassign $widest strip_west strip_east
set region [odb::dbRegion_create $block express_ports]
odb::dbBox_create $region [expr {round($strip_west * $dbu)}] [$core yMin] \
    [expr {round($strip_east * $dbu)}] [expr {round($strip_top * $dbu)}]
set group [odb::dbGroup_create $region express_ports]
set count 0
foreach inst [$block getInsts] {
    if {[string match $express_register_pattern [$inst getName]]} {
        $group addInst $inst
        incr count
    }
}
puts [format "Place: express port registers, %d flops, in x %.1f to %.1f um, y up to %.1f um, spans %s" $count $strip_west $strip_east $strip_top $spans]
