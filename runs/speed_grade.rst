Speed grade at 1.1 GHz
======================

The grade ``oduxc_fast`` is the same RTL, floorplan, trunk and scripts with
core_clk at 909.091 ps (``make GRADE=fast``, build folder ``build/fast``).
Synthesis at that period gave 71,287 cells, 17,145 of them registers,
against 71,510 at 1.0 GHz. The figures below are the flow's own reading:
the clock stage's estimate for the trial, and sign-off's extraction
(``flow/extract.tcl``) from routing on.

Placed trial (``place-fast-1``, ``cts-fast-1``)
-----------------------------------------------

The trial is the grade's first placement and clock tree, with scan flops,
clock gates, OCV and uncertainty in, timed at SS by ``make grade-classes``.
Each class of the plan is matched by its registers; "near" counts the ends
within 100 ps of failing.

============= ====================== ====================== =====================================================
Class          Placement, ideal       Clock tree, estimate   Worst path at the clock tree
============= ====================== ====================== =====================================================
constants      none near              +46.6 ps, 10 near      ``step_divisor[0]`` to ``step_rest[12]``
flush job      +91.3 ps, 2 near       +68.7 ps, 10 near      ``sequence_state[2]`` to ``u_mapper.m1_rp[2]`` (cfg to core)
flush acks     none near              none near
express port   none near              none near
decode         +81.9 ps, 2 near       +37.9 ps, 30 near      ``m0_client[2]`` to ``m1_a[4]``
accumulator    none near              none near
macro read     none near              +89.0 ps, 2 near       ``u_measure.u_state`` to ``s2_diff[22]``
other          +56.4 ps, 86 near      -6.8 ps, 619 near      ``u_run_sync.stage[1]`` to ``cfg_phase``
============= ====================== ====================== =====================================================

After the clock stage's own repair one end failed, by 6.8 ps, on the path
that forms ``cfg_phase``, and no class of the plan had a failing end. The
flush job's paths into the core, which the review expected at about
-67 ps (design review S1), read +68.7 ps, since cfg_clk's leaves arrive
with core_clk's on this trunk. No path justified copying the job's
registers, moving the decode's tree or a change of Vt outside the repair
stage, so the grade went on with the stages as they are, and the repair
stage chose Vt and sizes per path.

Routing
-------

The grade's first route (``route-fast-1``) stopped in global routing on
one edge over above the switch's south corner, as did the 1.0 GHz build's
first routes with the timer settings of this release in every layout
stage. The trace and the attempts are in the run record "The switch's
south corner". The route stage now takes up to two edges over by one track
within the M2 reserve. The grade's route (``route-fast-2``) had one such
edge and left 1,043 router violations over the map macro after its own
rounds, and the clock ECO's two routing calls ended with none.

Layout ``final-fast-1``
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-fast-1``
     - ``final-23`` (1.0 GHz)
   * - Setup, func at SS (final stage)
     - +9.8 ps
     - +69.1 ps
   * - Hold, least (final stage)
     - +5.6 ps (shift FF)
     - +5.1 ps (func FF)
   * - core_clk insertion at SS
     - 346.8 ps
     - 342.0 ps
   * - cfg_clk insertion at SS
     - 344.7 ps
     - 334.5 ps
   * - core_clk skew
     - 46.0 ps
     - 44.8 ps
   * - Gate cells' trunk arrivals
     - within 10.4 ps
     - within 11.4 ps
   * - Least enable slack
     - 122.1 ps (G2)
     - 315.6 ps
   * - Express port registers from the mean
     - up to 33.6 ps (45.5)
     - up to 37.8 ps (50)
   * - Utilization
     - 52.4%
     - 52.4%
   * - SLVT share
     - 7.4% of 89,284 cells
     - 6.4% of 90,247 cells
   * - Read-in, worst setup at the ports (SS)
     - +36.4 ps, exp_data[69]
     - +42.6 ps (final-21)

The least setup path is the express input, ``exp_data[69]`` into
``u_express_in.in_data[69]``, with 295.6 ps of cells from the port to the
register against the 379 ps that the budget leaves (the class report on
``final-fast-1``: express port +10.1 ps, 128 ends within 100 ps). The
constants read +47.5 ps from ``job_client[5]`` into ``cm_sent``, and the
flush job's other paths +86.6 ps. The clock ECO set core_clk's latest leaf
at 346.9 ps from a goal of the latest unpadded branch, after six branches
lost a pad. The repair stage took setup from -31.0 to +10.2 ps in its slew
step and repaired hold at FF afterwards. The trunk report's budget rows of
the largest gate cell (35.0 against 31 ps) and local tree (115.6 against
85 ps) are over, as in the 1.0 GHz build, and 3.2 ps of the 14 ps margin
is left.

The own checks on ``final-fast-1`` in the project's build passed: the
trunk report in both modes at SS and FF, the hand-off folder, the LEF
check, the model check on all four views, the read-in and the layout
figures. The sign-off run of the grade is ``signoff-fast-1`` (release
record).

The 1.0 GHz build with this release's scripts
---------------------------------------------

With the constraints' period variable at its default and the timer
settings in the reporting sessions alone, the 1.0 GHz build's synthesis
netlist (SHA-256 b9a10ffc) and its DEF (61560e87, route ``route-39``, which
repeats ``route-33``) equal those of ``final-23``, so that layout does not
move (design review S5). Its final stage's summary now reads +69.1 ps of
setup at func SS, as sign-off does, and its timing models are rebuilt on
the new reading.
