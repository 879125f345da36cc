core_clk trunk
==============

Runs ``cts-3`` to ``cts-6``: ``flow/clock.tcl`` with the core_clk trunk
built by script at ``CLIENT_COUNT`` = 48. The core_clk mux stands at the
west-edge pin, a feeder of trunk buffers runs to the centre of the core,
splits to the quarter points and then to the node buffers at 1/8, 3/8, 5/8
and 7/8 of the core's width. G1, G2 and G3 hang on nodes 1, 2 and 3, and
each node drives a buffer for its ungated leaves. The tree builder works
only below the nodes, on cfg_clk, cli_clk and line_clk, and the script
then delays each branch at its root until the branches' leaf arrivals meet.
All figures are at the slow corner with estimated wires, from
``scripts/clock_report.tcl``.

================================ ======== ======== ======== ======== ======
Figure                           cts-3    cts-4    cts-5    cts-6    Target
================================ ======== ======== ======== ======== ======
Trunk arrival at the nodes       297 ps   196 ps   196 ps   204 ps
Spread of the gates' arrivals    0.3 ps   0.2 ps   0.2 ps   0.2 ps   20 ps
core_clk insertion               680 ps   466 ps   489 ps   474 ps   350 ps
core_clk skew                    83 ps    36 ps    29 ps    28 ps    80 ps
cfg_clk insertion                996 ps   421 ps   412 ps   391 ps   420 ps
cfg_clk skew                     134 ps   5 ps     4 ps     7 ps     80 ps
cli_clk insertion                236 ps   201 ps   200 ps   209 ps   350 ps
line_clk insertion               247 ps   189 ps   204 ps   206 ps   350 ps
core_clk setup after repair      -76.4 ps 2.9 ps   6.0 ps   6.0 ps
================================ ======== ======== ======== ======== ======

``cts-3`` used RVT buffers throughout and the tree builder's own slew aim
of 38 ps. Each 95 um trunk stage took 50 to 64 ps, so the nodes were
reached at 297 ps. The cfg_clk divider's inverter drove the long wire to
its mux (523 ps of slew), which put cfg_clk's leaves 400 ps behind
core_clk's and cost 450 ps of hold buffers on cfg-to-core paths.

``cts-4`` put the trunk, the tree and the clock muxes in SLVT, raised the
leaf slew aim to 60 ps, moved the divider and its inverter to the root,
gave cfg_clk, cli_clk and line_clk a feeder from their mux to the middle of
their sinks, and gave each macro clock pin a leaf buffer of its own (a
macro pin carries 25 fF, and two on one leaf made it 55 ps late). The
branches then met within 36 ps.

``cts-5`` bounded the tree builder's own skew to 20 ps (it spends skew on
timing otherwise, and the result changed between runs). ``cts-6`` tried
BUFx16f in the trunk and a leaf slew aim of 70 ps. The larger input load
made the trunk slower, so ``cts-5``'s settings stay.

What limits core_clk's insertion
--------------------------------

The trunk reaches every node through 7/8 of the core's width, 327 um,
which takes 196 ps at the slow corner (mux 32 ps, five trunk stages
164 ps). G2's region holds 9,330 of the 13,590 core_clk sinks and they are
spread over the whole length of the core: the mapper's per-client
constants stand east of the switch, 190 um from node 2. The tree below G2
is five levels deep and takes 220 to 270 ps, so its leaves arrive at 450 to
490 ps, and every other branch is delayed to meet them. With the trunk as
planned and G2's sinks where they are, core_clk's insertion cannot come
below about 440 ps; the specification's 350 ps is missed by about 140 ps
in ``cts-5``. At the fast corner the same tree gives 308 ps. Skew, the
gates' spread and the other clocks meet their targets in both modes.

A constraint that kept the mapper's cells west of the switch (``place-6``,
an inclusive region over 58% of the core) was tried once: the placer then
kept every other cell out of the region and packed it into the east, so it
was dropped. Bringing G2's insertion down needs either its sinks kept near
node 2 or a copy of G2 at each node, which changes the plan and goes back
to review first.
