# Regional clock gates and their enable flops at the trunk's eighth-point nodes

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# The trunk splits from the core's centre to the quarter points and then to
# the four eighth-point nodes, at 1/8, 3/8, 5/8 and 7/8 of the core's width.
# A gate on the south side sits below the trunk, in the band between the
# macro rows.
proc place_fixed {inst x y} {
    global block dbu core_west core_south
    set site_width 0.054
    set row_height 0.270
    set x [expr {$core_west + round(($x - $core_west) / $site_width) * $site_width}]
    set row [expr {int(($y - $core_south) / $row_height)}]
    set y [expr {$core_south + $row * $row_height}]
    set orientation [expr {$row % 2 ? "MX" : "R0"}]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend ::gate_cells $inst
    return [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
}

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

# The cells stay fixed through global placement and are released to the
# legalizer, which moves them by a few sites at most.
set gate_cells {}
foreach {region pattern node side} $clock_gates {
    set gates [lmap inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
        set inst
    }]
    if {[llength $gates] != 1} {
        error "Clock gates: $region matches [llength $gates] gates with $pattern"
    }
    set gate [lindex $gates 0]
    set cells [enable_chain $gate]
    set source [lindex $cells end]
    if {![regexp {^(DFF|SDF)} [[$source getMaster] getName]]} {
        error "Clock gates: the enable of [$gate getName] comes from [$source getName], not a flop"
    }
    set x [expr {$core_west + (2 * $node - 1) / 8.0 * $core_width}]
    set y [expr {$core_south + $core_height / 2.0 - ($side eq "south" ? 4.0 : 0.0)}]
    set x [place_fixed $gate $x $y]
    foreach cell $cells {
        set x [place_fixed $cell [expr {$x + 0.108}] $y]
    }
    puts "Clock gates: $region [$gate getName] at node $node ($side), enable [$source getName]"
}
