First clock tree
================

Runs ``cts-1`` and ``cts-2``: ``flow/clock.tcl`` on the placed design,
with the layout tool's own tree builder, before the core_clk trunk is
written. Both runs show that the stock tree cannot be kept.

============================= ============ ==============
Figure                        ``cts-1``    Target
============================= ============ ==============
core_clk setup skew           340.2 ps     80 ps
cfg_clk latency, slow corner  up to 918 ps 420 ps
core_clk latency at g2_enable 531 ps       350 ps
core_clk tree depth           13 levels
Setup before repair           -493.6 ps
Endpoints failing setup       12,170
============================= ============ ==============

From ``build/cts/clock_skew.rpt``::

    Clock cfg_clk
      918.2 source latency u_axi_regs.cli_enable[51]$_SDFFE_PP0P_/CLK ^
     -795.7 target latency u_axi_regs.job_pending[51]$_SDFFE_PP0P_/CLK ^
    Clock core_clk
      531.0 source latency g2_enable$_DFF_P_/CLK ^
     -198.7 target latency u_g2_gate.u_icg/CLK ^

The tree builder treats cfg_clk as a tree of its own behind the divider, so
its leaves arrive about 400 ps after core_clk's and every cfg to core path
fails by that much. The enable flop of G2 sits on a deep leaf while its gate
is clocked near the root, which is the case that the design review warns
of (finding R9). ``cts-2`` repeated the result on the next RTL
revision: -488.4 ps before repair and -257.0 ps after it on 11,763
endpoints, with 9,163 buffers added by repair and 1,701 hold buffers.

What follows: build the core_clk trunk from the west-edge root to the
eighth-point nodes, hang the three gates and the ungated branches on the
nodes through matched cells, balance cfg_clk's tree to core_clk's leaf
arrival, hang the macros' clock pins on the register tree, and time the
divided clock with one corner loaded. Until then the stage is not closed
and the route and final stages have not been run.
