The switch's south corner
=========================

Two clock-stage trials of release 1.3 (``cts-31``, ``cts-32``) overflowed
global routing by one or two M2 edges in a cluster at 273 to 281 um, 33 to
40 um. For release 1.4 the layout stages read the delays without the
layout tool's joint-input term (the reading record, "Inputs that switch
together"). The grade's first route (``route-fast-1``, before that change)
and the first routes of both grades with the change in every layout stage
(``route-34``) stopped on the same spot: one edge over in the 1.0 GHz
build, one and then two in the 1.1 GHz grade, each "capacity:21 usage:22".
Runs ``route-34`` to ``route-39`` were made on both grades.

Trace (runs ``cluster-1`` to ``cluster-14``)
--------------------------------------------

The box covers the north-east corner of ``u_switch.u_map.u_macro``, the
last macro of the switch's south row (x 268.7 to 277.1 um, top at
34.75 um, pins on its east edge). Its top 2 um is halo with no rows. No
clock gate cell or trunk lies there (the trunk runs at 47.5 um). The cells
in the box are not crowded:

.. list-table::
   :header-rows: 1

   * - Figure (final-23's flow, place and cts)
     - place
     - cts
   * - Box, cell area over row area
     - 0.462
     - 0.481
   * - Design average
     - 0.457
     - 0.468
   * - Box bins, pins per um2 of row
     - 15.9 to
     - 20.9  16.5 to 21.3
   * - Design average, pins per um2
     - 13.5
     - 13.7

Its 194 cells are small read logic (INVx1, NOR2xp33, AOI22xp33 and the
like) of ``u_measure`` (66), ``u_axi_regs`` (59), ``u_elastic_buffer``
(16), the mapper (12) and its constants (8), with the tap and end cells.
The flops of ``u_axi_regs`` and ``u_measure`` are placed between 240 and
340 um.

With a congestion report every round (``cluster-1``), every edge still over
from round 10 on was a horizontal edge at x 275.9 to 277.0 um, y 34.8 to
37.6 um, just west of the corner. Of the 282 nets through those edges, 134
run from the switch's channels at 243 to 258 um to the pocket east of the
corner, and 99 of them have a pin below the macros' top. They go round the
corner rather than over the row because the macros block M2 to M4 and M6
over the row is full: 337 nets cross x 272 um on M6 there, 114 of them from
the mapped banks' registers and 95 from the express input, whose logic sits
at the bottom of the pocket (x 280 to 320 um, y 0 to 20 um) and whose bus
runs from the port strip the whole length of the south row. Removing every
cell from the box (``cluster-11``) did not ease the corner, so the
cluster's own cells are not the cause. The router's note on each of these
overflows is that the edges exceed the adjusted capacity and all have free
tracks, so they are over the 15% of M2 that the route stage holds back for
pin access, not over M2's tracks.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Attempt
     - Result
   * - Timer settings in every layout stage (``route-34``)
     - 1.0 GHz: 1 edge; 1.1 GHz: 2 edges, at the corner
   * - Density limit of 30% at the corner (``cluster-3``)
     - placement stopped: the legalizer takes a partial blockage over the rows' end and tap cells as an error
   * - The same limit in global placement only, both grades (``route-35``)
     - 1.1 GHz: 2 edges, still at the corner; 1.0 GHz: 134 edges at the measurement macro's corner
   * - Soft keep-out at the corner, 16 x 6 um (``cluster-5``, ``cluster-13``)
     - clean on 3 of 9 placement draws against 2 of 9 without it; seed 1: 4 edges elsewhere on the row
   * - Keep-outs at channel mouths, row ends, along the row top (``cluster-7`` to ``cluster-10``)
     - no fewer overflowing edges
   * - Switch rows swapped as the specification's macro table has them (``cluster-12``)
     - 15 edges, 23% of the die above 100%
   * - No M2 reserve in every macro's halo (``route-36``)
     - 31 and 40 edges
   * - 100 global routing rounds (``route-37``)
     - the router still ends after 21 to 26 rounds with the same edges
   * - M2 reserve 10%, timer settings in every layout stage (``route-38``)
     - 1.1 GHz: no overflow; 1.0 GHz: 1 edge at 276 um, 45 um, usage 21 of 21
   * - M2 reserve 10%, timer settings in the reporting sessions only (``route-39``)
     - 1.0 GHz: no overflow; 1.1 GHz: 1 edge over by one track

Every draw of the floorplan overflows somewhere along the south row by a
few edges, each within the M2 reserve: 7 of 9 placement seeds of the
present floorplan did (``cluster-4``), and ``route-33`` of release 1.3 was
one of the two that routed clean. The overflow moves between the row's
ends and its channel mouths with the draw.

Fix
---

Lowering the M2 reserve to 10% (``route-38``, ``route-39``) only moved the
edge: with the timer settings in every layout stage the grade routed clean
and the 1.0 GHz build kept one edge over, and with the settings in the
reporting sessions alone it was the other way round. The route stage
therefore keeps the 15% reserve and its stop on any edge over by more than
one track, and takes up to two edges over by one track, the router's note
for each call having to say that all such edges have free tracks. The
detailed router must still end without a violation. With the timer
settings in the reporting sessions alone, the 1.0 GHz build's layout is
that of ``final-23``.

The cause in the floorplan, the south row's crossing by the mapped banks'
and the express input's wires, stays. A real fix moves the express input's
logic or the switch's read side against that row and is judged over
several placement draws, and it is not made in this release.
