# A second enable flop on one G2 clone, fed from that clone's enable, which the clock report must refuse

set block [ord::get_db_block]
set gate [$block findInst [lindex [lsort [lmap inst [$block getInsts] {
    if {![string match clock_gate_g2_node* [$inst getName]]} continue
    $inst getName
}]] 0]]
set enable [[$gate findITerm ENA] getNet]

# Region's flop behind the buffers and inverters
set driver [$enable getFirstOutput]
while {[regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
set flop [$driver getInst]

# The copy stands beside the flop on its clock and takes the clone's ENA
# net as D, so it is one cycle late.
set copy [odb::dbInst_create $block [$flop getMaster] case_enable_copy]
foreach iterm [$flop getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getMTerm] getName]
    [$copy findITerm $name] connect [expr {$name eq "D" ? $enable : [$iterm getNet]}]
}
set output [odb::dbNet_create $block case_enable_copy_q]
[$copy findITerm [[$driver getMTerm] getName]] connect $output
lassign [$flop getLocation] x y
$copy setLocation $x [expr {$y + 2000}]
$copy setPlacementStatus PLACED
if {[string match *N [[$driver getMTerm] getName]]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_SL] case_enable_copy_inverter]
    [$inverter findITerm A] connect $output
    set output [odb::dbNet_create $block case_enable_copy_out]
    [$inverter findITerm Y] connect $output
    $inverter setLocation [expr {$x + 1000}] [expr {$y + 2000}]
    $inverter setPlacementStatus PLACED
}
# The clock stage marks its cells dont_touch, which refuses the new enable.
$gate setDoNotTouch false
[$gate findITerm ENA] disconnect
[$gate findITerm ENA] connect $output
puts "Clock case: [$gate getName] takes its enable from case_enable_copy, whose D is the enable of [$flop getName]"
