Setup repair at placement
=========================

Runs ``synth-2``, ``place-3``, ``synth-3``, ``place-4`` and ``place-5``,
on the next two RTL revisions at ``CLIENT_COUNT`` = 80.

``place-3`` placed the second revision without timing repair and read
-181.5 ps on core_clk, with 140 failing ends. Its worst paths end in
per-client arrays behind a client number::

    Startpoint: u_elastic_buffer.write_client[2]$_DFF_P_
    Endpoint: u_elastic_buffer.ring_primed[0]$_DFFE_PP_
    -181.5   slack (VIOLATED)
    Startpoint: u_credit_return.walk_client[3]$_SDFFE_PP0P_
    Endpoint: u_credit_return.walk_load_words[8]$_DFF_P_
    -126.9   slack (VIOLATED)
    Startpoint: u_mapper.m0_client[3]$_DFF_P_
    Endpoint: u_mapper.m1_a[8]$_DFF_P_
    -110.6   slack (VIOLATED)
    Startpoint: u_mapper.u_constants.step_rest[56]$_DFF_P_
    Endpoint: u_mapper.u_constants.step_rest[50]$_DFF_P_
    -82.3   slack (VIOLATED)

The worst one ends in weak cells that drive long wires (an AOI211xp5 with
6.3 fF and 245 ps of slew at the flop), which the placement's own repair
does not touch. We added a setup repair at the slow corner after the
first legalization, with ideal clocks, as ``flow/place.tcl`` now has it.

================ =========== =========== =========== ========
Clock            ``place-3`` ``place-4`` ``place-5`` Bar
================ =========== =========== =========== ========
core_clk         -181.5 ps   31.3 ps     40.3 ps     -50 ps
cfg_clk          314.8 ps                263.7 ps    -100 ps
cli_clk          400.3 ps                399.8 ps    -57 ps
line_clk         264.4 ps                245.2 ps    -59 ps
================ =========== =========== =========== ========

``place-5`` has 122,720 instances (6,964 taps and 22 macros among them),
22,491 um2 of cells and macros, 52% utilization by the layout tool's
count and 51.5% by the floorplan check, and 9,271 SLVT cells (7.6%). The
repair costs about 15 seconds. The paths above still carry most of the
logic of a cycle and will lose the margin again once the clock tree adds
its skew, so they stay the first candidates for the RTL.

On ``place-5`` the early sign-off run passed lock, taps, exceptions,
constrained and sdc in both modes (17 exceptions, all matching paths) in
3 min 47 s, the floorplan check passed all eight of its checks, and the
equivalence checker proved the scan-stitched netlist equal to the RTL in
28 s.
