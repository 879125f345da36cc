# Liberty model of one mode and corner against flat timing of the routed block

set reporting_session 1
source flow/setup.tcl
source scripts/liberty_model.tcl

set mode $::env(MODE)
set corner [lindex [dict keys $corners] 0]
set model_file $::env(MODEL)
set boundary_sdc $::env(BOUNDARY_SDC)
set tolerance_share 0.02
set tolerance_floor 5.0
set picoseconds 1e12
set failures {}
set compared 0
set worst {0.0 ""}

read_spef $::env(SPEF)
puts "Model check: mode $mode, corner $corner"
puts "  model $model_file"
puts "  flat timing of $::env(LAYOUT_IN) on $::env(SPEF)"

proc fail {text} {
    lappend ::failures $text
}

# Model
if {[catch {liberty_model::load $model_file} model]} {
    puts "FAIL the model cannot be read: $model"
    exit 1
}
if {[dict get $model time_unit] ne "1ps" || ![regexp {^1\s*,\s*fF$} [dict get $model load_unit]]} {
    fail "model units are [dict get $model time_unit] and [dict get $model load_unit], not 1ps and 1 fF"
}
if {[dict get $model cells] ne [list $design]} {
    fail "model holds the cells [dict get $model cells], not $design alone"
}
if {![string match -nocase *typical* [dict get $model comment]]} {
    fail "model has no note on the macros' typical-only views"
}

# The top times the model through the boundary constraints: their derates
# apply to the model's delay arcs, and their loads to its outputs.
set derate {}
set external_load {}
set channel [open $boundary_sdc]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_timing_derate\s+(?:-cell_delay\s+)?-(early|late)\s+([0-9.]+)\s*$} $line -> side value]} {
        dict set derate $side $value
    } elseif {[regexp {^set_load\s+-pin_load\s+([0-9.]+)\s+\[get_ports \{([^\}]+)\}\]} $line -> value port]} {
        dict set external_load $port $value
    }
}
close $channel
foreach side {early late} {
    if {![dict exists $derate $side]} {
        puts "FAIL $boundary_sdc sets no $side cell derate"
        exit 1
    }
}
puts [format "  delay arcs derated by %.2f early and %.2f late, as %s sets them" \
    [dict get $derate early] [dict get $derate late] $boundary_sdc]

# Model arcs: {pin kind transition clock edge} for checks, {pin kind
# transition clock side} for delays. Two groups with one key take the
# value that binds: the larger check, the later or earlier delay.
set model_arcs {}
set kept 0
set not_compared {}
proc keep {key value rule} {
    global model_arcs kept
    if {[dict exists $model_arcs $key]} {
        set value [tcl::mathfunc::$rule $value [dict get $model_arcs $key]]
    }
    dict set model_arcs $key $value
    incr kept
}

dict for {pin_name pin} [dict get $model pins] {
    foreach timing [dict get $pin timing] {
        set type [dict get $timing type]
        set clock [dict get $timing related_pin]
        set tables [dict get $timing tables]
        set before $kept
        if {[catch {
            switch -regexp -matchvar match -- $type {
                {^(setup|hold)_(rising|falling)$} {
                    lassign $match -> check edge
                    set point {related_pin_transition 0 constrained_pin_transition 0}
                    foreach {table transition} {rise_constraint rise fall_constraint fall} {
                        if {[dict exists $tables $table]} {
                            keep [list $pin_name $check $transition $clock [expr {$edge eq "rising" ? "rise" : "fall"}]] \
                                [liberty_model::lookup $model [dict get $tables $table] $point] max
                        }
                    }
                }
                {^(rising_edge|falling_edge|combinational)$} {
                    set kind [expr {$type eq "combinational" ? "through" : "clock_to_output"}]
                    if {![dict exists $external_load $pin_name]} {
                        error "no load on $pin_name in $boundary_sdc"
                    }
                    set load [expr {[dict get $pin capacitance] + [dict get $external_load $pin_name]}]
                    set point [list input_net_transition 0 total_output_net_capacitance $load]
                    set side [expr {[dict get $timing early] ? "early" : "late"}]
                    foreach {table transition} {cell_rise rise cell_fall fall} {
                        if {[dict exists $tables $table]} {
                            set value [expr {[liberty_model::lookup $model [dict get $tables $table] $point] * [dict get $derate $side]}]
                            keep [list $pin_name $kind $transition $clock $side] $value [expr {$side eq "early" ? "min" : "max"}]
                        }
                    }
                }
                {^(min|max)_clock_tree_path$} {
                    set side [expr {[string match min* $type] ? "early" : "late"}]
                    set table [dict get $tables cell_rise]
                    set value [expr {[liberty_model::lookup $model $table {input_net_transition 0}] * [dict get $derate $side]}]
                    keep [list $pin_name insertion rise $pin_name $side] $value [expr {$side eq "early" ? "min" : "max"}]
                }
                {^(min_pulse_width|minimum_period)$} {
                    dict lappend not_compared $type $pin_name
                    if {$type eq "minimum_period"} {
                        set value [liberty_model::lookup $model [dict get $tables rise_constraint] {}]
                        puts [format "  %s minimum period in the model %.1f ps" $pin_name $value]
                    }
                    incr kept
                }
                default {
                    error "timing type $type that the check does not know"
                }
            }
        } message]} {
            fail "$pin_name $type related to $clock: $message"
        } elseif {$kept == $before} {
            fail "$pin_name $type related to $clock: a timing group without tables"
        }
    }
}
dict for {type pins} $not_compared {
    puts "  $type of [join $pins {, }] read, not compared"
}

# Flat timing
proc ps {seconds} {
    expr {$seconds * $::picoseconds}
}

# Source port of a clock path: the last pin on the way back from a register.
proc source_port {path} {
    set origin [lindex [$path pins] end]
    if {![sta::Pin_is_top_level_port $origin]} {
        error "the path starts at [get_full_name $origin], not at a port"
    }
    return [get_full_name $origin]
}

set flat_arcs {}
proc flat {key value rule} {
    global flat_arcs
    if {[dict exists $flat_arcs $key]} {
        set value [tcl::mathfunc::$rule $value [dict get $flat_arcs $key]]
    }
    dict set flat_arcs $key $value
}

set clock_ports {}
foreach clock [all_clocks] {
    if {[$clock is_virtual] || [$clock is_generated]} continue
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] [get_name $clock]
    }
}

set block [ord::get_db_block]
set inputs {}
set outputs {}
set constants {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set port [get_ports $name]
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
        dict set constants $name $value
    } elseif {[dict exists $clock_ports $name]} {
        continue
    } elseif {[$term getIoType] eq "INPUT"} {
        lappend inputs $name
    } elseif {[$term getIoType] eq "OUTPUT"} {
        lappend outputs $name
    } else {
        fail "$name is neither an input nor an output"
    }
}

# Inputs: setup and hold against the capturing clock's edge at its port
foreach name $inputs {
    foreach side {max min} check {setup hold} {
        foreach transition {rise fall} {
            set ends [find_timing_paths -${transition}_from [get_ports $name] -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_output_delay]} continue
                if {[catch {
                    set start [lindex [$end points] 0]
                    set data [ps [expr {[$end data_arrival_time] - [$start arrival]}]]
                    set clock_path [$end target_clk_path]
                    set clock_arrival [ps [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
                    set margin [ps [$end margin]]
                    set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                    set value [expr {$check eq "setup" ? $data + $margin - $clock_arrival : $clock_arrival + $margin - $data}]
                    flat [list $name $check $transition [source_port $clock_path] $edge] $value max
                } message]} {
                    fail "$name $check from [get_full_name [$end pin]]: $message"
                }
            }
        }
    }
}

# Outputs: clock to output from the launching clock's edge at its port, or
# the delay from an input for a path through the block
foreach name $outputs {
    foreach side {max min} label {late early} rule {max min} {
        foreach transition {rise fall} {
            set ends [find_timing_paths -${transition}_to [get_ports $name] -path_delay $side -unconstrained \
                -group_path_count 100 -endpoint_path_count 100]
            foreach end $ends {
                if {[catch {
                    set path [$end path]
                    set origin [source_port $path]
                    if {[dict exists $clock_ports $origin]} {
                        set launch [lindex [[lindex [get_clocks [dict get $clock_ports $origin]] 0] waveform] 0]
                        set value [expr {[ps [$end data_arrival_time]] - $launch}]
                        flat [list $name clock_to_output $transition $origin $label] $value $rule
                    } else {
                        set start [lindex [$end points] 0]
                        set value [ps [expr {[$end data_arrival_time] - [$start arrival]}]]
                        flat [list $name through $transition $origin $label] $value $rule
                    }
                } message]} {
                    fail "$name from [get_full_name [$end startpoint]]: $message"
                }
            }
        }
    }
}

# Clocks: earliest and latest arrival at any sink of the port's tree,
# generated clocks included
set latest {}
dict for {port clock_name} $clock_ports {
    set clocks [list [get_clocks $clock_name]]
    foreach clock [all_clocks] {
        if {![$clock is_generated]} continue
        foreach source [get_property $clock sources] {
            foreach start [get_fanin -to $source -flat -trace_arcs all -startpoints_only] {
                foreach master [get_property $start clocks] {
                    if {[get_name $master] eq $clock_name} {
                        lappend clocks $clock
                    }
                }
            }
        }
    }
    set sinks 0
    foreach clock [lsort -unique $clocks] {
        foreach pin [all_registers -clock_pins -clock $clock] {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early]} {
                fail "$port: no arrival at [get_full_name $pin]"
                continue
            }
            flat [list $port insertion rise $port late] $late max
            flat [list $port insertion rise $port early] $early min
            if {![dict exists $latest $port [get_name $clock]] || $late > [dict get $latest $port [get_name $clock]]} {
                dict set latest $port [get_name $clock] $late
            }
            incr sinks
        }
    }
    puts [format "  %s reaches %d sinks through the clocks %s" $port $sinks [lmap clock [lsort -unique $clocks] { get_name $clock }]]
}
foreach clock [all_clocks] {
    if {![$clock is_generated]} continue
    set found 0
    dict for {port figures} $latest {
        if {[dict exists $figures [get_name $clock]]} {
            set found 1
        }
    }
    if {!$found} {
        fail "generated clock [get_name $clock] has no sink under any clock port"
    }
}

# Pin insertion of a port that also carries a divided clock
# The model has no pin for the divided clock, so its sinks count on the
# master's pin. The integration notes give that pin's late insertion as the
# latest sink behind the pin, of either clock, and the check holds the model
# to it and says whose sink sets it.
dict for {port figures} $latest {
    set own_clock [dict get $clock_ports $port]
    set divided [lsearch -all -inline -not -exact [dict keys $figures] $own_clock]
    if {![llength $divided] || ![dict exists $figures $own_clock]} continue
    set key [list $port insertion rise $port late]
    if {![dict exists $model_arcs $key]} {
        fail "$port late insertion is not in the model"
        continue
    }
    set model_value [dict get $model_arcs $key]
    set own [dict get $figures $own_clock]
    set line [format "  %s late insertion in the model %.1f ps, latest sink of %s %.1f ps" $port $model_value $own_clock $own]
    set expected $own_clock
    foreach name $divided {
        set figure [dict get $figures $name]
        append line [format ", of %s %.1f ps" $name $figure]
        if {$figure > [dict get $figures $expected]} {
            set expected $name
        }
    }
    puts $line
    set figure [dict get $figures $expected]
    set allowed [expr {max($tolerance_share * abs($figure), $tolerance_floor)}]
    if {abs($model_value - $figure) > $allowed} {
        fail [format "%s late insertion in the model is %.1f ps, not the latest sink behind the pin, %s's at %.1f ps, as the integration notes give it (allowed %.1f)" \
            $port $model_value $expected $figure $allowed]
    } else {
        puts [format "  %s late insertion is the latest sink behind the pin, %s's" $port $expected]
    }
}

# Comparison
set report {}
foreach key [lsort -unique [concat [dict keys $model_arcs] [dict keys $flat_arcs]]] {
    set label [join $key " "]
    if {![dict exists $model_arcs $key]} {
        fail [format "%-52s missing in the model (flat %.1f ps)" $label [dict get $flat_arcs $key]]
        continue
    }
    if {![dict exists $flat_arcs $key]} {
        fail [format "%-52s in the model (%.1f ps) but not in flat timing" $label [dict get $model_arcs $key]]
        continue
    }
    set model_value [dict get $model_arcs $key]
    set flat_value [dict get $flat_arcs $key]
    set difference [expr {$model_value - $flat_value}]
    set allowed [expr {max($tolerance_share * abs($flat_value), $tolerance_floor)}]
    incr compared
    lappend report [format "%-52s model %8.1f  flat %8.1f  difference %6.1f ps" $label $model_value $flat_value $difference]
    if {abs($difference) > abs([lindex $worst 0])} {
        set worst [list $difference $label]
    }
    if {abs($difference) > $allowed} {
        fail [format "%-52s model %.1f ps, flat %.1f ps, off by %.1f ps (allowed %.1f)" $label $model_value $flat_value $difference $allowed]
    }
}

if {[info exists ::env(REPORT)]} {
    set channel [open $::env(REPORT) w]
    puts $channel [join $report \n]
    close $channel
}

# Summary
puts ""
foreach kind {setup hold clock_to_output through insertion} {
    set count [llength [lsearch -all -exact -index 1 [dict keys $flat_arcs] $kind]]
    puts [format "  %-16s %4d arcs in flat timing" $kind $count]
}
dict for {name value} $constants {
    puts "  $name held at $value in this mode, no arc"
}
set asynchronous {}
foreach name $inputs {
    set checks {}
    foreach key [dict keys $flat_arcs] {
        if {[lindex $key 0] eq $name} {
            lappend checks [lindex $key 1]
        }
    }
    if {[lsort -unique $checks] eq "setup"} {
        lappend asynchronous $name
    }
}
puts "  [llength $asynchronous] asynchronous inputs, setup or recovery and no hold in both: $asynchronous"
set without {}
foreach name [concat $inputs $outputs] {
    if {[lsearch -exact -index 0 [dict keys $flat_arcs] $name] < 0 && [lsearch -exact -index 0 [dict keys $model_arcs] $name] < 0} {
        lappend without $name
    }
}
puts "  [llength $without] ports with no timing path in this mode and no arc: $without"
puts [format "  %d arcs compared, largest difference %.1f ps (%s)" $compared [lindex $worst 0] [lindex $worst 1]]
puts ""
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "FAIL model check, mode $mode, corner $corner: [llength $failures] failures"
    exit 1
}
puts "PASS model check, mode $mode, corner $corner"
