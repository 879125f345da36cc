# Drivers, loads, derates and reset bounds for both modes

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register-file macros have a typical view only, so their delays are
# derated by 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Asynchronous resets
# Each reset is asserted at any time and released through its own
# synchronizer, so it is bounded to one core period instead of timed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cli_rst_n line_rst_n}]
# The release is timed by the synchronizer, not by the port's hold.
set_false_path -hold -from [get_ports {core_rst_n cli_rst_n line_rst_n}]
