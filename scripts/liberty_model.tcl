# Reader for the block's Liberty timing model

namespace eval liberty_model {}

# The file as a tree of groups: {kind argument attributes children}. A line
# that fits no Liberty form is an error, never skipped.
proc liberty_model::read_tree {path} {
    set channel [open $path]
    set text [::read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text "" text

    set stack [list [list root "" {} {}]]
    set pending ""
    set number 0
    foreach line [split $text \n] {
        incr number
        set line [string trim $line]
        if {$pending ne ""} {
            append pending " " [string trimright $line \\]
            if {![string match *\; $line]} continue
            set line $pending
            set pending ""
        }
        if {$line eq ""} continue
        if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> kind argument]} {
            lappend stack [list $kind [string trim $argument {" }] {} {}]
        } elseif {$line eq "\}"} {
            if {[llength $stack] < 2} {
                error "$path line $number: closing brace without a group"
            }
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            set parent [lindex $stack end]
            lset parent 3 [concat [lindex $parent 3] [list $group]]
            lset stack end $parent
        } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> key value]} {
            set group [lindex $stack end]
            lset group 2 [concat [lindex $group 2] [list $key [string trim $value {" }]]]
            lset stack end $group
        } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
            set group [lindex $stack end]
            lset group 2 [concat [lindex $group 2] [list $key $value]]
            lset stack end $group
        } elseif {[regexp {^\w+\s*\(} $line]} {
            set pending [string trimright $line \\]
        } else {
            error "$path line $number: cannot parse '$line'"
        }
    }
    if {$pending ne "" || [llength $stack] != 1} {
        error "$path: file ends inside a group or an attribute"
    }
    return [lindex $stack 0 3]
}

proc liberty_model::numbers {text} {
    set rows {}
    foreach {-> row} [regexp -all -inline {"([^"]*)"} $text] {
        lappend rows [lmap value [split $row ,] {
            set value [string trim $value]
            if {![string is double -strict $value]} {
                error "not a number in a table: '$value'"
            }
            set value
        }]
    }
    if {![llength $rows]} {
        error "table without values: '$text'"
    }
    return $rows
}

proc liberty_model::attribute {group key} {
    foreach {name value} [lindex $group 2] {
        if {$name eq $key} {
            return $value
        }
    }
    return ""
}

# Model as a dict: library units, templates, and per pin its direction,
# capacitance, clock flag and timing groups. A timing group holds its
# related pin, type, whether it is the early copy (sdf_cond) and its tables.
proc liberty_model::load {path} {
    set tree [read_tree $path]
    if {[llength $tree] != 1 || [lindex $tree 0 0] ne "library"} {
        error "$path: no single library group"
    }
    set library [lindex $tree 0]
    set model [dict create file $path library [lindex $library 1] templates {} pins {} cells {}]
    dict set model time_unit [attribute $library time_unit]
    dict set model load_unit [attribute $library capacitive_load_unit]
    dict set model comment [attribute $library comment]

    foreach group [lindex $library 3] {
        lassign $group kind argument attributes children
        switch $kind {
            lu_table_template {
                set template {}
                foreach {key value} $attributes {
                    if {[string match variable_* $key]} {
                        dict set template $key $value
                    } elseif {[string match index_* $key]} {
                        dict set template $key [lindex [numbers $value] 0]
                    }
                }
                dict set model templates $argument $template
            }
            cell {
                dict lappend model cells $argument
                foreach child $children {
                    if {[lindex $child 0] eq "bus"} {
                        foreach member [lindex $child 3] {
                            if {[lindex $member 0] eq "pin"} {
                                dict set model pins [lindex $member 1] [pin $member]
                            }
                        }
                    } elseif {[lindex $child 0] eq "pin"} {
                        dict set model pins [lindex $child 1] [pin $child]
                    }
                }
            }
        }
    }
    return $model
}

proc liberty_model::pin {group} {
    lassign $group kind name attributes children
    set pin [dict create name $name timing {}]
    dict set pin direction [attribute $group direction]
    dict set pin capacitance [attribute $group capacitance]
    dict set pin clock [expr {[attribute $group clock] eq "true"}]
    foreach child $children {
        if {[lindex $child 0] ne "timing"} continue
        set timing [dict create \
            related_pin [attribute $child related_pin] \
            type [attribute $child timing_type] \
            early [expr {[attribute $child sdf_cond] ne ""}] \
            tables {}]
        foreach table [lindex $child 3] {
            lassign $table table_kind template table_attributes
            set entry [dict create template $template values [numbers [attribute $table values]]]
            foreach key {index_1 index_2} {
                set index [attribute $table $key]
                if {$index ne ""} {
                    dict set entry $key [lindex [numbers $index] 0]
                }
            }
            dict set timing tables $table_kind $entry
        }
        dict lappend pin timing $timing
    }
    return $pin
}

# Linear interpolation on one axis; outside the index it extends the end segment,
# as a timer does.
proc liberty_model::interpolate {index values x} {
    set count [llength $index]
    if {$count == 1} {
        return [lindex $values 0]
    }
    set i 0
    while {$i < $count - 2 && $x > [lindex $index [expr {$i + 1}]]} {
        incr i
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# Table value at the operating point, given as a dict of Liberty variables
# (input_net_transition, total_output_net_capacitance and so on).
proc liberty_model::lookup {model table point} {
    set template_name [dict get $table template]
    set values [dict get $table values]
    if {$template_name eq "scalar"} {
        return [lindex $values 0 0]
    }
    if {![dict exists $model templates $template_name]} {
        error "no template $template_name"
    }
    set template [dict get $model templates $template_name]
    set axes {}
    foreach axis {1 2} {
        if {![dict exists $template variable_$axis]} break
        set variable [dict get $template variable_$axis]
        if {![dict exists $point $variable]} {
            error "no operating point for $variable"
        }
        set index [expr {[dict exists $table index_$axis] ? [dict get $table index_$axis] : [dict get $template index_$axis]}]
        lappend axes [list $index [dict get $point $variable]]
    }
    if {[llength $axes] == 1} {
        lassign [lindex $axes 0] index x
        set row [expr {[llength $values] == 1 ? [lindex $values 0] : [lmap row $values { lindex $row 0 }]}]
        if {[llength $row] != [llength $index]} {
            error "template $template_name has [llength $index] points, the table [llength $row]"
        }
        return [interpolate $index $row $x]
    }
    lassign [lindex $axes 0] first_index first_x
    lassign [lindex $axes 1] second_index second_x
    if {[llength $values] != [llength $first_index] || [llength [lindex $values 0]] != [llength $second_index]} {
        error "template $template_name is [llength $first_index] x [llength $second_index], the table [llength $values] x [llength [lindex $values 0]]"
    }
    set column [lmap row $values { interpolate $second_index $row $second_x }]
    return [interpolate $first_index $column $first_x]
}
