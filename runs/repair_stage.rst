Routing and the repair stage
============================

Runs ``route-10`` to ``route-19`` and ``final-9`` to ``final-14``: routing
of the cloned trunk, and the repair stage on the routed database
(``flow/eco.tcl``), which now has four steps: scan_clk's balance and shift
hold (shift mode, both corners), slew and setup (func, SS alone), hold
(func, both corners) and a last step that only routes. Each step routes
again the nets of every cell that it added, moved or resized.

Global routing
--------------

No run started detailed routing with no global-route overflow. The overflow
that is left is one track over the derated capacity, which holds back 15% of
M2 and M3 and 5% of M4 to M7, on each of 3 to 56 gcell edges, and every
such edge still has free tracks (the router's GRT-9010 note). It lies in the
middle band and over the switch's south macros between 195 and 245 um,
where the constants' buses meet the switch's gather point and the south
macro row leaves only M6 for east-west wires (macros block M1 to M4).

=========== ============================================ ============ ============
Run         Change                                       Overflow     Router left
=========== ============================================ ============ ============
route-9     final-7's flow (signoff-9's layout)          up to 40
final-8     final-7's flow again, this session           16           0 after repair
route-10    constants' region as a fence, density 0.60   5,195        not routed
route-11    the same at 0.30                             11,001       not routed
route-12    region for the first placement only          3            83
route-13    clock nets that reach no register on M4-M7   40           not routed
route-14    RTL change 5d2be93, synthesis again          33           136
route-15    region centred at 0.40 of the width          56           not routed
route-16    region centred at 0.30                       8,016        not routed
route-17    target density 0.50                          22           2
route-18    target density 0.55                          13           645
route-19    scan clock feeders along the core's middle   16           10
final-14    gates split within 1,800 sinks               28           384
=========== ============================================ ============ ============

The target of no overflow is missed after these attempts, and stays open in
the README with ``final-14``'s figure. The three different causes tried were
the region's fence (which made the overflow), the clock nets' layers, and the
cells' density where the buses meet; a region centred elsewhere moved the
overflow but did not remove it. The adjustment on M4 to M7 set to 0 still
left 10 edges over on M2 (a test of global routing alone on ``route-17``'s
clock tree database), so the reserve was kept.

Repair stage
------------

``final-14``, on the extracted wires of each step (the layout's own
extraction):

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
     - Cells
     - Router left
   * - route
     - setup -34.0 ps (global routes), hold +2.5 ps
     - \-
     - \-
     - 384 violations after 4 rounds
   * - scan
     - shift hold -14.3 ps
     - shift hold +20.0 ps
     - +796
     - 0 after 1 call
   * - slew
     - setup +10.4 ps (SS alone)
     - setup +10.4 ps
     - +27
     - 0 after 1 call
   * - hold
     - setup -19.5 ps (both corners)
     - setup +10.4 ps, hold +18.2 ps
     - 2 taken out, others resized
     - 0 after 1 call
   * - route only
     - setup +10.5 ps, hold +18.2 ps
     - unchanged
     - none
     - 0 after 1 call

The router's violations after the route stage stood over the switch's south
macros (M6 shorts and end-of-line spacing among express data bits and the
macros' pin nets). The scan step's router calls cleared them. Two classes
were mended at their cause in this session:

- Router violations left by a step that changed nothing. A step with no
  changed net did not call the router, so ``final-9`` kept 42 violations
  from the slew step to the end. The last step now always routes, and every
  step calls the router up to four times while violations remain. Taking out
  the wires of the nets in violations between calls made things worse (55 to
  84 in ``route-14``'s repair) and was dropped.
- Setup of the express inputs. With both corners loaded the slow corner's
  setup read 30 ps worse than with the slow corner alone, on the express
  inputs' long wires from their pins to their registers. In ``final-11`` a
  hold buffer (HB1xp67, 210 ps at SS) ahead of ``u_express_in.in_data[35]``
  left setup 16.7 ps short with 155 ps of hold to spare. The hold step now
  takes out such a buffer where the hold through it, less its delay at FF,
  keeps 40 ps, and then sizes setup again with both corners loaded. In
  ``final-14`` it took out two (``in_data[48]`` and ``in_data[49]``, 156 ps
  of hold each, 34 ps of delay at FF) and the setup repair closed the rest.

Slew after the repair stage
---------------------------

``final-14`` ended with 10 slew misses on the express inputs' wires, up to
507 ps against the 320 ps limit, two of them where the hold step had taken
out a buffer and left the driver the whole wire. Three attempts followed:

- ``final-15``: a slew repair in the hold step after the buffers come out.
  Its routing then left setup 71.2 ps short on the express inputs and 6 slew
  misses, since the router's detours round the switch's south macros
  lengthened the repaired wires.
- ``final-16``: the express input's 137 port registers fenced in a strip
  round their pins (164.6 to 199.3 um, up to 9.1 um from the south edge),
  where placement had put them 60 to 150 um away by the switch. Setup and
  hold then held (+10.2 ps and +12.2 ps) and global routing overflowed on 9
  edges, but 14 slew misses remained, now on repair buffers in the switch
  macros' channels. A first strip only as wide as the pins (13 um) overflowed
  on 542 edges (``route-20``).
- ``final-17``: a slew repair in the last repair step, on the routed wires
  of the others: 14 misses became 6, worst 513 ps. Each is a repair
  buffer's net between two of the switch's south channels or round the map
  macro, whose ends stand 20 to 30 um apart and whose route is 200 to 270 um
  long, since the macros block M1 to M4 and M6 over them is full.

``final-18``, the release layout, has the macros back on their own clocks'
trees. Its global routing ended on 182 edges one track over the derated
capacity (each with free tracks), more than the stage's limit of 40, with
the reserve on M4 to M7 at 5% and again at none, so the limit was raised to
200. The router left 1,614 violations, and the repair stage's calls cleared
them (406, 287, 73 and 48 in the scan step, 71 to 30 in the slew step, 61,
52, 19 and 1 in the hold step, none in the last). Its last step found no
slew miss, and the final stage counted none. Setup and hold end at +1.7 ps
and +1.6 ps in the layout's own timing. That these six slew misses of
``final-17`` are gone is down to a different placement and route, not to
a cure. What would cure
them is room for east-west wires over the south macro row, which the
floorplan gives only on M6: fewer M6 straps over the macros, or the switch's
south macros set apart by the width of a channel.

Not checked here: shift-mode hold after the hold step, which has no shift
constraints loaded. The buffers that it takes out had 139 ps of shift-mode
hold in ``final-11``; sign-off times both modes.

Release 1.2: routing without overflow
-------------------------------------

Up to ``final-21`` the route stage let detailed routing start from a
global route with up to 200 overflowing edges. ``route-24`` rebuilt the flow of
``final-21`` (commit e55304a, with the old floorplan and clock stage) on
this machine up to routing. Its first global route overflowed on 73 gcell
edges, over the switch's south macros and at the neck between the north and
south switch macros at 260 to 280 um, and the router left 1,369 violations,
as on ``final-21``. The repair stage of ``final-21`` took about 100 minutes
to clear them.

The macro rows repeat at a fixed pitch, so moving one macro only moves the
neck. The whole north switch row now stands 15 um further east (the plan,
section Floorplan), and the neck no longer overflows: the first global route
of ``route-25`` had no overflowing edge. Three more runs took the router's
violations down, each fixing the cause that the one before it showed.

============ ================================== ============= ========= =========
Run          Change                             First global  Router    Setup at
                                                route         left      routing
============ ================================== ============= ========= =========
``route-24`` flow of ``final-21``               73 edges      1,369
``route-25`` north switch row 15 um east, new   0             1,210
             clock stage
``route-26`` macros of every row paired by      5 edges (M2)  697       -82.6 ps
             common nets
``route-27`` pairing by common nets in the      2 edges (M2)  65        +3.7 ps
             switch's rows only
``route-28`` die's margin outside the core      0             150
             closed to M2 and M3
============ ================================== ============= ========= =========

- ``route-25``: about 950 of the 1,210 violations stood on M6 over the
  switch's south macros. In name order the south row paired the two halves
  of one bank, so the write data bits of the two banks ran from one channel
  to the next over a macro, on M6, the only east-west layer there. The
  floorplan now pairs the macros that share the most nets, so that the two
  banks that take the same half of a write word face one channel.
- ``route-26`` paired every row so, the elastic buffer's as well as the
  switch's. It was run with the overflow limit at 10 edges to see the
  router's result. Of its 697 violations, 211 stood in the middle band at
  120 to 140 um beside the elastic buffer's read side, and core_clk's setup
  at routing was 82.6 ps short. The pairing by common nets now covers the
  switch's rows only.
- ``route-27`` left the router 65 violations with setup at +3.7 ps, but its
  first global route overflowed by one track on two M2 edges. One lay in
  the die's margin below the map macro (x 276.5 um, y 0 to 0.6 um), the
  other in the macro's halo above it (y 35.3 um). Two trials on it did not
  help and were dropped: the M2 and M3 derate applied only over cell
  regions overflowed on 178 edges, and a longer congestion schedule of 150
  rounds still ended at 2.
- ``route-28``, the route stage of ``final-22``, closes the die's margin
  outside the core to M2 and M3 (``flow/route.tcl``), since the ports enter
  on M4 and M5. Its first global route and the incremental one after the
  repair on global routes have no overflow. The router leaves 150
  violations, mostly on M6 over the switch's south macros, for the repair
  stage. The route stage took about 3 minutes.

The route stage now stops on any overflowing edge (``route_overflow_limit``
is 0 in ``flow/settings.tcl``), where the limit stood at 200 edges up to
``final-21``. It checks the router's congestion report after the first
global route and after the incremental one, and the make rule checks the
table of every global routing call in the log.

Congestion maps
~~~~~~~~~~~~~~~

``make congestion-map`` draws the first global route's overflowing edges
(red) and the router's violations (orange) over the macros (grey), from the
route stage's reports. ``CONGESTION_TITLE`` names the run.

.. figure:: ../doc/images/congestion_before.png
   :alt: Congestion map of route-24, with overflowing edges at the neck
         between the switch macros and over the south macros

   Run ``route-24``, the route of ``final-21``'s flow: 73 overflowing edges
   and 1,369 router violations.

.. figure:: ../doc/images/congestion_after.png
   :alt: Congestion map of route-28, with no overflowing edge and the
         router's violations over the south switch macros

   Run ``route-28``, the route stage of ``final-22``: no overflowing edge
   and 150 router violations.

Power grid
~~~~~~~~~~

The M6 straps over the macros stay as they were, and no strap was thinned.
They carry the macros' current from M5 to M7, and the plan thins a strap
only where an IR-drop run against the block's share of 2.0% allows it. The release's sign-off run
``signoff-13`` reads 1.58% on VDD and 1.83% on VSS on ``final-22``, within
the 2.0% share, so no strap was thinned.

The repair stage on final-22
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With 150 violations to clear in place of 1,369, the repair stage of
``final-22`` took 9 minutes 48 seconds, where that of ``final-21`` took
about 100 minutes. The router left no violation after any repair step. The
first step's four router calls read 158, 156, 13 and 0 violations.

========================================= ======================== ========================
Figure                                    Before                   After
========================================= ======================== ========================
Overflowing edges, first global route     73 (``route-24``)        0 (``route-28``)
Router violations after the route stage   1,369 (``route-24``)     150 (``route-28``)
Repair stage's time                       about 100 min            9 min 48 s
                                          (``final-21``)           (``final-22``)
========================================= ======================== ========================

The final stage's timing summary of ``final-22`` (``build/final/timing.sum``,
sign-off's extraction) reads no slew, capacitance or fanout violation in any
of the four modes and corners, and these least slacks::

    Timing: func  slow least setup    17.2 ps in core_clk from u_mapper.m0_client[4]$_DFF_P_/QN to u_mapper.u_constants.cm_sent[21][10]$_DFFE_PP_/D
    Timing: func  fast least hold      5.3 ps in core_clk from u_mapper.u_constants.next_k[10][12]$_DFFE_PP_/QN to u_mapper.u_constants.k_cur[10][3]$_DFFE_PP_/SI
    Timing: shift fast least hold      5.3 ps in scan_clk from u_mapper.u_constants.next_k[10][12]$_DFFE_PP_/QN to u_mapper.u_constants.k_cur[10][3]$_DFFE_PP_/SI

Sign-off's timing and electrical groups on ``final-22`` in the development
build (``so-1``, ``signoff run --only slack,electrical``) both pass::

    PASS  electrical   13 of 13 items passed, 510 s
    PASS  slack        42 of 42 items passed, 511 s
    figures: period_ns=1 setup_slack_ns=0.018481 hold_slack_ns=0.005033

Its least hold, +5.0 ps, is in shift mode at FF (func FF 5.1 ps, func SS
32.0 ps, shift SS 9.9 ps). The path runs from the input port ``scan_in[2]``
through the hold buffers ``hold23182`` and ``hold23183`` to
``u_elastic_buffer.read_data_odd[8]$_DFF_P_/SI``, in path group scan_clk.
The final stage's summary reads that group's least as +5.3 ps on a register
path, 0.3 ps apart. Sign-off marks the paths through the register-file
macros as estimates, since their timing views are typical only. The +2.2 ps
hold path of ``final-21`` was not traced, since that layout is not rebuilt.
The other sign-off checks were not run in ``so-1``.
