# Timing model whose core_clk pin has a late insertion 16 ps below the latest
# sink behind the pin (about the gap between core_clk's and cfg_clk's latest
# sinks on final-18), which the model check must refuse
# Usage: tclsh tests/cases/model_core_clk_insertion_16ps.tcl MODEL COPY

lassign $argv model copy
set channel [open $model]
set lines [split [read $channel] \n]
close $channel

set pin [lsearch -regexp $lines {^\s*pin\("core_clk"\)}]
set timing [lsearch -start $pin -regexp $lines {timing_type : max_clock_tree_path;}]
set next_pin [lsearch -start [expr {$pin + 1}] -regexp $lines {^\s*pin\(}]
if {$pin < 0 || $timing < 0 || ($next_pin >= 0 && $timing > $next_pin)} {
    puts stderr "no max_clock_tree_path on core_clk in $model"
    exit 1
}

# Every table of the timing group, up to the brace that closes it
set depth 1
set tables 0
set inside 0
for {set line [expr {$timing + 1}]} {$depth > 0 && $line < [llength $lines]} {incr line} {
    set text [lindex $lines $line]
    if {[regexp {^\s*values\(} $text]} {
        set inside 1
        set text [regsub {^\s*values\(} $text ""]
        incr tables
    }
    if {$inside} {
        set numbers [regexp -all -inline -- {-?[0-9]+\.?[0-9]*} [regsub -all {[^"]*"([^"]*)"[^"]*} $text {\1 }]]
        set shifted [lmap value $numbers { format %.2f [expr {$value - 16.0}] }]
        lset lines $line [regsub {"[^"]*"} [lindex $lines $line] "\"[join $shifted ,]\""]
        if {[string match *)\;* $text]} {
            set inside 0
        }
        continue
    }
    incr depth [regexp -all {\{} $text]
    incr depth -[regexp -all {\}} $text]
}
if {$tables == 0} {
    puts stderr "max_clock_tree_path on core_clk in $model has no table"
    exit 1
}
puts "core_clk max_clock_tree_path, $tables tables from line [expr {$timing + 1}] of $model: 16 ps taken off in $copy"

set channel [open $copy w]
puts -nonewline $channel [join $lines \n]
close $channel
