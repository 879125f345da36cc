# Abstract with core_clk's pin on M3 instead of M4, which the LEF check must refuse
/^  PIN core_clk$/,/^  END core_clk$/s/LAYER M4 ;/LAYER M3 ;/
