# The top level's first steps with the hand-off views alone

set handoff $::env(HANDOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(WORK_DIR)
set library_corner [dict get {slow SS fast FF} $corner]
set driver BUFx2_ASAP7_75t_R
set driver_input A
set driver_output Y
set margin 20.0
set failures {}

proc fail {text} {
    lappend ::failures $text
}

proc one_file {pattern} {
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} {
        puts "FAIL read-in: [llength $found] files match $pattern, not one"
        exit 1
    }
    return [lindex $found 0]
}

# Physical views
read_lef [one_file $platform_dir/lef/asap7_tech_*.lef]
read_lef [one_file $platform_dir/lef/asap7sc7p5t_28_R_*.lef]
set block_lef [one_file $handoff/*.lef]
read_lef $block_lef

set db [ord::get_db]
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set masters {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend masters $master
        }
    }
}
if {[llength $masters] != 1} {
    puts "FAIL read-in: $block_lef holds [llength $masters] blocks, not one"
    exit 1
}
set master [lindex $masters 0]
set design [$master getName]
set site ""
foreach library [$db getLibs] {
    foreach candidate [$library getSites] {
        if {$site eq "" && [$candidate getClass] eq "CORE"} {
            set site [$candidate getName]
        }
    }
}

# Timing views
read_liberty [one_file $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${library_corner}_*.lib*]
set model $handoff/$design.${mode}_$corner.lib
set boundary_sdc $handoff/$design.${mode}_$corner.sdc
read_liberty $model
set library_cell [lindex [get_lib_cells */$design] 0]
if {$library_cell eq ""} {
    puts "FAIL read-in: $model has no cell $design"
    exit 1
}

puts "Read-in of $design, mode $mode, corner $corner, from $handoff"
puts [format "  LEF %s: %.3f x %.3f um" $block_lef [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
puts "  model $model"
puts "  constraints $boundary_sdc"

# Small top: a driver on every input, the outputs straight to ports
set buses {}
set directions {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    set direction [string tolower [$mterm getIoType]]
    if {$direction ni {input output}} {
        fail "$name is $direction, which the interface gives no driver or load for"
        continue
    }
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $name {}
    }
    dict set directions [regsub {\[\d+\]$} $name ""] $direction
}

set declarations {}
set cells {}
set connections {}
dict for {base bits} $buses {
    set direction [dict get $directions $base]
    if {[llength $bits]} {
        set high [tcl::mathfunc::max {*}$bits]
        if {[llength [lsort -unique -integer $bits]] != $high + 1 || [tcl::mathfunc::min {*}$bits] != 0} {
            fail "bus $base has the bits [lsort -integer $bits], not 0 to $high"
        }
        set range "\[$high:0\] "
        set members [lmap bit [lsort -integer $bits] { list "$base\[$bit\]" "${base}_driven\[$bit\]" "driver_${base}_$bit" }]
    } else {
        set range ""
        set members [list [list $base ${base}_driven driver_$base]]
    }
    lappend declarations "  $direction $range$base;"
    if {$direction eq "input"} {
        lappend declarations "  wire $range${base}_driven;"
        foreach member $members {
            lassign $member port wire cell
            lappend cells "  $driver $cell (.$driver_input\($port), .$driver_output\($wire));"
        }
        lappend connections "    .$base\(${base}_driven)"
    } else {
        lappend connections "    .$base\($base)"
    }
}
file mkdir $work
set netlist $work/${design}_top.v
set channel [open $netlist w]
puts $channel "module ${design}_top ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel [join $cells \n]
puts $channel "  $design block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design ${design}_top

# Floorplan with the block placed R0 and each driver beside its pin
set width [expr {[$master getWidth] / $dbu + 2 * $margin}]
set height [expr {[$master getHeight] / $dbu + 2 * $margin}]
initialize_floorplan -site $site -die_area "0 0 $width $height" -core_area "1 1 [expr {$width - 1}] [expr {$height - 1}]"
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set instance [$block findInst block]
set origin_x [expr {round($margin * $dbu)}]
set origin_y [expr {round($margin * $dbu)}]
$instance setOrient R0
$instance setOrigin $origin_x $origin_y
$instance setPlacementStatus FIRM

set block_box [$instance getBBox]
set step [expr {round(2.0 * $dbu)}]
foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    set cell [$block findInst driver_[regsub {\[(\d+)\]$} [$mterm getName] {_\1}]]
    if {$cell eq "NULL"} {
        fail "no driver for [$mterm getName]"
        continue
    }
    set box [$mterm getBBox]
    set x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == 0} {
        set x [expr {[$block_box xMin] - 2 * $step}]
    } elseif {[$box yMin] == 0} {
        set y [expr {[$block_box yMin] - 2 * $step}]
    } else {
        set y [expr {[$block_box yMax] + $step}]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}
detailed_placement
set placement_errors [catch {check_placement} message]
if {$placement_errors} {
    fail "the small top's placement is not legal: $message"
}
estimate_parasitics -placement

# Pins found
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
}
set model_pins {}
foreach pin [get_pins block/*] {
    set name [get_property $pin name]
    dict set model_pins $name [get_property $pin direction]
    if {![dict exists $lef_pins $name]} {
        fail "model pin $name is not in the LEF"
    } elseif {[dict get $lef_pins $name] ne [get_property $pin direction]} {
        fail "$name is [dict get $lef_pins $name] in the LEF and [get_property $pin direction] in the model"
    }
}
set unconnected 0
dict for {name direction} $lef_pins {
    if {![dict exists $model_pins $name]} {
        fail "LEF pin $name is not in the model"
    }
    set iterm [$instance findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "LEF pin $name is not connected in the top"
        incr unconnected
    }
}
puts [format "  pins: %d signal pins in the LEF, %d in the model, %d unconnected; supply pins %s" \
    [dict size $lef_pins] [dict size $model_pins] $unconnected $supplies]

# Arcs of the model, by pin and role
set arcs {}
foreach arc_set [$library_cell timing_arc_sets] {
    dict lappend arcs [[$arc_set to] name] [$arc_set role]
}

read_sdc $boundary_sdc
set idle {}
set channel [open $boundary_sdc]
foreach line [split [read $channel] \n] {
    regexp {^# Ports without a timing path in this mode: (.*)$} $line -> idle
}
close $channel

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Ports constrained, arcs present
set counts {}
dict for {name direction} $lef_pins {
    set port [get_ports $name]
    set roles [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    if {$name in $idle} {
        if {[llength [lsearch -all -inline -not -glob $roles *clock*]]} {
            fail "$name has no timing path in this mode by the constraints, but the model gives it $roles"
        }
        dict incr counts "without a timing path in this mode"
        continue
    }
    if {$name in $clock_ports} {
        foreach role {"min clock tree path" "max clock tree path"} {
            if {$role ni $roles} {
                fail "clock $name has no $role in the model"
            }
        }
        dict incr counts "clocks with their insertion"
        continue
    }
    if {$direction eq "input"} {
        set late [find_timing_paths -from $port -path_delay max -group_path_count 1]
        set early [find_timing_paths -from $port -path_delay min -group_path_count 1]
        if {![llength $late]} {
            fail "input $name reaches no setup check: [expr {[llength $roles] ? "no input delay" : "no arc in the model"}]"
        } elseif {[llength $early]} {
            dict incr counts "inputs with setup and hold"
        } elseif {"hold" in $roles} {
            fail "input $name has a hold arc in the model but no hold check at the top"
        } else {
            dict incr counts "asynchronous inputs, setup or recovery only"
        }
    } else {
        set late [find_timing_paths -to $port -path_delay max -group_path_count 1]
        set early [find_timing_paths -to $port -path_delay min -group_path_count 1]
        if {![llength $late] || ![llength $early]} {
            fail "output $name is not timed late and early: [expr {"Reg Clk to Q" in $roles ? "no output delay" : "no clock to output arc in the model"}]"
        } else {
            dict incr counts "outputs with clock to output"
        }
    }
}
dict for {label count} $counts {
    puts [format "  %4d %s" $count $label]
}

# Budgets at the boundary
foreach side {max min} label {setup hold} {
    set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $worst]} {
        set end [lindex $worst 0]
        puts [format "  worst %s slack at the ports %.1f ps, %s to %s" $label [expr {[$end slack] * 1e12}] \
            [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
    }
}

puts ""
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "FAIL read-in, mode $mode, corner $corner: [llength $failures] failures"
    exit 1
}
puts "PASS read-in, mode $mode, corner $corner"
