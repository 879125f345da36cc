# Timing model with exp_valid's setup to core_clk 20 ps longer, which the model check must refuse
# Usage: tclsh tests/cases/model_exp_valid_setup_20ps.tcl MODEL COPY

lassign $argv model copy
set channel [open $model]
set lines [split [read $channel] \n]
close $channel

set pin [lsearch -regexp $lines {^\s*pin\("exp_valid"\)}]
set timing [lsearch -start $pin -regexp $lines {timing_type : setup_rising;}]
set table [lsearch -start $timing -regexp $lines {^\s*values\("}]
if {$pin < 0 || $timing < 0 || $table < 0} {
    puts stderr "no setup arc of exp_valid in $model"
    exit 1
}
# Every entry of the arc's first table, up to the line that closes it
set line $table
while 1 {
    set text [lindex $lines $line]
    set numbers [regexp -all -inline -- {-?[0-9]+\.?[0-9]*} [regsub {^\s*values\(} $text ""]]
    set shifted [lmap value $numbers { format %.2f [expr {$value + 20.0}] }]
    set quoted "\"[join $shifted ,]\""
    lset lines $line [regsub {"[^"]*"} $text $quoted]
    if {[string match *)\;* $text]} break
    incr line
}
puts "exp_valid setup to core_clk, lines [expr {$table + 1}] to [expr {$line + 1}] of $model: 20 ps added in $copy"

set channel [open $copy w]
puts -nonewline $channel [join $lines \n]
close $channel
