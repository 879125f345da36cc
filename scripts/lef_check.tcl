# LEF abstract against the pin plan, the routing layers and the chip's M8 straps

source $::env(SETTINGS)
set lef $::env(LEF)
set sources_file $::env(SOURCES)
set share_tolerance 0.005
set failures 0
set items 0

proc result {name ok text} {
    global failures items
    incr items
    puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} {
        incr failures
    }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef

set db [ord::get_db]
set tech [$db getTech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set master [[lindex [$db getLibs] end] findMaster $design]
if {$master eq "NULL"} {
    puts "FAIL $lef has no macro $design"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]
puts [format "LEF check of %s: %s, %.3f x %.3f um" $lef $design [expr {$width / $dbu}] [expr {$height / $dbu}]]

# Routing layers by number, M1 upwards
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set top_index [lsearch -exact $routing_layers $max_routing_layer]
set blocked_layers [lrange $routing_layers 0 $top_index]
set free_layers [lrange $routing_layers [expr {$top_index + 1}] end]

proc shapes {mterm} {
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

# Signal pins on their interface's edge, span and layer
set layer_of {west pin_layer_horizontal east pin_layer_horizontal north pin_layer_vertical south pin_layer_vertical}
set misplaced {}
set wrong_layer {}
set unplanned {}
set signal_pins 0
set spans {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$mterm getName]
    set group ""
    foreach {interface patterns edge span} $pin_groups {
        foreach pattern $patterns {
            if {$group eq "" && [string match $pattern $name]} {
                set group [list $interface $edge $span]
            }
        }
    }
    if {$group eq ""} {
        lappend unplanned $name
        continue
    }
    lassign $group interface edge span
    lassign $span first last
    set expected_layer [set [dict get $layer_of $edge]]
    set pin_shapes [shapes $mterm]
    if {![llength $pin_shapes]} {
        lappend misplaced "$name (no shape)"
        continue
    }
    foreach shape $pin_shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ne $expected_layer} {
            lappend wrong_layer "$name on $layer"
        }
        switch $edge {
            west { set ok [expr {$x0 == 0}]; set share [expr {($y0 + $y1) / 2.0 / $height}] }
            east { set ok [expr {$x1 == $width}]; set share [expr {($y0 + $y1) / 2.0 / $height}] }
            south { set ok [expr {$y0 == 0}]; set share [expr {($x0 + $x1) / 2.0 / $width}] }
            north { set ok [expr {$y1 == $height}]; set share [expr {($x0 + $x1) / 2.0 / $width}] }
        }
        if {!$ok || $share < $first - $share_tolerance || $share > $last + $share_tolerance} {
            lappend misplaced [format "%s (%s, %s edge %.3f to %.3f, at %.3f)" $name $interface $edge $first $last $share]
        }
        set position [expr {$edge in {west east} ? ($y0 + $y1) / 2.0 / $dbu : ($x0 + $x1) / 2.0 / $dbu}]
        dict lappend spans $interface [list $position $layer $name]
    }
}

# Pin map, positions from the south-west corner
puts [format "  %-9s %-6s %-5s %5s %9s %9s" Interface Edge Layer Pins "From um" "To um"]
foreach {interface patterns edge span} $pin_groups {
    if {![dict exists $spans $interface]} continue
    set placed [lsort -real -index 0 [dict get $spans $interface]]
    puts [format "  %-9s %-6s %-5s %5d %9.3f %9.3f" $interface $edge [join [lsort -unique [lmap pin $placed { lindex $pin 1 }]] ,] \
        [llength $placed] [lindex $placed 0 0] [lindex $placed end 0]]
    foreach pin $placed {
        if {[string match *_clk [lindex $pin 2]]} {
            puts [format "    %-13s at %9.3f um on %s" [lindex $pin 2] [lindex $pin 0] [lindex $pin 1]]
        }
    }
}
result pin_edges [expr {![llength $misplaced] && ![llength $unplanned]}] \
    "$signal_pins signal pins on their interface's edge and span; wrong: [lrange $misplaced 0 4]; in no interface: [lrange $unplanned 0 4]"
result pin_layers [expr {![llength $wrong_layer]}] \
    "west and east pins on $pin_layer_horizontal, north and south pins on $pin_layer_vertical; wrong: [lrange $wrong_layer 0 4]"

# Obstructions: every routing layer up to the block's top one covers the
# outline, and the chip's layers above it stay free
set covered {}
set above {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend covered $layer
    }
    if {$layer in $free_layers} {
        lappend above $layer
    }
}
set open_layers {}
foreach layer $blocked_layers {
    if {$layer ni $covered} {
        lappend open_layers $layer
    }
}
result obstructions [expr {![llength $open_layers] && ![llength $above]}] \
    "outline blocked on [lindex $blocked_layers 0] to [lindex $blocked_layers end]; open: $open_layers; obstructions above: [lsort -unique $above]"

# Supply pins on the top supply layer where the chip's M8 straps cross them
set channel [open $sources_file]
set sources_text [read $channel]
close $channel
set supply_failures {}
set supply_summary {}
foreach net {VDD VSS} use {POWER GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        lappend supply_failures "no $use pin $net"
        continue
    }
    set stripes {}
    foreach shape [shapes $mterm] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ne $supply_pin_layer} {
            lappend supply_failures "$net has a shape on $layer"
        } else {
            lappend stripes [list $x0 $y0 $x1 $y1 0]
        }
    }
    if {![regexp "sources\\.$net = \\\[(.*?)\\\]\n" $sources_text -> points]} {
        lappend supply_failures "$sources_file has no sources for $net"
        continue
    }
    set crossings 0
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set hit -1
        for {set i 0} {$i < [llength $stripes]} {incr i} {
            lassign [lindex $stripes $i] x0 y0 x1 y1
            if {$layer eq $supply_pin_layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set hit $i
            }
        }
        if {$hit < 0} {
            lappend supply_failures "$net crossing at ($x, $y) on $layer misses every $net pin"
        } else {
            lset stripes $hit 4 [expr {[lindex $stripes $hit 4] + 1}]
            incr crossings
        }
    }
    set bare [llength [lsearch -all -index 4 $stripes 0]]
    if {$bare} {
        lappend supply_failures "$bare $net pin stripes that no M8 strap crosses"
    }
    lappend supply_summary "$net [llength $stripes] stripes, $crossings crossings"
}
result supply_pins [expr {![llength $supply_failures]}] \
    "on $supply_pin_layer at the crossings of $sources_file: [join $supply_summary {; }]; [lrange $supply_failures 0 4]"

if {$failures} {
    puts "FAIL LEF check, $failures of $items items"
    exit 1
}
puts "PASS LEF check"
