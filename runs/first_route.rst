First routing
=============

Runs ``route-1`` to ``route-6``: ``flow/route.tcl`` on the clock tree of
``cts-5`` and its successors, judged at global routing. The WNS and hold
columns of the run table for these runs are the clock-tree stage's figures
of the database that was routed.

The switch's macro column
-------------------------

``route-1`` overflowed on 7,684 gcell edges, almost all of them on the
horizontal layers::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
    M2        670450   200441     29.90%        7 /  0 / 3069
    M4        828719   339964     41.02%        3 /  0 / 1307
    M6        679758   305924     45.00%        2 /  0 / 3025
    Total    4701468  1598441     34.00%       12 /  7 / 7684

Of the overflowing edges, 3,269 lay between x = 250 and 275 um and 668
between 225 and 250 um, over the whole height of the core. There the
switch's north row (four macros) and south row (five) stood above each
other, both centred at 70% of the core's width, so every east-west route
had to pass through the 24.6 um centre band between them, or on M6 over the
macros, where the supply straps take a fifth of the tracks. The mapper's
per-client constants are placed east of the switch and read from the west,
so that traffic is large. The stage had no guard then and went on into
detailed routing, which began with 92,531 violations and still had 62,971
after its third pass; we stopped it.

Fixes
-----

``route-2`` set the switch's two rows apart, the north row centred at 79%
of the width and the south row at 63%, so that they overlap by about 4 um
and each east-west route can pass one of them on its open side. The
overflow fell to 9 edges, each one track over. What was left stood at the
mouths of the macro channels and at the ends of macro rows. ``route-3``
ended the express pins at 52% of the south edge, west of the switch's
south row, whose channels had no room for their escapes (79 edges, the
result moves by tens of edges with any change of the placement).
``route-4`` widened the macros' halo from 1 to 2 um (5 edges). ``route-5``
moved the line pins east of the south row as well (148 edges, with the same
layer settings). ``route-6`` left M2 and M3 15% of their tracks in reserve
instead of 25%, and M4 to M7 5% instead of 10% (5 edges, each one track
over).

================ ========== ========== ========== ========== ========== ==========
Figure           route-1    route-2    route-3    route-4    route-5    route-6
================ ========== ========== ========== ========== ========== ==========
Overflow (edges) 7,684      9          79         5          148        5
================ ========== ========== ========== ========== ========== ==========

The same placement and settings give the same overflow on a second run,
so these differences come from the placement, not from the router.

Detailed routing
----------------

``route-7`` routed the next RTL revision with the settings of ``route-6``
and the express and line pins of ``route-5``. Global routing left 7 edges
one track over, under the stage's limit of 40, and repair on the global
routes gave +66.0 ps of setup at the slow corner and +15.8 ps of hold at
the fast one. Detailed routing took 35 s on 8 threads and stopped after
four passes with 1,795 violations left (17,381, 8,181, 5,918, 4,715, 3,655
and 1,795 by pass)::

    [WARNING DRT-9910] 1795 violations are left after 4 rounds; this layout does not close.
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

Of the 1,795, 1,457 lie within 0.3 um of a register-file macro's pin edge,
719 of them against VDD or VSS, almost all on M4::

    Corner Spacing  srcs: net:_017887_ net:VDD  (73.9550, 1.5120) - (73.9780, 1.5360) on Layer M4

The macros' pins are 24 nm squares on M4 at the very edge of the macro,
and the macros' own VDD and VSS stripes on M4 begin 48 nm inside it, so
the end of every wire that lands on a pin next to a stripe is too close to
the stripe's corner. The other 338 violations are ordinary spacing and
end-of-line faults between signal wires in the centre band, which further
passes would likely clear. ``final-1`` then extracted the routed database:
+110.4 ps of setup on core_clk at the slow corner and +15.6 ps of hold at
the fast corner. The macros' pin access is the next work; it needs either
another way into the pins or a macro view without the stripes at the pin
edge.
