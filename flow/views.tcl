# Timing view and constraints of one mode at one corner, from the final database

set reporting_session 1
source flow/setup.tcl

set corner [lindex [dict keys $corners] 0]
set mode $::env(MODE)
set out [file rootname $::env(LAYOUT_IN)]
set generated "written by flow/views.tcl (make final) from the routed database; regenerate, do not edit"

read_spef $out.spef

# Liberty model
# The layout tool stamps its own name into the first line, which gives way
# to ours, so that the committed copy under views/ names the generator.
set model $out.${mode}_$corner.lib
write_timing_model -corner $corner -library_name ${design}_${mode}_$corner $model.raw
set channel [open $model.raw]
set text [read $channel]
close $channel
file delete $model.raw
regsub {^/\*[^\n]*\*/\n} $text "" text
set text "/* Timing model of $design, mode $mode, corner $corner, $generated. */\n$text"
set note "Register-file macros have typical-only views, derated by [expr {round(100 * $typical_macro_derate)}]% inside the block, so arcs through them are estimates"
if {![regsub {\n  comment : "[^"\n]*";} $text "\n  comment : \"$note\";" text]} {
    error "views: no library comment in $model to carry the note on the macros"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel

# Flat constraints, for timing the netlist with its parasitics
write_sdc $out.$mode.sdc

# Boundary constraints, for a top that times the block by its model
# The model has no inner pins, so the reference pins of the port budgets
# give way to this corner's mean clock arrival at the block's registers, and
# cfg_clk becomes a virtual clock on core_clk's edges.
set channel [open $out.$mode.sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel

set lines {}
set virtual {}
set uncertainty {}
set means {}
foreach line [split $text \n] {
    if {[regexp {^\s*(#.*)?$} $line] || [string match current_design* $line]} continue
    if {[regexp {^create_generated_clock -name (\S+) -source \[get_ports \{([^\}]+)\}\] -divide_by (\d+) \[get_pins} $line -> name source ratio]} {
        set master ""
        foreach clock [all_clocks] {
            if {![$clock is_generated] && [get_full_name [get_property $clock sources]] eq $source} {
                set master [get_name $clock]
            }
        }
        if {$master eq ""} {
            error "views: no clock on $source, the source of $name"
        }
        lappend lines "create_clock -name $name -period [format %.4f [get_property [get_clocks $name] period]]"
        dict set virtual $name [list $master $ratio]
        continue
    }
    if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $line -> side value name]} {
        dict set uncertainty $name $side $value
    }
    if {[regexp {^set_propagated_clock \[get_clocks \{([^\}]+)\}\]} $line -> name] && [dict exists $virtual $name]} continue
    if {[regexp {^set_timing_derate .*\[get_lib_cells} $line]} continue
    if {[regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports .*\])$} $line -> command value clock options ports]} {
        if {![dict exists $means $clock]} {
            dict set means $clock [mean_clock_arrival $clock]
        }
        set mean [dict get $means $clock]
        set delay [expr {$command eq "set_input_delay" ? $value + $mean : $value - $mean}]
        lappend lines "$command [format %.1f $delay] -clock \[get_clocks {$clock}\] $options$ports"
        continue
    }
    if {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $line]} {
        error "views: the boundary constraints cannot carry '$line'"
    }
    lappend lines [regsub -all {\s+} $line " "]
}

# Every cfg_clk edge is a core_clk edge, so the model's core_clk arcs of
# the ports on a divided clock get as many core_clk cycles.
dict for {name relation} $virtual {
    lassign $relation master ratio
    lappend lines "# $name rises on one $master edge in $ratio (cfg_phase marks it), so its ports get $ratio cycles of $master."
    lappend lines "set_multicycle_path -setup -end $ratio -from \[get_clocks {$name}\] -to \[get_clocks {$master}\]"
    lappend lines "# Same ports, hold back on the launching edge."
    lappend lines "set_multicycle_path -hold -end [expr {$ratio - 1}] -from \[get_clocks {$name}\] -to \[get_clocks {$master}\]"
    lappend lines "# Outputs on $name, launched by the $master edge that starts a $name cycle."
    lappend lines "set_multicycle_path -setup -start $ratio -from \[get_clocks {$master}\] -to \[get_clocks {$name}\]"
    lappend lines "# Same ports, hold back on the launching edge."
    lappend lines "set_multicycle_path -hold -start [expr {$ratio - 1}] -from \[get_clocks {$master}\] -to \[get_clocks {$name}\]"
    foreach side {setup hold} {
        if {[dict exists $uncertainty $name $side]} {
            lappend lines "set_clock_uncertainty -$side [dict get $uncertainty $name $side] -from \[get_clocks {$name}\] -to \[get_clocks {$master}\]"
        }
    }
}

# Ports that reach no timing check in this mode: held by case analysis,
# clocks of the other mode, inputs that the block does not read and
# outputs that the mode does not time
set clock_sources {}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        lappend clock_sources {*}[lmap source [get_property $clock sources] { get_full_name $source }]
    }
}
set idle {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND} || [$term getName] in $clock_sources} continue
    set port [get_ports [$term getName]]
    if {[$term getIoType] eq "INPUT"} {
        set found [find_timing_paths -from $port -group_path_count 1]
    } else {
        set found [find_timing_paths -to $port -group_path_count 1]
    }
    if {![llength $found]} {
        lappend idle [$term getName]
    }
}

set channel [open $out.${mode}_$corner.sdc w]
puts $channel "# Boundary constraints of $design, mode $mode, corner $corner, $generated."
puts $channel "# Read with the model $design.${mode}_$corner.lib. Port budgets count from the mean clock"
puts $channel "# arrival at the block's registers, which differs by corner:"
dict for {clock mean} $means {
    puts $channel [format "#   %-9s %7.1f ps" $clock $mean]
}
puts $channel "# Ports without a timing path in this mode: $idle"
puts $channel [join $lines \n]
close $channel
