# Timing of the routed block in one mode at one corner

# It reads the parasitics of flow/extract.tcl, as the repair stage does. On
# the layout tool's own extraction final-21 read -18.3 ps of core_clk setup
# and -15.9 ps of shift hold at FF, where the sign-off read +12.3 ps and
# +2.2 ps; on this reading the final stage gives +12.3 ps too.
set clock_tree_built 1
set reporting_session 1
source flow/setup.tcl

set corner [lindex [dict keys $corners] 0]
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)

# Parasitics
# A database before routing has no SPEF, so its wires are estimated from
# the placement, and the summary says so.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    # Each port budget's reference register is picked from the clock
    # arrivals when the constraints are read, so they are read again on the
    # extracted wires, as sign-off reads them. Picked before the SPEF, they
    # read 14.0 ps less on the scan inputs' bound and 2.2 ps more on
    # line_clk's inputs than sign-off on final-23.
    read_sdc $::env(SDC)
    set parasitics "from $::env(SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF"
}
puts [format "Timing: %-5s %-4s parasitics %s" $mode $corner $parasitics]

foreach side {max min} {
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
        -digits 1 > $report_dir/timing_${mode}_${corner}_$side.rpt
}

# Worst path of one path group, or of all groups for an empty name
# The timer answers a group name that it does not know with the paths of
# every group, so each path's group is checked.
proc worst_path {group side} {
    set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {$group ne ""} {
        lappend options -path_group [list $group]
    }
    if {$group eq "unconstrained"} {
        lappend options -unconstrained
    }
    if {[catch {find_timing_paths {*}$options} paths]} {
        error "final timing: path group '$group' cannot be read: $paths"
    }
    set worst ""
    foreach path $paths {
        if {$group ne "" && [$path path_group_name] ne $group} {
            error "final timing: path group '$group' cannot be read, the timer gave a path of '[$path path_group_name]'"
        }
        if {$worst eq "" || ($group ne "unconstrained" && [get_property $path slack] < [get_property $worst slack])} {
            set worst $path
        }
    }
    return $worst
}

proc path_text {path} {
    format "from %s to %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Every path group, not the clock groups alone
# On final-21 the sign-off's least hold (+2.2 ps) lay outside the clock
# groups, whose least was +5.1 ps (timing-2).
set groups [sta::path_group_names]
foreach clock [all_clocks] {
    if {[get_name $clock] ni $groups} {
        error "final timing: clock [get_name $clock] has no path group among: $groups"
    }
}

set least {}
foreach group $groups {
    foreach side {max min} check {setup hold} {
        set path [worst_path $group $side]
        if {$path eq ""} {
            puts [format "Timing: %-5s %-4s %-13s %-5s    none" $mode $corner $group $check]
            continue
        }
        set role [$path check_role]
        set note [expr {$role eq $check ? "" : "($role) "}]
        if {$group eq "unconstrained"} {
            puts [format "Timing: %-5s %-4s %-13s %-5s no check, %s" $mode $corner $group $check [path_text $path]]
            continue
        }
        set slack [get_property $path slack]
        puts [format "Timing: %-5s %-4s %-13s %-5s %7.1f ps %s%s" $mode $corner $group $check $slack $note [path_text $path]]
        if {![dict exists $least $check] || $slack < [lindex [dict get $least $check] 0]} {
            dict set least $check [list $slack $group $path]
        }
    }
}

# Least setup and hold of the design
# A search over all groups at once must find the same figure, or a group
# was missed.
foreach side {max min} check {setup hold} {
    set path [worst_path "" $side]
    if {$path eq "" || ![dict exists $least $check]} {
        error "final timing: no $check path in mode $mode at $corner"
    }
    lassign [dict get $least $check] slack group worst
    if {abs([get_property $path slack] - $slack) > 0.05} {
        error [format "final timing: least %s over all groups %.1f ps (%s) differs from the groups' %.1f ps" \
            $check [get_property $path slack] [$path path_group_name] $slack]
    }
    puts [format "Timing: %-5s %-4s least %-5s %7.1f ps in %s %s" $mode $corner $check $slack $group [path_text $worst]]
}

# Limits and skew
# scan_en and scan_mode change with the mode, so their trees' slew is
# counted with them free, as sign-off judges it: final-18 counted none while
# sign-off found a scan_en leaf at 445 ps.
set mode_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $mode_ports
set limits $report_dir/timing_limits_${mode}_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
set file [open $limits]
puts [format "Timing: %-5s %-4s %d slew, capacitance or fanout violations" $mode $corner [regexp -all {VIOLATED} [read $file]]]
close $file
report_clock_skew -digits 1 > $report_dir/clock_skew_${mode}_$corner.rpt
