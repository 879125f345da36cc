Sign-off run signoff-15
=======================

``signoff-15`` is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 159ada0 with an empty build folder. It ran 63 minutes: synthesis,
the layout flow to ``final-23`` with the clock ECO stage, the whole
sign-off with eight groups at a time (about 40 minutes), the hand-off
folder and the project's own checks with their bad cases. Its layout's DEF
equals, by SHA-256 (61560e87...), that of ``final-23`` built in the
project's own build folder. ``--record`` renewed ``runs/signoff.csv``.

A first run of the same command on commit 7212b89 was stopped after its
``rebuilt`` group failed: the committed timing models in ``views/`` were
still ``final-22``'s. Commit c8da5d5 took them from ``final-23``, and
``signoff-15`` then passed that group.

Verdict
-------

SIGNOFF OPEN: 27 groups passed; the mutant score is open on its pending
row; lock, frozen, antenna, levels, faults and record had nothing to judge
(lock because the clone stands outside the project's folder, record
because the run renewed ``runs/signoff.csv``). The lines below are the
run's own, with their notes and the lock group's line left out::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 54 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  lvs          7 of 7 items passed, 319 s
    PASS  crossings    10 of 10 items passed, 440 s
    PASS  macros       11 of 11 items passed, 501 s
    PASS  bench        18 of 18 items passed, 547 s
    PASS  coverage     3 of 3 items passed, 550 s
    PASS  parasitics   3 of 3 items passed, 706 s
    PASS  electrical   13 of 13 items passed, 706 s
    PASS  slack        42 of 42 items passed, 710 s
    PASS  corners      11 of 11 items passed, 710 s
    PASS  power        6 of 6 items passed, 1574 s
    PASS  equiv        6 of 6 items passed, 1821 s
    PASS  drc          3 of 3 items passed, 1879 s
    PASS  gatesim      24 of 24 items passed, 1907 s
    PASS  ir           2 of 2 items passed, 1957 s
    PASS  routing      6 of 6 items passed, 1999 s
    OPEN  mutants      1 of 2 items passed, 2151 s
    PASS  constrained  19 of 19 items passed, 2206 s
    PASS  exceptions   3 of 3 items passed, 2206 s
    PASS  clocks       19 of 19 items passed, 2206 s
    PASS  sdc          25 of 25 items passed, 2206 s
    PASS  rtl          7 of 7 items passed, 2428 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=31975 bench_slot_words_per_kcycle=1000 synth_cells=71488 die_area_um2=36130 core_area_um2=35109 cell_area_um2=12214 wire_length_um=9.249e+05 power_mw=217.91 period_ns=1 setup_slack_ns=0.069108 hold_slack_ns=0.005129 timed_endpoints=72279 exceptions=17 excepted_endpoints=198 max_delays_ns=1
    SIGNOFF OPEN oduxc (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

The least setup, +69.1 ps in func mode at SS, runs inside the mapper's
constants, from ``u_mapper.u_constants.step_divisor[0]`` to
``step_rest_jc[13]``. The least hold, +5.1 ps at FF in both modes, is also
inside the constants (``step_divisor[44]`` to ``step_divisor[30]``). The
IR-drop group read 1.58% on VDD and 1.83% on VSS, both at the egress FIFO's
first macro, the power group 217.9 mW (181.9 mW in the macros, 12.8 mW in
the clock network), the coverage group 100% of lines and 98.6% of branches.

The mutants group read 25 of 30 over all modules (83.3% against 85%) and
15 of 20 in control logic, with the same ten survivors as ``signoff-13``,
so the bench's new cases on the configuration interface caught none of
them. This time its proof's synthesis finished (419 s, 17 GB at its peak),
and the proofs, 20 s of CPU each, decided none ("0 others proved
equivalent").

The final stage's own summary reads the least setup at 62.9 ps, from
``step_divisor[3]`` to the same end, 6.2 ps below the sign-off's figure;
the hold figures agree. The difference was not traced.

Own checks
----------

Every own check passed but the model check, which is open on its new
pending row, and all nine bad cases were refused::

    === passed: make clock-report
    === passed: make handoff
    === passed: make lef-check
    === open: make model-check, listed in signoff/pending
    === passed: make read-in
    === passed: make layout-figures
    === passed: make scan-shift
    === passed: make xcheck
    === passed: make gate-probe

The trunk report passes in both modes at SS and FF. Its budget at SS on the
extraction of record::

    port buffer and scan mux              48.4 ps  budget   50 ps  within
    trunk, three stages, largest         168.9 ps  budget  170 ps  within
    gate cell, largest                    37.2 ps  budget   31 ps  OVER
    local tree, largest                  112.5 ps  budget   85 ps  OVER
    margin, left under the total           8.0 ps  budget   14 ps  SHORT
    total, latest leaf                   342.0 ps  budget  350 ps  within
    gate cells' arrivals on the trunk     11.4 ps  limit    20 ps  meets
    cfg_clk insertion                    334.5 ps  limit   420 ps  meets
    core_clk insertion                   342.0 ps  limit   350 ps  meets
    core_clk skew in the core tree        44.8 ps  limit    80 ps  meets

Only the total fails the report, so the rows that are over are recorded
(``runs/clock_trunk.rst``, "Release 1.3") and do not fail it.

The model check fails the shift-mode model at SS on three of 2,101 arcs,
in each case with the model the stricter::

    FAIL axi_awvalid hold fall scan_clk rise                  model 119.2 ps, flat 109.9 ps, off by 9.4 ps (allowed 5.0)
    FAIL line_ready hold fall scan_clk rise                   model 189.0 ps, flat 183.7 ps, off by 5.3 ps (allowed 5.0)
    FAIL line_ready setup fall scan_clk rise                  model 177.7 ps, flat 165.1 ps, off by 12.6 ps (allowed 5.0)

The same check passed on ``final-22``. Only falling transitions at the
port differ, and the flat path search's worst end for ``line_ready`` fall
(``u_egress_fifo.queue[1][13]``, 165.1 ps) does not show where the model
writer's 177.7 ps comes from. The cause is not traced, and the row
``model_check`` in ``signoff/pending`` carries it.

The layout figures were utilization 52.4% and SLVT 6.4% of 90,247 cells.
The hand-off manifest names the run ``signoff-15`` and the commit
159ada0-dirty (the clone held the renewed ``runs/signoff.csv``).
