# Utilization and SLVT share of a layout
# Usage: openroad -exit scripts/layout_figures.tcl with PLATFORM_DIR, LAYOUT_DEF and TARGETS set

source flow/settings.tcl
source $::env(TARGETS)
set failures 0
proc result {name ok text} {
    global failures
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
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
puts [format "Outline: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um (%.1f um2)" \
    [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}] \
    [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]

# Cells by kind
# Fillers and decaps are left out of both figures. Taps count towards
# utilization, and every other cell towards the SLVT share.
set area [dict create logic 0.0 tap 0.0 macro 0.0]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict set area macro [expr {[dict get $area macro] + $size}]
    } elseif {$name eq $tap_master} {
        dict set area tap [expr {[dict get $area tap] + $size}]
    } else {
        dict set area logic [expr {[dict get $area logic] + $size}]
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
}
if {$cells == 0} {
    result cells 0 "no standard cells in $::env(LAYOUT_DEF)"
    exit 1
}

set used [expr {[dict get $area logic] + [dict get $area tap] + [dict get $area macro]}]
set utilization [expr {$used / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of the core: cells %.1f, taps %.1f, macros %.1f um2 (target %.0f%% within %.0f point)" \
    [expr {100 * $utilization}] [dict get $area logic] [dict get $area tap] [dict get $area macro] \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]

# The outline at the target
# Same aspect ratio and margin, with the used area at the target.
set core_area [expr {$used / $utilization_target}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {$core_area / $core_height}]
puts [format "Outline at %.0f%%: core %.2f x %.2f um (%.1f um2), die %.2f x %.2f um (%.1f um2)" \
    [expr {100 * $utilization_target}] $core_width $core_height $core_area \
    [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}] \
    [expr {($core_width + 2 * $core_margin) * ($core_height + 2 * $core_margin)}]]

set share [expr {double($slvt) / $cells}]
result slvt_share [expr {$share <= $slvt_share_limit}] \
    [format "%.1f%% of %d cells are SLVT (at most %.0f%%)" [expr {100 * $share}] $cells [expr {100 * $slvt_share_limit}]]

exit [expr {$failures > 0}]
