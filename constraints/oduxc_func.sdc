# Functional mode

source /opt/signoff/sdc.tcl

# Speed grade
# CORE_PERIOD sets the core period of a grade in ps, and cfg_clk and every
# crossing bound follow it. The 1.0 GHz build leaves it unset.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 1000}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]

# cfg_clk
# Defined on the output of its clock mux, after the divider flop, because
# the tree builder stops on a clock defined at a register's own output.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins -hierarchical *u_cfg_mux.u_select/Y]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]

# cli_clk
create_clock -name cli_clk -period 1142.857 [get_ports cli_clk]
set_clock_uncertainty -setup 35 [get_clocks cli_clk]

# line_clk
create_clock -name line_clk -period 1176.471 [get_ports line_clk]
set_clock_uncertainty -setup 35 [get_clocks line_clk]

set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Functional clocks through the clock muxes, scan path unselected.
set_case_analysis 0 [get_ports scan_mode]
# Flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/oduxc_common.sdc

# Client stream and credit, cli_clk
set cli_clock [at_mean_arrival cli_clk]
set_input_delay {*}$cli_clock -max 515 [get_ports {cli_in_valid cli_in_tag[*] cli_in_data[*]}]
set_input_delay {*}$cli_clock -min 0 [get_ports {cli_in_valid cli_in_tag[*] cli_in_data[*]}]
set_output_delay {*}$cli_clock -max 515 [get_ports {cli_cr_valid cli_cr_tag[*] cli_cr_clear cli_cr_reset}]
set_output_delay {*}$cli_clock -min 0 [get_ports {cli_cr_valid cli_cr_tag[*] cli_cr_clear cli_cr_reset}]

# Express stream, core_clk
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max 500 [get_ports {exp_valid exp_slot[*] exp_mfs exp_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {exp_valid exp_slot[*] exp_mfs exp_data[*]}]

# Clock phase, core_clk
set_output_delay {*}$core_clock -max 500 [get_ports cfg_phase]
set_output_delay {*}$core_clock -min 0 [get_ports cfg_phase]

# Line stream, ready and multiframe strobe, line_clk
set line_clock [at_mean_arrival line_clk]
set_input_delay {*}$line_clock -max 530 [get_ports {line_ready line_mfs}]
set_input_delay {*}$line_clock -min 0 [get_ports {line_ready line_mfs}]
set_output_delay {*}$line_clock -max 530 [get_ports {line_out_valid line_out_data[*] line_out_slot[*] line_out_page[*]}]
set_output_delay {*}$line_clock -min 0 [get_ports {line_out_valid line_out_data[*] line_out_slot[*] line_out_page[*]}]

# AXI4-Lite, cfg_clk
set cfg_clock [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$cfg_clock -max 1100 $axi_inputs
set_input_delay {*}$cfg_clock -min 0 $axi_inputs
set_output_delay {*}$cfg_clock -max 1100 $axi_outputs
set_output_delay {*}$cfg_clock -min 0 $axi_outputs

# Scan inputs
# They reach only SI pins, which carry no data in this mode, so they are
# bounded like the other asynchronous inputs. The input delay only gives
# the paths a start for the timer.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Same inputs, no hold check against an unrelated source.
set_false_path -hold -from [get_ports {scan_in[*]}]

# Crossings between cli_clk and the core clocks
# Gray pointers, reset releases and the FIFO's held words pass through
# synchronizers, so the paths are bounded to one core period, not timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cli_clk] -to [get_clocks core_clk]
# Same crossing, no hold check between unrelated clocks.
set_false_path -hold -from [get_clocks cli_clk] -to [get_clocks core_clk]
# Credit words and reset releases towards the client side, bounded likewise.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cli_clk]
# Same crossing, no hold check between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cli_clk]

# Crossings between line_clk and the core clocks
# Egress Gray pointers and the FIFO's held slot numbers, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks line_clk]
# Same crossing, no hold check between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks line_clk]
# The read pointer and the multiframe strobe's toggle into core_clk, bounded likewise.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks line_clk] -to [get_clocks core_clk]
# Same crossing, no hold check between unrelated clocks.
set_false_path -hold -from [get_clocks line_clk] -to [get_clocks core_clk]
