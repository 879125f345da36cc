# Synthesis of the block at the slow corner

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

set_thread_count $::env(THREADS)

# Libraries, SS corner
# The first library sets the units, so the macros come last. Flops and clock
# cells take RVT; logic may use every threshold, and SLVT is limited below.
foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    foreach group {INVBUF_ AO_ OA_ SIMPLE_} date {220122 211120 211120 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_${date}.lib.gz
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform_dir/lef/$macro.lef
}

# Cells left out
# DFFHQx4 and DFFLQx4 have no scan twin. Latches, clock gates and scan flops
# come only from the RTL's wrappers or from the scan swap.
set_dont_use {DFFHQx4_* DFFLQx4_* DHL* DLL* ICG* SDF*}

# Sources
# The macros' models give only their ports; the timing is their Liberty's.
read_rtl -top $top -parameter CLIENT_COUNT=$::env(CLIENT_COUNT) {*}$::env(RTL)
foreach macro $::env(MACROS) {
    read_rtl -blackbox $macro $::env(MODEL_DIR)/$macro.sv
}

# Flip-flop arrays
# The context file, the per-client constants and the FIFOs' side arrays are
# flip-flops by design, some above the default limit.
set_memory_limit 65536

# Registers stay as written
# Constant and duplicate registers are kept so that the layout's flops pair
# one to one with the RTL's in the sign-off's register check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out_dir/stages

report_results
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/$top.v
