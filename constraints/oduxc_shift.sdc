# Scan shift mode

source /opt/signoff/sdc.tcl

# Speed grade
# The reset bounds follow the grade's core period, as in functional mode.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 1000}]

# scan_clk
# The clock muxes select scan_clk at the root of all four trees.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# scan_clk through the clock muxes, and the clock gates open.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the functional clocks; core_clk still reaches the cfg_clk
# divider flop, which sits before the muxes and does not shift.
set_case_analysis 0 [get_ports core_clk]

source constraints/oduxc_common.sdc

# Every data port, scan_clk
set scan_clock [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in[*] axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready cli_in_valid cli_in_tag[*] cli_in_data[*] exp_valid exp_slot[*] exp_mfs exp_data[*] line_ready line_mfs}]
set_input_delay {*}$scan_clock -max 2000 $shift_inputs
set_input_delay {*}$scan_clock -min 0 $shift_inputs
set_output_delay {*}$scan_clock -max 2000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]
