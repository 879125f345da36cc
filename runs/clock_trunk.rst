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

Cloned gates
------------

Runs ``cts-7`` to ``cts-11``: the revised plan, with every regional gate
cloned at each node that holds its sinks, the ungated sinks of a node on the
same ICGx4 cell with its enable tied high, branches over 1,800 sinks split
in two, a three-stage trunk with no repeater between its splits, and the
mapper's constants placed first inside a region on the boundary of the two
middle quarters. The trunk's and the feeders' nets have a wide rule on M6
and M7 (0.16 um, 0.072 um spacing), and the estimates give them reduced
models of that wire (``flow/trunk_wires.tcl``), since the estimator prices
them at the narrow width. All figures are at SS from the trunk report on
estimated wires (``make clock-report CLOCK_STAGE=cts``).

============================ ======= ======= ======= ======= ======= ======
Figure                       cts-7   cts-8   cts-9   cts-10  cts-11  Budget
============================ ======= ======= ======= ======= ======= ======
Port buffer and scan mux     54.2    48.9    48.8    48.7    48.7    50
Trunk, three stages          126.8   125.4   109.5   109.3   109.2   95
Gate cell, largest           26.2    29.4    30.4    28.7    28.7    25
Local tree, largest          146.3   150.1   150.2   150.3   150.8   160
core_clk insertion           347.1   349.9   335.5   326.8   327.2   350
Spread of the gate cells     1.7     1.5     1.8     2.1     2.1     20
core_clk skew                38.1    40.3    40.7    24.8    25.4    80
cfg_clk insertion            420.7   376.2   369.1   358.2   322.1   420
============================ ======= ======= ======= ======= ======= ======

``cts-7`` built the trunk from BUFx12f in SLVT, and its three stages took
33, 39 and 35 ps of cell delay into the wide wire's load. The legalizer kept
the centre buffer out of the constants' region, 28 um east of the centre,
and pushed the leaf buffers of the constants to the region's edge, so the
G2 branch at node 3 spread over 40 ps. cfg_clk's divider and mux drove a
90 um wire to their feeder, and the feeder repeated every 95 um.

``cts-8`` tried BUFx24 in the trunk, a BUFx6f port buffer and a repeater
beside the cfg_clk mux. A bigger buffer was no faster into these loads
(BUFx24 36 ps at 45 fF, BUFx12f 34 ps), and the port buffer and mux came
within their 50 ps.

``cts-9`` put clock inverters (CKINVDCx20) at the centre and the quarter
points, two stages so that the polarity holds. An inverter takes 21 to 25
ps into these loads, and the trunk came down by 16 ps.

``cts-10`` kept the constants' region for the first placement only, so that
the legalizer and the tree builder could put their cells among the
constants. core_clk's skew fell from 41 to 25 ps and its insertion to
326.8 ps.

``cts-11`` put the feeders of cfg_clk, cli_clk and line_clk on the wide wire
with a repeater every 150 um (about 8 ps of wire), which brought cfg_clk's
mean leaf arrival to 318.0 ps against core_clk's 313.4 ps.

The trunk still takes about 109 ps against its 95 ps: the root buffer drives
190 um of wire and the centre inverter's 12 fF input (33 ps and 14 ps of
wire), and the centre and quarter inverters take 27 and 25 ps. The gate
cells take 20 ps, or up to 29 ps where their tree's root stands away from
the node. The local trees stay within 151 ps, so the latest leaf lands
within the 350 ps with about 23 ps to spare on estimates.

Routing the cloned trunk
------------------------

The constants' region first held the array as a fence through both
placements. Global routing then overflowed on 5,195 gcell edges at
density 0.60 (``route-10``) and on 11,001 at 0.30 (``route-11``): the fence
kept every other cell out of a band across the core, and the datapath's
buses had to cross it. With the region on the first placement only
(``route-12``) the array still stands beside the mapper, at 0.40 to 0.58 of
the core's width, and the overflow fell to 3 edges. The timing-driven
placement that follows decides where the array ends: a region centred at
0.40 (``route-15``) left it at the same place, and one at 0.30
(``route-16``) among the elastic buffer's macros overflowed on 8,016 edges.

The clock nets that reach no register route on M6 and M7. On M4 to M7
(``route-13``) global routing overflowed on 40 edges and the route stage's
setup was 193.6 ps short. What overflow remains is one track over the
derated capacity (15% held back on M2 and M3, 5% above), with free tracks
on every such edge (the router's GRT-9010 note), in the middle band and over
the switch's south macros at 195 to 245 um, where the array's buses meet the
switch's gather and the south macro row leaves only M6 for east-west wires.
Target densities of 0.50 and 0.55 gave 22 and 13 such edges (``route-17``,
``route-18``); 0.50 left the router 2 violations where 0.55 left 645, so it
stays.

The scan clock's feeder to the line_clk mux ran along the south edge with
the trunk's wide rule, and the router left 13 violations on it over the
switch's south macros. It now runs along the core's middle with no wide
rule (``route-19``: 16 edges over, 10 router violations, cleared by the
repair stage's router calls, ``final-11``).

On extracted wires (``final-11``) the trunk took 135 ps, not the 109 ps of
the estimates. The routed root net has 638 ohm and 45.9 fF over 188 um, and
the centre inverter's net reached the pin through 10 um of M4 at the narrow
width. The wide rule now covers M4 and M5 at 0.12 um, and the estimates use
the routed root net's resistance and capacitance per micron.

On extracted wires
------------------

``cts-12`` split G2's 2,680 sinks at node 2 into two halves and the trunk's
wide rule went onto M4 and M5. Its estimate, now priced from the routed root
net, gave 350.2 ps, with 158 ps of tree below the node-2 halves. ``final-14``
splits every branch into as many cells as keep each within 1,800 sinks (17
gate cells in all, three of G2 at node 2). The trunk report on the extracted
wires of ``final-14`` (``make clock-report CLOCK_STAGE=final``, SS, func):

================================ ============ ============ ======
Figure                           ``final-11`` ``final-14`` Budget
================================ ============ ============ ======
Port buffer and scan mux         47.0         47.1         50
Trunk, three stages              135.2        138.3        95
Gate cell, largest               29.2         32.7         25
Local tree, largest              163.8        151.6        160
core_clk insertion               368.2        348.7        350
Spread of the gate cells         5.5          10.8         20
core_clk skew                    42.0         32.3         80
cfg_clk insertion                340.8        342.4        420
cli_clk and line_clk insertion   139.1, 132.3 139.1, 132.5 350
================================ ============ ============ ======

The latest leaf of ``final-14`` is a constants flop below G2's third cell at
node 2::

    Latest leaf u_mapper.u_constants.stale\[5\]$_DFFE_PP_/CLK at 348.7 ps, by way of
      clkbuf_leaf_3_clock_gate_g2_node2_3_gclk     BUFx12_ASAP7_75t_SL        output   344.3 ps
      clkbuf_2_0__f_clock_gate_g2_node2_3_gclk     BUFx12_ASAP7_75t_SL        output   302.2 ps
      clkbuf_0_clock_gate_g2_node2_3_gclk          BUFx12_ASAP7_75t_SL        output   269.0 ps
      clock_pad_1817174                            BUFx2_ASAP7_75t_SL         output   231.3 ps
      clock_gate_g2_node2_3                        ICGx4_ASAP7_75t_SL         output   197.1 ps
      clock_trunk_west                             CKINVDCx20_ASAP7_75t_SL    output   169.3 ps
      clock_trunk_centre                           CKINVDCx20_ASAP7_75t_SL    output   129.8 ps
      clock_trunk_root                             BUFx12f_ASAP7_75t_SL       output    78.7 ps
      u_clock_root.u_core_mux.u_select             AO22x2_ASAP7_75t_SL        output    47.1 ps

core_clk meets its 350 ps with 1.3 ps to spare, which is less than the
budget's 20 ps of margin. The trunk takes 138 ps against its 95 ps: the
three cells take 31, 30 and 29 to 32 ps, and the wires 21, 11 to 14 and
5 to 10 ps, and the trunk inverters' nets reach their pins through short pieces of
M4 and M5. The local trees and the port buffer come in under their shares,
which pays for the trunk. The gate cells' trunk arrivals spread over
10.8 ps, since node 3's cells stand at the end of a longer quarter wire
(111 um routed against 105 um at node 2's). The enables of all gate cells
meet setup at their own clock arrival with no exception, the least slack
being 60.4 ps at G1's cell at node 1, the farthest from the enable flop.

Scan clock feeder
-----------------

scan_clk reaches the four clock muxes from a port buffer through chains of
BUFx12f that the clock script builds along the core's middle, in place of
placement's repair buffers (about 600 ps and 165 ps of slew at SS before),
and ``flow/scan_balance.tcl`` pads the way into the cli_clk, line_clk and
cfg_clk muxes until each tree's mean arrival meets core_clk's. The trees'
mean shift-mode arrival at SS came down from about 1,090 ps to about 377 ps
on estimated wires, and the hold buffers that shift mode needed fell:

================================ ====================== ============
Shift-mode hold buffers          ``final-8`` (final-7's  ``final-14``
                                 flow again)
================================ ====================== ============
Clock stage, estimated wires     1,572                  326
Repair stage, extracted wires    1,070                  795
================================ ====================== ============

The release layout
------------------

``final-11`` to ``final-17`` hung every macro's clock pin on core_clk's
branches, the two-clock FIFOs' cli_clk and line_clk sides among them, which
sign-off's crossings check found (the record of ``signoff-10``). With the
macros back on their own clocks' trees, ``final-18`` has 19 gate cells and
gives, on extracted wires at SS in func mode:

================================ ============ ======
Figure                           ``final-18`` Budget
================================ ============ ======
Port buffer and scan mux         47.0         50
Trunk, three stages              145.3        95
Gate cell, largest               31.3         25
Local tree, largest              147.4        160
core_clk insertion               361.4        350
Spread of the gate cells         10.0         20
core_clk skew                    45.1         80
cfg_clk insertion                377.7        420
cli_clk and line_clk insertion   209.9, 148.9 350
================================ ============ ======

core_clk misses its 350 ps by 11.4 ps. Its latest leaf is the switch map
macro's read clock, whose own leaf buffer (``clock_macro_8``, 358.7 ps at its
output) the script hangs on the net of the register leaf nearest the macro,
one level up the tree, so that the macro comes about 20 ps after the
registers round it; without it the latest leaf is at 354.2 ps. The three
trunk cells take 29 to 32 ps each into the wide wire's load, and the trunk
is 50 ps over its budget, which the local trees and the port buffer repay
only in part. The enables meet setup at every gate cell's own arrival, the
least slack being 70.9 ps at G2's cells at node 1. FF and shift mode meet
every clock target. The row stays in ``signoff/pending``; the next step is
to hang each macro's leaf buffer on the leaf level of its tree and to give
the root stage an inverter pair.
