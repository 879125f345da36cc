First synthesis and placement
=============================

Runs ``synth-1``, ``place-1`` and ``place-2``: the full RTL at
``CLIENT_COUNT`` = 80, synthesized at the SS corner and placed in the
floorplan of ``flow/floorplan.tcl``, timed at the slow corner with scan
flops, the three clock gates, 5% OCV and the specification's
uncertainties, with ideal clocks.

Size
----

Synthesis gave 99,794 cells, 23,889 of them flip-flops, and 19,134 um2
with the 22 macros (5,992 um2). That is about twice the plan's estimate of
50,000 instances: the per-client arrays (context, constants, credits, fill
and provisioning for 80 clients) are flip-flops, and the mapper's
decisions are wide. The SLVT share is 5.4% after synthesis and 4.8% after
placement.

The outline follows from the synthesized area with scan flops counted at
the size of their twins, a 10% allowance for the tree, hold buffers and
repair, and 52% utilization:

============================ ==================
Die                          423.36 x 105.84 um
Core                         421.20 x 103.68 um
Cells after placement        122,174 (6,964 taps, 22 macros)
Utilization after placement  51.1%
Scan flops                   23,876 in 8 chains
============================ ==================

The chains are one each for cfg_clk (3,250 flops), cli_clk (640) and
line_clk (458), and five for core_clk (3,904 to 3,906 each).

Timing after placement
----------------------

============ =========== ========== =============
Clock        Worst slack Total      Failing ends
============ =========== ========== =============
core_clk     -38.8 ps    -204.5 ps  12
cfg_clk      314.6 ps    0          0
cli_clk      364.1 ps    0          0
line_clk     271.4 ps    0          0
============ =========== ========== =============

``place-1`` read -64.0 ps on core_clk. Its worst paths ran from the
mapper's client number to the credit counters::

    Startpoint: u_mapper.m3_client[5]$_DFF_P_
    Endpoint: u_credit_return.owed[39][6]$_SDFFE_PP0P_
    -64.0   slack (VIOLATED)

``place-2`` followed a resynthesis of the same RTL with an input delay on
the scan inputs, and its worst paths are in the elastic buffer and the
credit return::

    Startpoint: u_elastic_buffer.fill[32][1]$_SDFFE_PP0P_
    Endpoint: u_elastic_buffer.ring_primed[30]$_DFFE_PP_
    -38.8   slack (VIOLATED)
    Startpoint: u_credit_return.walk_client[3]$_SDFFE_PP0P_
    Endpoint: u_credit_return.walk_load_words[8]$_DFF_P_
    -35.6   slack (VIOLATED)
    Startpoint: u_axi_regs.cli_slots[143]$_SDFFE_PP0P_
    Endpoint: u_elastic_buffer.check_limit_pending[12]$_DFF_P_
    -22.2   slack (VIOLATED)

All three are per-client selections over 80 entries followed by
arithmetic in one core cycle. Both runs are within the placement bar of
-50 ps on core_clk, but the misses come back larger once the clock tree
adds its skew, so these paths are the first to be cut in the RTL.

The early sign-off run on the ``place-1`` DEF passed lock, placement (taps),
exceptions, constrained and sdc in both modes (17 exceptions, all matching
paths).
