# Clock targets of the specification, in ps
set insertion_limit {core_clk 350 cfg_clk 420 cli_clk 350 line_clk 350}
set skew_limit 80
set gate_spread_limit 20
# Express port registers' clock offset from core_clk's mean arrival, as a
# share of the period
set express_offset_share 0.05

# core_clk's insertion budget at SS from its port, in ps
# The parts are reported against these rows, and only the total, core_clk's
# insertion limit above, fails the report.
set trunk_budget {
    port 50
    trunk 170
    gate 31
    tree 85
    margin 14
}
