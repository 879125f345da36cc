# Insertion of 100 ps on core_clk, which the clock report must refuse
source scripts/clock_targets.tcl
dict set insertion_limit core_clk 100
