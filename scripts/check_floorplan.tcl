# Placed design against the floorplan and scan targets
# Usage: openroad -exit scripts/check_floorplan.tcl with SETTINGS, LAYOUT_DEF set

set utilization_tolerance 0.04
set aspect_tolerance 0.01
set top_layer_limit 7

source $::env(SETTINGS)
set failures 0
proc result {name ok text} {
    global failures
    puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} {
        incr failures
    }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_suffixes {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline and utilization
set aspect [expr {[$die dx] / double([$die dy])}]
result outline [expr {abs($aspect / $aspect_ratio - 1.0) <= $aspect_tolerance}] \
    [format "die %.2f x %.2f um, %.3f:1 (target %.1f:1)" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect $aspect_ratio]

set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER} || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
result utilization [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of the core (target %.0f%% within %.0f points)" [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]

# Macros: orientation, edge and keep-out
set bad_orientation {}
set off_edge {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad_orientation "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    set to_south [expr {([$box yMin] - [$core yMin]) / $dbu}]
    set to_north [expr {([$core yMax] - [$box yMax]) / $dbu}]
    if {min($to_south, $to_north) > $macro_halo || min($to_south, $to_north) < 0} {
        lappend off_edge [$inst getName]
    }
}
result macro_orientation [expr {![llength $bad_orientation]}] "[llength $macros] macros, R0 or MY only; wrong: [lrange $bad_orientation 0 4]"
result macro_edges [expr {![llength $off_edge]}] "every macro on the north or south core edge; off: [lrange $off_edge 0 4]"

set intruders {}
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
}
result macro_keepout [expr {![llength $intruders]}] "no cell within $macro_halo um of a macro; inside: [llength $intruders] [lrange $intruders 0 2]"

# Pins by interface
set side_of {west 0 south 1 east 2 north 3}
set misplaced {}
set counted 0
foreach {interface patterns edge span} $pin_groups {
    lassign $span first last
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND}} continue
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
            }
        }
        if {!$hit} continue
        incr counted
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        switch $edge {
            west { set ok [expr {[$box xMin] == [$die xMin]}]; set share [expr {$y / [$die dy]}] }
            east { set ok [expr {[$box xMax] == [$die xMax]}]; set share [expr {$y / [$die dy]}] }
            south { set ok [expr {[$box yMin] == [$die yMin]}]; set share [expr {$x / [$die dx]}] }
            north { set ok [expr {[$box yMax] == [$die yMax]}]; set share [expr {$x / [$die dx]}] }
        }
        if {!$ok || $share < $first - 0.005 || $share > $last + 0.005} {
            lappend misplaced "$name ($interface)"
        }
    }
}
set ports [llength [lmap term [$block getBTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]]
result pin_sides [expr {![llength $misplaced] && $counted == $ports}] \
    "$counted of $ports ports on their interface's edge and span; wrong: [lrange $misplaced 0 4]"

# Scan chains
# A flop's tree is the first cell behind its clock pin that is not a
# buffer, an inverter or a clock gate.
proc tree_of {inst} {
    set term [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return "port [[[[$term getNet] getBTerms] getName]]"
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set term [$source findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set term [$source findITerm A]
        } else {
            return [$source getName]
        }
    }
    return ""
}

# The flop whose SI the net reaches, through buffers and inverters
proc next_scan_flop {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 256} {incr index} {
        set net [lindex $nets $index]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set load [$term getInst]
            if {[[$term getMTerm] getName] eq "SI"} {
                return $load
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set chain_report {}
set chain_faults {}
set chained 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        lappend chain_faults "no port scan_in\[$index\]"
        continue
    }
    set net [$port getNet]
    set trees {}
    set length 0
    set last ""
    while {[set next [next_scan_flop $net]] ne ""} {
        if {[dict get $scan_flops [$next getName]]} {
            lappend chain_faults "loop at [$next getName]"
            break
        }
        dict set scan_flops [$next getName] 1
        dict set trees [tree_of $next] 1
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    incr chained $length
    if {[dict size $trees] != 1} {
        lappend chain_faults "chain $index spans [dict size $trees] trees"
    }
    if {$last ne ""} {
        set driver [[[$last findITerm D] getNet] getFirstOutput]
        if {$driver eq "NULL" || ([regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]] && [tree_of [$driver getInst]] ne [tree_of $last])} {
            lappend chain_faults "chain $index ends on a synchronizer's first stage [$last getName]"
        }
    }
    lappend chain_report "$index:[dict keys $trees]:$length"
}
set unchained [expr {[dict size $scan_flops] - $chained}]
result scan_chains [expr {![llength $chain_faults] && $unchained == 0}] \
    "$chained flops in $scan_chain_count chains ([join $chain_report {, }]), $unchained outside; faults: [lrange $chain_faults 0 3]"

# Routing layers
set tech [ord::get_db_tech]
set limit_ok 1
foreach layer [list $min_routing_layer $max_routing_layer $min_clock_routing_layer $supply_pin_layer {*}$strap_layers {*}$rail_layers] {
    if {![regexp {^M([0-9]+)$} $layer -> number] || $number > $top_layer_limit} {
        set limit_ok 0
    }
}
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer_limit} {
                incr high_shapes
            }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_layer_limit} {
                incr high_shapes
            }
        }
    }
}
result routing_layers [expr {$limit_ok && $high_shapes == 0}] \
    "settings $min_routing_layer to $max_routing_layer, supply pins $supply_pin_layer; shapes above M$top_layer_limit: $high_shapes"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
