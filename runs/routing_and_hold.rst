Clean route, timing on the built tree, and repair on the routed database
========================================================================

Runs ``synth-5`` to ``final-4``, each rebuilt by ``make final`` on 4 threads
(the router on 8). The trials in between were stopped or replaced as the
table below says. ``signoff-4`` judged trial 4 with ``signoff run
signoff/oduxc.toml --only slack,electrical``.

The register-file pins
----------------------

``route-9`` stopped after six rounds with 1,489 violations, 1,282 of them
within 1.5 um of four macros' pin columns. Each pin is 24 nm wide, and the
macro's own M4 supply stripe begins 24 nm behind it. A V4 via on the pin
covers 46 nm of M4 and stands 11 nm past the pin on each side, so a via on
an M5 track less than 11 nm from the pin's centre comes within 24 nm of the
stripe, and the router's patch then shorts to it. Where a pin column stood
against the M5 tracks depended on each macro's x. The three worst macros
faced west with the nearest track 6, 7 and 10 nm from the pins' centre.

======================================== ======== ============ ========
Macro                                    route-9  aligned only fixed
======================================== ======== ============ ========
``u_switch.g_mapped[0].g_half[1]``       530      32           0
``u_elastic_buffer.g_bank[1]...half[1]`` 388      0            0
``u_switch.g_express[1].g_half[1]``      281      0            0
``u_elastic_buffer.g_bank[0]...half[0]`` 83       0            0
All others                               207      21           0
======================================== ======== ============ ========

The floorplan now sets each pin column midway between two M5 tracks. With
that alone the router still took the inner track now and then (53
markers), so an M5 blockage one track wide covers the inner track along
each macro. ``route-10`` ends with no violation, and the final stage's
``check_drc`` finds none.

Timing on the built tree
------------------------

The route and final stages read the constraints without
``clock_tree_built``, so they timed ideal clocks. Their hold repair could
not see the path from the cfg_clk divider at the root to ``cfg_phase`` at
the leaves, which ``signoff-3`` found 122 ps short at every corner, nor the
cfg-to-core paths. Both stages now propagate the clocks. In trial 1 the
route stage's repair then met 2,870 setup and 476 hold misses on global
routes that it had not seen before.

A probe of the same cfg-to-core hold path in a session with both corners
and in one with the fast corner alone gave the same clock arrivals (64.7 ps
at the cfg_clk mux, 268.3 ps at the launching register) and the same
slack. The layout tool does not mix the corners' latencies on this
generated clock, so hold can be repaired with both corners loaded, where
setup at the slow corner is kept.

Trials
------

======= ================================================ ============================ ====================================
Trial   Change                                           Result                       Decision
======= ================================================ ============================ ====================================
1       Hold repaired after routing with the fast        setup -390.9 ps at slow      Hold buffers on the cfg-to-core
        corner alone, in both modes                      (final stage)                paths' shared ends sat on long
                                                                                      paths too. No hold repair without
                                                                                      the slow corner.
2       75 ps more hold uncertainty on cfg-to-core       2,082 hold buffers on global Based on a mixing of latencies
        paths, for a supposed mixing of latencies        routes, setup -155.3 ps      that the probe above disproved;
                                                                                      taken out.
3       cfg_clk balanced to core_clk's leaves, SLVT      setup -143.7 ps: shift-mode  No shift-mode hold repair after
        balance pads, shift hold repaired after          hold buffers on input ports' routing.
        routing                                          paths broke their budgets
4       Functional hold only after routing               setup +13.0 ps, hold +10.1;  Kept. Slew left at the clock muxes'
                                                         signoff-4: functional slack  scan pins (384 ps), from bare
                                                         met at every corner, shift   port buffers 300 um away.
                                                         hold -47.2 ps on 31 ends at
                                                         FF, 8 slew misses at SS
5       Pin columns between tracks, scan feeders, growth route clean; the hold step  Hold cells only where hold misses.
        15%                                              added 457 cells and left the
                                                         router 155 violations
======= ================================================ ============================ ====================================

In trial 3, cfg_clk's leaves had been held at 390 ps, within its own 420 ps
limit but 100 ps ahead of core_clk's. Its paths into core_clk then needed
that much hold delay in both modes, at their shared ends, which also carry
the long paths from the configuration registers into the mapper's
constants. With cfg_clk's leaves at core_clk's, those hold buffers are not
needed. The balance pads are now SLVT, like the trees, since RVT pads
scaled differently from the slow corner to the fast one and left cfg_clk's
leaves 54 ps early at FF.

The clock muxes stand at their clock ports, up to 300 um from the scan_clk
and scan_mode pins. Repeater chains now feed the muxes beyond 60 um, one
chain for loads within 15 um of each other.

final-4
-------

The repair stage runs two sessions. With the slow corner alone it repairs
slew, then setup with 10 ps of margin for sign-off's own extraction. With
both corners it repairs hold where it misses, and in ``final-4`` nothing
missed (+7.1 ps), so no cell was added there.

=========================== ============ ============ ============
Figure                      cts-9        route-10     final-4
=========================== ============ ============ ============
core_clk setup, slow        +2.4 ps      -41.3 ps     +15.2 ps
cfg_clk setup, slow         +334.7 ps    +200.3 ps    +193.5 ps
cli_clk setup, slow         +393.7 ps    +281.9 ps    +283.9 ps
line_clk setup, slow        +209.2 ps    +180.9 ps    +174.8 ps
Hold, fast                  -18.9 ps     +8.4 ps      +7.1 ps
Shift hold, fast            -10.1 ps
Overflow (edges)                         11
Router violations                        0            0
Area, cells and macros                   18,164 um2   18,164 um2
=========================== ============ ============ ============

Setup at the route stage is on global-route estimates, and the others on
extracted wires. ``make layout-figures`` on ``final-4``: 51.7% utilization
in a core of 378.000 x 92.880 um, 6.0% of 87,178 cells SLVT. ``make
clock-report CLOCK_STAGE=final``: core_clk 507.7 ps and cfg_clk 488.5 ps of
insertion at SS (both missed), cli_clk 181.0 ps, line_clk 175.1 ps, skew
29.9 ps on core_clk, the gates' trunk arrivals within 7.4 ps. The scan
shift passes on all eight chains, and the four-state check on the RTL and
the final netlist.

Shift-mode hold after routing is not repaired and stays open. Its
buffers cannot be placed without functional setup in view, and the layout
tool's modes do not share a repair.

signoff-5
---------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 6b90486 rebuilt
``final-4`` and ran every group in 37.5 minutes (8 jobs). Placement, size,
design, structure, grid, crossings, lvs, equiv, bench, parasitics,
corners, coverage, macros, power, routing, drc, ir, rtl, constrained,
exceptions, sdc and goals passed. gatesim and clocks passed too, but failed
on their stale pending rows, which said they were not yet judged, so the
verdict was SIGNOFF FAIL. The figures:

=================================== ==========================================
Figure                              signoff-5
=================================== ==========================================
Setup, func, SS                     +18.7 ps
Hold, func                          -0.8 ps at FF, divider to cfg_strobe
Hold, shift                         -98.8 ps at FF on 52 ends, output hold
                                    -71.3 ps on 109 of 199 outputs
Slew                                419.3 ps at the line_clk mux's scan input
Port buffers                        axi_wvalid bare
IR drop                             1.83% (12.8 mV), fed at 175 VDD and 140
                                    VSS crossings with the chip's M8 straps
Power                               213.4 mW on the workload run
DRC, LVS, router                    clean, 0 violations
=================================== ==========================================

Trial 6 raised the clock tree stage's shift hold margin to 30 ps. Its
partial sign-off (slack, electrical, routing) found 126 shift hold misses
at FF, more than before, and 22 slew misses at the scan_out gates, so the
margin went back to 15 ps.

final-5
-------

The fixes after signoff-5: the line_clk and cli_clk muxes' select
inverters stand beside their muxes, an input that setup repair left with
no buffer at all gets a kept one again, and the repair stage pads hold to
10 ps at the ends that fall short of it. A first version buffered every
input with any bare load, which put a weak buffer ahead of scan_en's tree:
a partial sign-off found 434 ps of slew at the chains' scan_out gates, so
only inputs with no buffer left are treated now.

``final-5`` has setup +21.9 ps at slow and hold +10.6 ps at fast on the
layout's own extraction, no router violation, 51.9% utilization and 6.1%
of 87,244 cells SLVT. Its clock report gives core_clk 505.9 ps and cfg_clk
484.6 ps of insertion at SS, cli_clk 180.4 ps, line_clk 174.1 ps, core_clk
skew 31.0 ps and the gates' trunk arrivals within 7.4 ps.

signoff-6
---------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 947f39b was
stopped after its timing groups, to take in the new bench. By then it had
passed size, structure, grid, design, lvs, crossings, parasitics, corners,
bench, equiv and coverage. slack showed only the shift-mode hold misses.
electrical failed on 12 pins at 332.4 ps of slew at SS against 320, the
inputs of repair buffers on one net (``rebuffer930/A``). The layout's own
extraction gives 30.8 ps at the same pin, so the repair stage cannot see
the miss. Its cause is not found, and it stands in the pending list.

signoff-7
---------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 8dd901c rebuilt
``final-5`` to GDS in 41 minutes and gave SIGNOFF OPEN: 24 groups passed,
and mutants (25 of 30), slack (shift-mode hold only: -96.8 ps at FF on 25
ends, output hold on 146 of 199 outputs) and electrical (12 pins at 332.4 ps
of slew) are open, each on its pending row. Functional setup +39.5 ps at
SS and hold +8.6 ps at FF, IR drop 1.83%, 213.5 mW on the workload run,
DRC, LVS and the router clean, gatesim passed with the new bench. The own
checks passed but the clock insertion targets, and each refused its bad
case. ``runs/signoff.csv`` holds the run's figures.
