# Valetudo-ODUXC slice, 1.1 GHz speed grade, limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.909091

# Functional clocks, core_clk at 1.1 GHz and cfg_clk at half of it
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909091
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.818182
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "cli_clk"
modes = ["func"]
period_ns = 1.142857
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "line_clk"
modes = ["func"]
period_ns = 1.176471
uncertainty_ns = [0.008, 0.035]

# Scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Client stream and credit, north edge, west half
[[timing.port]]
name = ["cli_in_*", "cli_cr_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

# Express stream, south edge, middle
[[timing.port]]
name = ["exp_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# Line stream, ready and multiframe strobe, south edge, east half
[[timing.port]]
name = ["line_out_*", "line_ready", "line_mfs"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# AXI4-Lite, west edge
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

# Divided clock phase, west edge
[[timing.port]]
name = ["cfg_phase"]
modes = ["func"]
output_ns = [0.0, 0.500]

# Scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads, every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SRAMs at 3 mW each for power and IR drop
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# One slot-word per core cycle
[[goal]]
figure = "bench_slot_words_per_kcycle"
min = 1000

# Outline at 52% utilization in a 4:1 east-west rectangle, frozen at RTL
# freeze (die 380.160 x 95.040 um); it never grows
[[goal]]
figure = "die_area_um2"
max = 36131
