# Figures of the integration notes from flat timing of the routed block, one corner

set reporting_session 1
source flow/setup.tcl

set corner [lindex [dict keys $corners] 0]
set side [expr {$corner eq "slow" ? "max" : "min"}]
read_spef $::env(SPEF)
puts "Integration figures: corner $corner, $::env(LAYOUT_IN) on $::env(SPEF), [file tail $::env(SDC)]"

proc pin_arrival {pin side {edges {rise fall}}} {
    set values {}
    foreach edge $edges {
        set value [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        }
    }
    if {$values eq {}} {
        error "no $side arrival at [get_full_name $pin]"
    }
    return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Express input registers' core_clk arrival
# Every register that an express port reaches without another register
# between them takes the express budget.
set arrivals {max {} min {}}
set registers 0
foreach endpoint [get_fanout -from [get_ports {exp_valid exp_slot* exp_mfs exp_data*}] -endpoints_only -flat] {
    set instance [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -quiet [get_full_name $instance]/CLK]
    if {$clock_pin eq ""} {
        continue
    }
    incr registers
    foreach kind {max min} {
        dict lappend arrivals $kind [pin_arrival $clock_pin $kind rise]
    }
}
if {$registers == 0} {
    puts "FAIL no register behind the express ports"
    exit 1
}
foreach kind {max min} {
    set values [dict get $arrivals $kind]
    puts [format "Express registers: %d, core_clk %s arrival %.1f to %.1f ps" $registers \
        [expr {$kind eq "max" ? "late" : "early"}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# cfg_phase at the pin
set phase [get_property [get_ports cfg_phase] arrival_${side}_rise]
set phase_fall [get_property [get_ports cfg_phase] arrival_${side}_fall]
set phase [expr {$side eq "max" ? max($phase, $phase_fall) : min($phase, $phase_fall)}]
puts [format "cfg_phase: %s arrival %.1f ps after the core_clk edge at the pin" \
    [expr {$side eq "max" ? "latest" : "earliest"}] $phase]

# Reset paths, from each reset pin to its latest endpoint
foreach reset {core_rst_n cli_rst_n line_rst_n} {
    set paths [find_timing_paths -from [get_ports $reset] -path_delay max -group_path_count 10000 -endpoint_path_count 1]
    if {$paths eq ""} {
        puts "FAIL no timed path from $reset"
        exit 1
    }
    set longest -1.0
    set worst_slack 1e9
    foreach path $paths {
        set points [get_property $path points]
        set length [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        if {$length > $longest} {
            set longest $length
            set latest_pin [get_full_name [get_property $path endpoint]]
        }
        set worst_slack [expr {min($worst_slack, [get_property $path slack])}]
    }
    puts [format "Reset path: %-10s %7.1f ps to %s over %d endpoints, worst slack %.1f ps" $reset $longest \
        $latest_pin [llength $paths] $worst_slack]
}
