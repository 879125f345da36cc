# Timing model whose output cfg_phase has lost its clock to output arcs, which the read-in must refuse
# Usage: tclsh tests/cases/model_cfg_phase_untimed.tcl MODEL COPY

lassign $argv model copy
set channel [open $model]
set lines [split [read $channel] \n]
close $channel

set pin [lsearch -regexp $lines {^\s*pin\("cfg_phase"\)}]
set first [lsearch -start $pin -regexp $lines {^\s*timing\(\)}]
set end [lsearch -start $pin -exact $lines "    \}"]
if {$pin < 0 || $first < 0 || $end < $first} {
    puts stderr "no timing group of cfg_phase in $model"
    exit 1
}
set lines [lreplace $lines $first [expr {$end - 1}]]
puts "cfg_phase: lines [expr {$first + 1}] to $end of $model left out of $copy"

set channel [open $copy w]
puts -nonewline $channel [join $lines \n]
close $channel
