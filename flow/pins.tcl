# Pins by interface and edge

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set side_of {west left east right north top south bottom}
set placed {}
foreach {interface patterns edge span} $pin_groups {
    set names {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND} || [lsearch -exact $placed $name] >= 0} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        error "Pins: no port of $interface matches $patterns"
    }
    set length [expr {$edge in {west east} ? $die_height : $die_width}]
    lassign $span first last
    set_io_pin_constraint -pin_names $names \
        -region [dict get $side_of $edge]:[expr {$first * $length}]-[expr {$last * $length}]
    lappend placed {*}$names
    puts "Pins: $interface [llength $names] on the $edge edge"
}

foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$term getName]] < 0} {
        error "Pins: port [$term getName] belongs to no interface"
    }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
