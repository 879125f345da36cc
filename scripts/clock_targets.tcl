# Clock targets of the specification, in ps
set insertion_limit {core_clk 350 cfg_clk 420 cli_clk 350 line_clk 350}
set skew_limit 80
set gate_spread_limit 20
