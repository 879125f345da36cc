# Setup paths of one database by class of the speed grade's plan

set reporting_session 1
source flow/setup.tcl
set clock_tree_built [info exists ::env(CLOCK_TREE_BUILT)]

set corner [lindex [dict keys $corners] 0]
set near [expr {[info exists ::env(NEAR_PS)] ? $::env(NEAR_PS) : 30.0}]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "from $::env(SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "Classes: $::env(LAYOUT_IN), corner $corner, parasitics $parasitics, clocks [expr {$clock_tree_built ? {propagated} : {ideal}}]"

# Classes of the plan's table, in order; a path joins the first that matches
# its start (s) or end (e) register, port or macro instance
set classes {
    constants    {e u_mapper.u_constants.*}
    flush_job    {s u_axi_regs.job_client* s u_axi_regs.sequence_state*}
    flush_ack    {s u_credit_return.clear_ack* s u_credit_return.grant_ack*}
    express_port {s exp_*}
    decode       {s u_mapper.m0_client*}
    accumulator  {s u_mapper.m2_a* s u_mapper.m2_k* s u_mapper.m2_p_negative* s u_mapper.m2_rp*}
    macro_read   {s *u_ram* s *u_macro*}
}

proc pin_owner {pin} {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[get_property $pin is_port]} {
        return $name
    }
    return [string map {\\ ""} [get_full_name [get_property $pin instance]]]
}

proc is_macro_pin {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    string match fakeregfile_* [get_property [get_property [get_property $pin instance] liberty_cell] name]
}

proc class_of {start_pin end_pin} {
    set start [pin_owner $start_pin]
    set end [pin_owner $end_pin]
    foreach {class patterns} $::classes {
        foreach {side pattern} $patterns {
            set name [expr {$side eq "s" ? $start : $end}]
            if {[string match $pattern $name]} {
                return $class
            }
        }
        if {$class eq "macro_read" && [is_macro_pin $start_pin]} {
            return $class
        }
    }
    return other
}

# Parts of one path, in ps: launch clock, cells (clock to Q included),
# wires, capture clock, setup, uncertainty, CRPR
proc path_parts {end} {
    set points [get_property $end points]
    set first [get_property [lindex $points 0] pin]
    set launch [get_property [lindex $points 0] arrival]
    set previous $launch
    set cells 0.0
    set wires 0.0
    foreach point [lrange $points 1 end] {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
            set wires [expr {$wires + $arrival - $previous}]
        } else {
            set cells [expr {$cells + $arrival - $previous}]
        }
        set previous $arrival
    }
    set launch_clock [expr {[get_property $first is_port] ? 0.0 : $launch}]
    set capture [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
    set uncertainty [expr {[$end target_clk_arrival] + [$end check_crpr] - [$end margin] - [$end data_required_time]}]
    list $launch_clock $cells $wires [expr {$capture * 1e12}] [expr {[$end margin] * 1e12}] [expr {$uncertainty * 1e12}] \
        [expr {[$end check_crpr] * 1e12}] [expr {[$end target_clk_time] * 1e12}] [llength $points]
}

# Every setup end within NEAR_PS of failing, its worst path each
set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 200000 -endpoint_path_count 1 -slack_max $near]
set worst {}
set failing {}
set close {}
set total {}
foreach end $ends {
    if {![$end is_check]} {
        continue
    }
    set points [get_property $end points]
    set class [class_of [get_property [lindex $points 0] pin] [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $end]
    }
    dict incr close $class
    if {$slack < 0} {
        dict incr failing $class
        dict set total $class [expr {[expr {[dict exists $total $class] ? [dict get $total $class] : 0.0}] + $slack}]
    }
}

puts [format "  %-13s %7s %9s %6s %6s  %s" class worst TNS fail near "worst path"]
foreach class [concat [dict keys $classes] other] {
    if {![dict exists $worst $class]} {
        puts [format "  %-13s %7s %9s %6d %6d  none within %.0f ps" $class - - 0 0 $near]
        continue
    }
    lassign [dict get $worst $class] slack end
    set points [get_property $end points]
    puts [format "  %-13s %7.1f %9.1f %6d %6d  %s -> %s (%s to %s)" $class $slack \
        [expr {[dict exists $total $class] ? [dict get $total $class] : 0.0}] \
        [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}] [dict get $close $class] \
        [pin_owner [get_property [lindex $points 0] pin]] [pin_owner [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint_clock]] [get_full_name [get_property $end endpoint_clock]]]
}
puts ""
puts [format "  %-13s %7s %7s %7s %7s %7s %7s %7s %7s %6s" class launch cells wires capture setup uncert CRPR edge points]
foreach class [concat [dict keys $classes] other] {
    if {![dict exists $worst $class]} {
        continue
    }
    lassign [path_parts [lindex [dict get $worst $class] 1]] launch cells wires capture setup uncertainty crpr edge count
    puts [format "  %-13s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6d" $class $launch $cells $wires \
        $capture $setup $uncertainty $crpr $edge $count]
}
