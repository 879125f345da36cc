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

Release 1.2: one extraction, minimum-width clock nets and two-level trees
-------------------------------------------------------------------------

Release 1.1 quoted core_clk's insertion from the layout tool's extraction,
which read the 0.16 um trunk at its own width, and its slack from sign-off's
extraction, which read the same wire at the resistance of the 0.032 um width
that the rules model. From this release every clock figure of record comes
from sign-off's extraction (``flow/extract.tcl``, the SPEF of record), as the
plan's section Extraction of record sets out. The figures below are at SS in
func mode unless a line says otherwise, from the trunk report on that extraction of the routed database
before repair (``route-28`` to ``route-30``) or of the final layout
(``final-22``, ``make clock-report CLOCK_STAGE=final``).

What changed
~~~~~~~~~~~~

The clock stage changed in three ways, following the plan's section Trunk
and clock gates:

- The trunk's nets and the root nets of the local trees are routed at the
  layers' minimum width (0.032 um on M6 and M7, 0.024 um on M4 and M5) with
  twice their spacing. The extraction rules model one width per layer, so
  both extractions now read the same wire.
- A region's sinks at a node are cut into compact parts of about 500 sinks
  (the sink count over 500, rounded up), each with a gate cell of its own.
- Below each gate cell the tree has two levels, a root buffer (BUFx24) and
  leaf buffers (BUFx12) of 32 sinks, where the tree builder made three
  levels on ``final-21``.

``final-22`` has 37 gate cells (ICGx4), against 19 on ``final-21`` and the
plan's estimate of about 28. The RTL's own gate cell of each region
(``u_g1_gate.u_icg`` and so on) serves one of that region's parts at node 2
or node 4. Per node and region, from the trunk report of ``final-22``:

=========== ======= ======= ======= =======
Region      Node 1  Node 2  Node 3  Node 4
=========== ======= ======= ======= =======
Ungated     1       1       1       3
G1          2       3       1       2
G2          6       7       6       1
G3          0       1       1       1
Total       9       12      9       7
=========== ======= ======= ======= =======

Two extractions of one layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed database of ``route-28`` (the route stage of ``final-22``) was
extracted twice, by sign-off's extraction and by the layout tool's own, and
the trunk report was run on each. The root trunk net
``clock_trunk_root_out`` was read from each SPEF with ``scripts/spef_net.py``.
The ``final-21`` columns come from that layout's record
(``runs/signoff_reading.rst``). Its trunk part and its root net's
capacitance are not quoted here.

============================ ========== ========== ========== ========== ========== ==========
Figure                       route-28,  route-28,  final-18,  final-18,  final-21,  final-21,
                             sign-off   layout     sign-off   layout     sign-off   layout
============================ ========== ========== ========== ========== ========== ==========
Root net resistance          2,424 ohm  2,416 ohm  2,519 ohm  688 ohm
Root net capacitance         27.3 fF    26.3 fF
Trunk, three stages          186.5 ps   178.2 ps
core_clk insertion           380.5 ps   373.2 ps                         376.1 ps   341.0 ps
============================ ========== ========== ========== ========== ========== ==========

The two readings of the root net now differ by 8 ohm, where the wide trunk
of ``final-18`` read 2,519 ohm on one and 688 ohm on the other (run
``ext-1``). The
insertions are 1.9% apart (7.3 ps) against 35.1 ps on ``final-21``. The
difference lies in the trunk, since the gate cell and the local tree read
within 1 ps on both. The layout tool's extraction is quoted here only for
this comparison.

Budget rows on final-22
~~~~~~~~~~~~~~~~~~~~~~~

The plan's rows against the parts that the trunk report measures on
``final-22``:

============================ ======== ============ ========
Part                         Budget   ``final-22`` Result
============================ ======== ============ ========
Port buffer and scan mux     50       48.7         within
Trunk, three stages          170      186.5        over
Gate cell, largest           31       29.5         within
Local tree, largest          85       122.1        over
Margin                       14       -30.5        short
core_clk insertion           350      380.5        over
============================ ======== ============ ========

The port buffer and the gate cells fit their rows. The trunk is 16.5 ps over
its row and the local tree 37.1 ps over, and the local tree's figure holds a
balance pad of 25 ps. The trunk's cells and wires on ``final-22``::

    Trunk: port buffer and scan mux reached at 48.7 ps
      clock_trunk_root     BUFx12f_ASAP7_75t_SL     input   49.9 ps  output   70.8 ps  at x    1.9 um, 187.8 um routed
      clock_trunk_centre   CKINVDCx20_ASAP7_75t_SL  input  127.5 ps  output  150.0 ps  at x  190.1 um, 191.6 um routed
      clock_trunk_west     CKINVDCx20_ASAP7_75t_SL  input  176.9 ps  output  210.5 ps  at x   95.5 um, 119.7 um routed
      clock_trunk_east     CKINVDCx20_ASAP7_75t_SL  input  179.6 ps  output  211.8 ps  at x  285.2 um, 117.4 um routed

The root buffer's wire to the centre inverter takes 56.7 ps, where the plan
counted 44 ps, and the centre inverter's wires to the quarter points take
26.9 and 29.6 ps, where the plan counted 6 to 18 ps for each inverter's
wire. The quarter inverters take 33.6 and 32.2 ps into 21 gate cells (nodes
1 and 2) and 16 (nodes 3 and 4). The gate cells' trunk arrivals lie between
227.2 and 235.2 ps.

The latest leaf is a constants flop of the mapper below G2's first part at
node 3::

    Latest leaf u_mapper.u_constants.k_cur\[17\]\[11\]$_DFFE_PP_/CLK at 380.5 ps, by way of
      clock_local_clock_gate_g2_node3_1_leaf_1     BUFx12_ASAP7_75t_SL        output   378.8 ps
      clock_local_clock_gate_g2_node3_1_root       BUFx24_ASAP7_75t_SL        output   312.5 ps
      clock_pad_4618659                            BUFx2_ASAP7_75t_SL         output   283.5 ps
      clock_gate_g2_node3_1                        ICGx4_ASAP7_75t_SL         output   258.4 ps
      clock_trunk_east                             CKINVDCx20_ASAP7_75t_SL    output   211.8 ps
      clock_trunk_centre                           CKINVDCx20_ASAP7_75t_SL    output   150.0 ps
      clock_trunk_root                             BUFx12f_ASAP7_75t_SL       output    70.8 ps
      u_clock_root.u_core_mux.u_select             AO22x2_ASAP7_75t_SL        output    48.7 ps

Below the gate cell, the pad takes 25 ps, the root buffer 29 ps and the leaf
buffer with its wire from the root 66 ps.

Three attempts on sign-off's reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first trial of the two-level trees, ``cts-23``, was run on estimated wires
only and not routed. It put each local tree's root buffer in the middle of
its part's sinks and set no limit on the span of a leaf group. The gate
cells then took up to 36 ps into 40 to 80 um of wire to their root buffers,
and in a branch of few sinks a leaf group spread over 40 um had 51 ps of
slew and 393 ps of arrival (estimates). Three attempts followed, each routed
and read on sign-off's extraction before repair:

- A (the clock stage of ``final-22``, routed as ``route-28``) puts the root
  buffer 8 um from its gate cell towards the part, so that the gate cell
  drives a short wire. It makes leaf groups of 32 sinks and halves any group
  that spreads over more than a 24 um half-perimeter.
- B (``cts-29``, routed as ``route-29``) puts the root buffer back in the
  middle of its part's sinks, which shortens the root's wires to the leaves
  and lengthens the gate cell's own, and cuts the parts by the sink count
  over 500 rounded to the nearest, which gives 34 gate cells.
- C (``cts-30``, routed as ``route-30``) is A with leaves of 20 sinks within
  16 um, to shorten the leaf stage that took 66 ps in A. It built 972 leaf
  buffers in 37 local trees.

============================ ============ ============ ============
Figure                       A            B            C
                             ``route-28`` ``route-29`` ``route-30``
============================ ============ ============ ============
Gate cells                   37           34           37
Port buffer and scan mux     48.7         48.8         48.5
Trunk, three stages          186.5        188.1        186.8
Gate cell, largest           29.5         38.1         30.5
Local tree, largest          122.1        147.3        137.2
core_clk insertion           380.5        399.6        396.3
core_clk skew                49.9         64.4         56.8
Spread of the gate cells     8.1          12.5         8.8
Least enable slack           255.2        239.8        317.5
Router violations left       150          163          129
============================ ============ ============ ============

In B the gate cells drove the wire to the middle of their parts, as in
``cts-23``, and took up to 38.1 ps. Its latest leaf, ``u_express_in.ew_data[46]`` below
``clock_gate_g3_node3_1``, came at 399.6 ps through 44 ps of balance pads,
which the clock stage had put in because the estimate read that branch
early. Setup at routing was 31.3 ps short (``route-29``). In C the smaller
leaves did not shorten the leaf stage: ``leaf_1`` of ``clock_gate_g2_node3_1``
stands 50 to 80 um from its root and arrives 82 ps after it, against 66 ps
in A. The setup figures at routing of ``route-28`` and ``route-30`` are not
quoted here.

A is the best of the three and is the routed layout of the release
(``final-22``, 380.5 ps). What limits it:

- The trunk, 186.5 ps against 170 ps. The minimum-width root wire of 188 um
  into the centre inverter and the centre inverter's wires take longer than
  the plan counted, and each quarter inverter drives 16 or 21 gate cells.
- The local trees of G2 at node 3, where the latest leaf is a constants
  flop of the mapper. The way from the root buffer to the leaf takes 66 ps,
  and smaller leaves made it longer (C).
- The balance pads, which the clock stage sizes on the estimate, and the
  estimate reads node 3 up to 19 ps early (below). The latest branch carries
  a pad of 25 ps.

Three different attempts have missed the specification's 350 ps, so
core_clk's insertion stays on the pending list (``signoff/pending``, row
``clock_report``) with the figure of ``final-22``, its parts and these
causes.

Other clock targets
~~~~~~~~~~~~~~~~~~~

Every other target of the trunk report is met on ``final-22``:

=================================== ============ ======
Figure                              ``final-22`` Target
=================================== ============ ======
Spread of the gates' trunk arrivals 8.0          20
core_clk skew                       49.9         80
cfg_clk insertion                   342.2        420
cfg_clk skew                        23.1         80
cli_clk insertion                   183.8        350
cli_clk skew                        7.3          80
line_clk insertion                  146.6        350
line_clk skew                       5.9          80
core_clk insertion at FF            293.9        350
=================================== ============ ======

cfg_clk's leaves arrive at 319.1 to 342.2 ps (mean 324.8 ps) and
core_clk's at 330.6 to 380.5 ps (mean 360.2 ps), so cfg_clk's mean stands
35.4 ps ahead of core_clk's. This record quotes the func SS report and
core_clk's insertion at FF. The shift-mode reports of the same run are not
quoted here.

Enable paths in parts
~~~~~~~~~~~~~~~~~~~~~

The trunk report breaks each gate cell's enable path into its parts. The
path is captured at 1,000 ps plus the gate cell's own clock arrival. On
``final-22``, for G1's first cell at node 1, the least of G2 and the least of
G3 (ps):

======================= ===== ===== ===== ===== ===== =========== ===== =====
Gate cell               Flop  Clock Q to  Gate  Setup Uncertainty CRPR  Slack
                        clock to Q  ENA   clock
======================= ===== ===== ===== ===== ===== =========== ===== =====
clock_gate_g1_node1_1   355.9 118.2 317.7 182.6 48.0  30.0        27.1  339.9
clock_gate_g2_node1_4   354.3 89.0  431.9 183.2 50.1  30.0        27.1  254.9
clock_gate_g3_node2_1   353.4 93.9  367.9 185.9 51.4  30.0        27.1  316.3
======================= ===== ===== ===== ===== ===== =========== ===== =====

The regions' slacks on ``final-22`` are 339.9 to 563.7 ps for G1, 254.9 to
557.6 ps for G2 (least at ``clock_gate_g2_node1_4`` and
``clock_gate_g2_node1_6``) and 316.3 to 594.8 ps for G3.

The plan first estimated about 600 ps of slack. That estimate did not count
three parts. The enable flop is clocked from a leaf (about 355 ps), while the
gate cell captures at its trunk arrival (about 183 ps), so about 170 ps of
the cycle goes to clock skew that the structure builds in, of which CRPR
gives back 27.1 ps (42.0 ps at nodes 3 and 4). The flop's clock-to-Q takes
89.0 to 118.2 ps. One flop serves every clone of its region (8 cells in G1,
20 in G2, 3 in G3), and the wire and buffers from it to the clones take
101.8 to 431.9 ps across the core. For the least path, 1,000 + 183.2 +
27.1 - 354.3 - 89.0 - 431.9 - 50.1 - 30.0 gives the 254.9 ps to rounding.

``final-21``'s least enable slack of 28.1 ps cannot be split into these
parts, since that layout is not rebuilt and its report had no part columns.
What made the difference between 28.1 and 254.9 ps is not traced.

Estimate against sign-off's reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock stage balances its branches on estimated wires. On ``route-28``
the trunk report was run without a SPEF (estimate) and on sign-off's
extraction. Most branches agree within 7 ps either way. The branches of
node 3 read 8 to 19 ps later on sign-off's extraction, of which 5.6 ps is
already in the trunk's arrival at node 3. A branch that the estimate reads
early gets a balance pad, and at node 3 that pad adds to a branch that
sign-off reads late. The latest leaf of ``final-22`` is on such a branch
(``clock_gate_g2_node3_1``, 25 ps of pad), as was that of ``route-29``
(``clock_gate_g3_node3_1``, 44 ps). We did not trace which nets make node
3's difference.

Release 1.3: buffers on the trunk, pads from the extraction, far roots
----------------------------------------------------------------------

The plan's section Trunk and clock gates, subsection After release 1.2, set
a fourth build that takes on the causes that the trunk report named on
``final-22``, all in one build and judged on the extraction of record before
the repair stage. Its layout is ``final-23``. The figures are at SS in func
mode from the trunk report on sign-off's extraction (``make clock-report
CLOCK_STAGE=final``) unless a line says otherwise.

What changed
~~~~~~~~~~~~

- The centre and quarter cells of the trunk are BUFx16f (2.3 fF of input)
  in place of CKINVDCx20 (11.9 fF). Two clock-stage trials read the latest
  leaf on estimated wires at 356.9 ps with BUFx24 (``cts-31``) and 349.8 ps
  with BUFx16f (``cts-32``), against 369.1 ps with the inverters. Both
  trials then stopped in global routing, one and two gcell edges of M2 over
  by a track in a dense cluster of cells at 273 to 281 um, 33 to 40 um
  (``route-31``, ``route-32``), where ``final-22``'s clock stage had left
  none. A pass that spread the cells around each such edge by a site and
  routed again (trial ``spread-1`` on ``cts-32``) took two edges to one and
  stopped there, so it was not kept. The build below (``cts-33``, with the
  far roots) routed without overflow, and its route stage left no router
  violation where ``route-28`` left 150. That the clock stage's changes
  can tip this cluster over is a weakness of the floorplan that this
  release leaves: a later change to the clock stage may stop in global
  routing again.
- Leaf buffers more than 35 um from their root buffer take a second root
  buffer among them, fed by the gate cell, where the clock stage's estimate
  makes the part's latest leaf earlier. Of the 35 parts with leaves that
  far, seven kept one, which made their latest leaves 0.8 to 10.0 ps earlier
  on the estimate (``cts-33``). In the other 28 the extra load on the gate
  cell cost more than the shorter wire gave, by 0.2 to 25.6 ps.
- The balance pads are set again on the routed database from the extraction
  of record (``make clock-eco``, the clock ECO stage between routing and the
  repair stage). The goal is the latest leaf of the branches without pads.
  A padded branch past it loses pads, a branch more than 5 ps early gains
  what fits, the changed nets are routed again and read extracted, for up
  to three rounds, and the last round only takes pads out. cfg_clk's branch
  only loses pads (below).

The clock ECO on ``route-33`` (``eco-3``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In its first round the goal was 342.0 ps, set by ``clock_gate_g1_node2_3``,
which carries no pad. Nine padded branches stood 0.0 to 5.4 ps past it and
lost one pad each, nine nets were routed again with no router violation, and
the second round found nothing to change::

    ECO: clock round 1, goal 342.0 ps, slowest pad 26.4 ps
    ECO: clock clock_gate_g2_node3_3 loses 1 pads
    ECO: 9 nets routed again, -9 cells
    ECO: clock round 2, goal 342.0 ps, slowest pad 25.2 ps
    ECO: clock core_clk latest leaf 342.0 ps, cfg_clk latest leaf 334.5 ps
    Timing: clock constants setup 62.9 ps at u_mapper.u_constants.step_rest_jc[13]$_DFF_P_/D

The same stage was first run on ``final-22``'s routed database (trials
``eco-1`` and ``eco-2`` on ``route-28``). There it took one pad off each of
six branches at node 3 and brought core_clk from 380.5 to 373.4 ps, the
latest branch without a pad. In ``eco-1`` it also put a pad on cfg_clk's
branch beside the end of cfg_clk's feeder, where the pad drove the wire to
the tree's root and took 48.8 ps. cfg_clk's leaves then came 36 ps later,
and a cfg_clk path from the flush job's client register into the mapper's
constants (``u_axi_regs.job_client[5]`` to ``cm_cur[43][1]``, about 800 ps
of logic and wire across the core) went 15.3 ps short. In ``eco-2`` the pad
stood beside the tree's root, took 16 ps, and left that path 23.6 ps of
setup, the least of the block being 12.9 ps. A new pad now stands beside
its net's first load, and cfg_clk's branch never gains one, since every ps
of a later cfg_clk launch comes off those long paths. The clock ECO of the
release (``eco-3``) is the run on ``route-33`` above.

Node 3 against the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock ECO's table gives each branch on the clock stage's estimate and on
the extraction. On ``route-28`` (``final-22``) node 3's nine branches read
6.1 to 7.2 ps late at their gate cells' outputs, a further 0.3 to 3.5 ps
through their pads and root buffers and 0.6 to 9.4 ps through their leaves,
so their latest leaves read 7.9 to 19.2 ps late. The part that every branch
of node 3 shared lay above the gate cells, in the east quarter inverter's
wire to node 3, and node 4, on the same inverter, read 3.6 to 4.3 ps late
there. With the buffers (``route-33``) the gate cells' outputs read within
0.0 to 0.9 ps at node 3 and -1.1 to 0.3 ps at node 4, so the trunk's model
in the clock stage needs no correction. The root and leaf stages still read
up to 4.9 ps late at node 3 and 4.0 ps at node 2, and one part at node 4
reads 10.7 ps early. That part varies from part to part, so no term for it
was added to the estimate: the clock ECO sets the pads on the extraction
instead.

Before and after
~~~~~~~~~~~~~~~~

=================================== ============ ============ ======
Figure                              ``final-22`` ``final-23`` Budget
=================================== ============ ============ ======
Port buffer and scan mux            48.7         48.4         50
Trunk, three stages                 186.5        168.9        170
Gate cell, largest                  29.5         37.2         31
Local tree, largest                 122.1        112.5        85
core_clk insertion                  380.5        342.0        350
core_clk insertion at FF            293.9        245.5        350
core_clk skew                       49.9         44.8         80
Spread of the gates' trunk arrivals 8.0          11.4         20
cfg_clk insertion                   342.2        334.5        420
cli_clk insertion                   183.8        186.4        350
line_clk insertion                  146.6        146.8        350
Least enable slack                  254.9        315.6
Setup, final stage, func SS         17.2         62.9
Hold, final stage, FF               5.3          5.1
=================================== ============ ============ ======

The largest gate cell and the largest local tree do not lie on one branch.
On the latest branch, ``clock_gate_g1_node2_3`` at node 2, which kept a far
root, the parts are 48.4 ps to the mux, 168.5 ps of trunk, 37.2 ps in the
gate cell and 87.9 ps in the tree, 342.0 ps in all::

    Latest leaf u_elastic_buffer.fill\[37\]\[12\]$_DFFE_PP_/CLK at 342.0 ps, by way of
      clock_local_clock_gate_g1_node2_3_leaf_2     BUFx12_ASAP7_75t_SL        output   339.3 ps
      clock_local_clock_gate_g1_node2_3_root       BUFx24_ASAP7_75t_SL        output   291.2 ps
      clock_gate_g1_node2_3                        ICGx4_ASAP7_75t_SL         output   254.1 ps
      clock_trunk_west                             BUFx16f_ASAP7_75t_SL       output   193.0 ps
      clock_trunk_centre                           BUFx16f_ASAP7_75t_SL       output   144.4 ps
      clock_trunk_root                             BUFx12f_ASAP7_75t_SL       output    70.3 ps
      u_clock_root.u_core_mux.u_select             AO22x2_ASAP7_75t_SL        output    48.4 ps

The gate cell's row is 6.2 ps over, since a part with a far root loads its
gate cell with two wires, and the local tree's row is still over in parts
without a pad that stand far from their node. The total is within the
specification's 350 ps with 8.0 ps to spare, so the pending row
``clock_report`` is removed.

Sinks more than 57 um from their gate cell, from the trunk report of
``final-23`` (the placement is ``final-22``'s, so the counts are the same):

=========== ======= ======= ======= ======= =======
Region      Node 1  Node 2  Node 3  Node 4  Total
=========== ======= ======= ======= ======= =======
Ungated     2       0       78      403     483
G1          43      368     4       77      492
G2          617     1163    752     369     2,901
G3          0       46      97      90      233
=========== ======= ======= ======= ======= =======

cfg_clk against core_clk
~~~~~~~~~~~~~~~~~~~~~~~~

The specification now states the aim of cfg_clk's balance: its latest leaf
meets core_clk's latest leaf from below. cfg_clk's leaves arrive at 320.3 to
334.5 ps (mean 325.5 ps) and core_clk's at 297.2 to 342.0 ps (mean
327.2 ps), so the means now stand 1.7 ps apart, where they stood 35.4 ps
apart on ``final-22``. The offset of ``final-22`` came from core_clk's
pads, which the estimate had put on branches that the extraction read late,
and it went with them.

Setup into the constants
~~~~~~~~~~~~~~~~~~~~~~~~

The paths into the mapper's constants were timed after the clock ECO and
before these rows were accepted. The least, 62.9 ps from
``u_mapper.u_constants.step_divisor[3]`` to ``step_rest_jc[13]``, is also the
least setup of the block in func mode at SS, in the clock ECO and in the
final stage's summary. No path into the constants is short, so none was
fixed. ``final-22``'s client decode into ``cm_sent`` (+17.2 ps) is not among
the least paths of ``final-23``.
