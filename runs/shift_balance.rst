Scan clock balance, the mode ports' slew and the cfg_clk divider's hold
=======================================================================

Runs ``signoff-8`` to ``signoff-9``, each layout rebuilt by ``make final``
on 4 threads (the router on 8). They follow the post-freeze RTL change of
ebad564 (``runs/rtl_freeze.rst``).

signoff-8
---------

``make signoff`` on the RTL of ebad564 and the flow of final-5 gave SIGNOFF
FAIL. The design check allows 12 bench runs and the list held 13, so the
G3 restarts moved into the express run (``runs/bench_and_mutants.rst``).
The sign-off's timing audit in shift mode at SS had not finished after 60
minutes, so sdc, exceptions, constrained and clocks could not run. Trial
layouts and a partial sign-off ran beside it on the same cores, and the
same groups passed in ``signoff-7``, so the next full run had the machine
to itself. slack and electrical gave these misses.

=============================== =========================================
Check                           signoff-8
=============================== =========================================
Shift hold, worst at SS         -246.7 ps, ``line_mfs_toggle`` into
                                ``u_mfs_sync``, 80 ends (180 at FF)
Shift output hold, worst at SS  -252.1 ps, 149 of 199 outputs
Slew at SS, both modes          366.2 ps against 320 on 21 pins, one net
                                of the scan_en tree
=============================== =========================================

Shift-mode hold
---------------

In shift mode scan_clk runs through all four trees. The path to core_clk's
sinks is about 300 ps longer than to cli_clk's and line_clk's, because of
the trunk and G2's spread. Every shift path from those trees into core_clk's
missed hold by that much, and so did every output, whose budget counts
from the mean arrival, which core_clk's 15,000 sinks set. Functional
setup on the line outputs has no 300 ps to give, so hold buffers could not
close it.

Pads on scan_clk's way into the cli_clk, line_clk and cfg_clk muxes now
bring the mean arrival of each tree's sinks to core_clk's, within half a
pad (``flow/scan_balance.tcl``). The functional clocks do not pass them.
The clock tree stage sets them on placement estimates. After routing,
line_clk's sinks came 93 ps late (trial 7), so the repair stage's first
session sets the pads again on extracted wires in shift mode and then
repairs the shift hold misses that are left. In final-6 that session took
five pads out at line_clk and added one each at cli_clk and cfg_clk, which
left the three trees' means 6.7 ps before to 6.4 ps after core_clk's
(1,090.4 ps at SS). It then added 35 hold buffers for 75 ends.

Slew of the scan_en tree
------------------------

The slew miss was never seen by the layout, which read 30.8 ps at the same
pin. Sign-off times scan_en and scan_mode without case analysis, since they
change with the mode, while every repair ran with scan_en held at 0, and a
constant net has no slew to repair. With the case analysis lifted, the
layout's own timing read 376.1 ps on the same net. The slew repair now
lifts it too, and trial 7 passed electrical.

The cfg_clk divider
-------------------

The divider is clocked at the core_clk port, and ``cfg_phase`` and
``cfg_strobe`` at the tree's leaves, about 300 ps later at FF. Their hold
buffers took setup at SS down to 12.6 ps, so hold repair stopped at +4.1 and
-0.5 ps (RSZ-0064), and trial 7 missed hold at FF by 12.2 ps at sign-off.
The repair stage now moves the delay cells ahead of such a pin to SLVT,
whose delay grows less from FF to SS, and then adds delay cells while
setup has room.

=================== ============= =============
Pin (final-6)       Hold at FF    Setup at SS
=================== ============= =============
``cfg_strobe``/D    -0.5 → +27.2  36.4 → 51.0
``cfg_phase``/D     +4.1 → +25.8  12.6 → 40.5
=================== ============= =============

Partial sign-off of final-6
---------------------------

``signoff run --only slack,electrical,parasitics`` on final-6 (ea3ccd4)
passed electrical and every functional slack check, with setup +32.8 ps.
Shift hold missed on 5 ends at FF, worst -13.6 ps, all on input ports
(``exp_data`` into the express input's port register). The shift session's
hold margin of 5 ps was short of sign-off's extraction there.

Trial 8 and final-7
-------------------

Trial 8 raised the shift session's hold margin to 20 ps. It added 1,070
hold buffers for 1,194 ends and left the router with 60 violations near the
express input ports after its last call. Its partial sign-off passed slack
and electrical, with setup +36.6 ps and hold +3.2 ps over both modes and
every corner. A second router call on final-6's repaired database closed
its 28 violations in a minute, so the repair stage now calls the router up
to three times while violations are left. final-7 is final-6 with both
changes.

signoff-9
---------

``make signoff SIGNOFF_ARGS=--record`` on final-7 (bd59089) passed every
slack item in both modes at every corner: setup +36.8 ps (func, SS), hold
+11.0 ps in func and +3.3 ps in shift (both FF), and every output's hold.
electrical passed in both modes, and so did drc, lvs, routing, ir (1.84%),
power (214 mW), gatesim, bench, coverage, equiv and rtl. The slack group
still failed, because the run read the pending list as it started, which
held a row for slack that was taken out while it ran. mutants stayed open at
25 of 30. The clock report of final-7 gives core_clk 513.3 ps and cfg_clk
487.2 ps of insertion at SS, cli_clk 188.9 ps, line_clk 174.7 ps, core_clk
skew 37.4 ps and the gate arrivals within 3.6 ps; utilization is 51.8% and
5.7% of 87,780 cells are SLVT.

The timing audits in shift mode at SS, behind sdc, exceptions, constrained
and clocks, stopped at the run's time-out of 60 minutes, as in signoff-8;
the audit in func mode at SS took 55 minutes with the machine to itself.
The configuration now doubles every time-out. The run's ``--record``
rewrote ``runs/signoff.csv`` without the four figures that the audits give,
so the file keeps the figures of signoff-7 until a whole run measures them.
