Repair after the clock tree
===========================

Runs ``cts-7`` to ``signoff-3``: ``flow/clock.tcl`` and ``flow/route.tcl``
with the repairs that ``signoff-1`` asked for, rebuilt by ``make final``
on 4 threads and judged by ``signoff run signoff/oduxc.toml --only
slack,electrical`` in build/signoff/slack. The build was older than the
RTL, so ``make final`` synthesized the block again first (``synth-4``,
71,098 cells, 4 ps to spare by the synthesis estimate) and placed it again
(``place-7``, core_clk +47.4 ps). ``make ci-flow`` passed on ``place-7``:
the early sign-off, the equivalence proof and the floorplan check, with
its bad case refused.

Changes
-------

The clock stage now puts a BUFx4 buffer between the core_clk port and the
core_clk mux and divider, before the trees are built, so that the
branches are balanced with it in place. After hold repair it puts a kept
buffer back on each scan input whose buffer setup repair took out
(``scan_in[1]`` and ``scan_in[2]``), and runs ``repair_design`` with a slew
margin of 10% and the case-analysis ports included. It then loads the
shift constraints in place of the functional ones and repairs hold a
second time, followed by ``repair_design`` once more. The functional
reports of the stage are written before that pass. In both passes the
register-file macros' clock pins carry a hold uncertainty of 48 ps in
place of the clocks' 8 ps. The route stage runs ``repair_design`` after
its hold repair, and since ``route-9`` its setup repair keeps every
buffer.

``route-8`` showed why. Its setup repair on global routes began at
-432 ps and took out 2,368 buffers, most of them the shift mode's hold
buffers, which the functional constraints do not see. ``signoff-2`` then
found 2,144 shift hold misses at FF, more than ``signoff-1``. With
``-skip_buffer_removal`` the same repair reached +54.7 ps by sizing alone.

Results
-------

``cts-8`` gave the same figures as ``cts-7``, from the same inputs but a
comment. Slack and hold are from the stages' own logs, setup at the slow
corner and hold at the fast one. The clock stage's core_clk hold includes
the macros' wider uncertainty.

======================= ========= ========= =========
Figure                  cts-7     route-8   route-9
======================= ========= ========= =========
core_clk setup          3.8 ps    75.4 ps   52.2 ps
core_clk hold           -2.6 ps   16.1 ps   16.1 ps
Shift hold, before      -148.3 ps
Shift hold, after       7.4 ps
Shift hold buffers      2,773
Overflow (edges)                  25        25
Routing violations                1,505     1,489
Area                    18,224    18,117    18,255
======================= ========= ========= =========

``final-2`` extracted ``route-8`` (+100.6 ps of setup on core_clk at the
slow corner, +16.0 ps of hold at the fast one), and ``final-3`` extracted
``route-9`` (+64.8 ps and +16.0 ps).

Sign-off, against ``signoff-1`` on ``final-1``:

=========================== =============== ================= ================
Figure                      signoff-1       signoff-2         signoff-3
=========================== =============== ================= ================
Setup, worst                -51.2 ps        +90.4 ps          +60.9 ps
Func hold, worst            -114.0 ps       -268.4 ps         -122.2 ps
Func hold misses, SS/TT/FF  11 / 162 / 479  74 / 340 / 628    2 / 5 / 327
Shift hold, worst           -130.9 ps       -163.7 ps         -165.8 ps
Shift hold misses, SS/TT/FF 280 / - / 1,626 449 / 899 / 2,144 46 / 373 / 1,105
Shift output hold misses    10 or 11        149 of 199        80 / 149 / 149
Slew, pins over at SS       70              2                 2
Slew, worst                 909 ps          335.6 ps          355.3 ps
Ports without a buffer      3               0                 0
=========================== =============== ================= ================

The record of ``signoff-1`` gives no count of shift hold misses at TT.

What is left
------------

The cfg_clk divider still misses hold into cfg_phase and cfg_strobe by
114 to 122 ps at every corner. At FF, 305 of the 327 functional misses
run from the cfg_clk registers of ``u_axi_regs`` to the mapper's
constants, which are core_clk leaves. The layout times these paths as met:
with both corners loaded, a divided clock takes the slow corner's latency
up to its divider at the fast corner too, so the layout sees cfg_clk
launch later than sign-off does. Two of the misses end at a register-file
macro.

In shift mode the worst misses run from ``u_credit_return`` to the
credit reset synchronizer and into the mapper's constants, and 149 of the
199 outputs miss hold against their 0 ps budget at TT and FF, by up to
60 ps. The layout's second pass sees only the shift constraints on
estimated wires, and the route stage repairs hold in the functional mode
alone, so what global routing adds is not repaired there.

Two pins stay over the slew limit of 320 ps at SS in both modes: the
input of ``load_slew21896`` (355.3 ps), a buffer that repair put on a long
wire, and the output of the line_clk mux's select inverter (340.9 ps).
