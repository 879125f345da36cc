Landing checks
==============

Run ``place-7``: the test command ``make ci`` on a clean clone of commit
d6aa963, with an empty home folder, as the landing checks run it. It took
17 minutes and ended with ``5 passed, 0 failed``.

=================== ======== ==========================================
Step                Time     Result
=================== ======== ==========================================
lock, design, bench 48 s     design and all 12 bench runs pass
mutants             598 s    open: 22 of 30 over all modules, control
                             draw met (pending list)
place               40 s     synthesis, floorplan, scan and placement
early sign-off      134 s    placement, constrained, exceptions and sdc
                             pass in both modes
equivalence         36 s     placed netlist equal to the RTL
floorplan check     19 s     every check passes; the M8 case fails as
                             it should
=================== ======== ==========================================

The lock check printed N/A in the clone, which had no locked limits beside
it; where they are present it compares them.

Synthesis gave 71,098 cells with 17,145 flip-flops and 15,335 um2 with the
macros. Placement filled 51.7% of the core, in a die of 375.84 x 93.96 um,
and met every clock at the slow corner with scan flops, clock gates, 5% OCV
and the uncertainties, ideal clocks::

    Timing: core_clk  worst    47.4 ps, total       0.0 ps, 0 ends failing
    Timing: cfg_clk   worst   370.2 ps, total       0.0 ps, 0 ends failing
    Timing: cli_clk   worst   413.4 ps, total       0.0 ps, 0 ends failing
    Timing: line_clk  worst   228.0 ps, total       0.0 ps, 0 ends failing
