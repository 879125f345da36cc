# Flops to scan flops

source flow/scan_domains.tcl

set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]

set twin_of {}
foreach {flop twin} $scan_swap {
    foreach vt $vt_suffixes {
        dict set twin_of ${flop}_ASAP7_75t_$vt [[ord::get_db] findMaster ${twin}_ASAP7_75t_$vt]
    }
}

# Swap
# odb's swapMaster wants equal pin lists, so each flop is made anew under
# its own name and its pins are joined again.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twin_of $master_name]} continue
    if {[scan_tree_root $inst] eq ""} {
        lappend left [$inst getName]
        continue
    }
    set name [$inst getName]
    set pins [lmap term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
        list [[$term getMTerm] getName] [$term getNet]
    }]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twin_of $master_name] $name]
    foreach pin $pins {
        lassign $pin pin_name net
        [$twin findITerm $pin_name] connect $net
    }
    [$twin findITerm SE] connect $scan_enable_net
    incr swapped
}
puts "Scan swap: $swapped flops, [llength $left] left out (no scan clock): [lrange $left 0 9]"
