Sizing by client count
======================

Runs ``size-80``, ``size-64`` and ``size-48``: synthesis of the RTL at
commit 63edb7d at three values of ``CLIENT_COUNT``, at the SS corner with
the real clocks, and placement of the smallest one (run ``place-48``).
Each count is the synthesized netlist's cells, macros included, from the
synthesis log.

============= ======== =========== ============= =========================
CLIENT_COUNT  Cells    Flip-flops  Area (um2)    Estimated slack (ps)
============= ======== =========== ============= =========================
80            99,965   23,890      19,160        +3
64            86,297   20,402      17,281        0
48            70,706   16,914      15,229        +3
============= ======== =========== ============= =========================

Each client context costs about 850 cells, mostly flip-flops of the
per-client arrays (Cm in use, sent and measured, the current and next
period constants, the context row, the ring pointers and fill, the credit
counters and the provisioning registers) with their read multiplexers. The
rest of the block, with the mapper's decision array and the 128-bit paths,
is about 29,700 cells. A block of about 50,000 instances would need about
24 clients, below the accepted range, so we set ``CLIENT_COUNT`` to 48,
the nearest value that the architects accept. The area figures include
5,992 um2 of macros and rest on their typical-only views, so they are
estimates.

At 48 clients the floorplan gives a die of 375.84 x 93.96 um and a core of
373.68 x 91.80 um at 52% utilization, and placement (run ``place-48``)
met every clock at the slow corner:

============ ============
Clock        Worst slack
============ ============
core_clk     +70.3 ps
cfg_clk      +316.6 ps
cli_clk      +397.0 ps
line_clk     +239.3 ps
============ ============
