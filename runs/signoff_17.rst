Sign-off runs signoff-17 and signoff-fast-3
===========================================

Release 1.5 signs off both grades from commit ce5c83d in one clean clone
with an empty build folder. The clone was made at commit 1886ce0 and built
both layouts there (``make final``, ``make GRADE=fast final``). It was then
brought to ce5c83d, whose later commits change only the views, the bench
and the documents, so no stage was redone. ``make signoff
SIGNOFF_ARGS=--record`` ran first (``signoff-17``), and ``make GRADE=fast
signoff SIGNOFF_ARGS=--record`` (``signoff-fast-3``) started once its
sign-off command had ended, while its own checks ran. The runs never had
two sign-off commands at once.

signoff-17, 1.0 GHz
-------------------

The layout is ``final-25`` (DEF 7a708458). The sign-off command took 68
minutes with eight groups at a time and the own checks 5 more. Its lines,
without their notes and the lock group's line::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 67 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  grid         7 of 7 items passed, 95 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  crossings    10 of 10 items passed, 214 s
    PASS  lvs          7 of 7 items passed, 410 s
    PASS  bench        18 of 18 items passed, 1342 s
    PASS  electrical   13 of 13 items passed, 1346 s
    PASS  parasitics   3 of 3 items passed, 1350 s
    PASS  slack        42 of 42 items passed, 1357 s
    PASS  corners      11 of 11 items passed, 1358 s
    PASS  macros       11 of 11 items passed, 1583 s
    PASS  coverage     3 of 3 items passed, 1664 s
    PASS  power        6 of 6 items passed, 1913 s
    PASS  ir           2 of 2 items passed, 2354 s
    PASS  routing      6 of 6 items passed, 2620 s
    PASS  gatesim      24 of 24 items passed, 2680 s
    PASS  drc          3 of 3 items passed, 2829 s
    PASS  equiv        6 of 6 items passed, 2861 s
    OPEN  mutants      1 of 2 items passed, 2909 s
    PASS  rtl          7 of 7 items passed, 3917 s
    PASS  exceptions   3 of 3 items passed, 4073 s
    PASS  constrained  19 of 19 items passed, 4073 s
    PASS  clocks       19 of 19 items passed, 4074 s
    PASS  sdc          25 of 25 items passed, 4075 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN oduxc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The own checks passed, and each refused its bad case::

    === passed: make clock-report
    === passed: make handoff
    === passed: make lef-check
    === passed: make model-check
    === passed: make read-in
    === passed: make layout-figures
    === passed: make scan-shift
    === passed: make xcheck
    === passed: make gate-probe
    === refused as it should: make clock-report-case
    === refused as it should: make clock-report-enable-case
    === refused as it should: make lef-check-case
    === refused as it should: make model-check-case
    === refused as it should: make read-in-case
    === refused as it should: make layout-figures-case
    === refused as it should: make scan-shift-case
    === refused as it should: make xcheck-case
    === refused as it should: make gate-probe-case

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``signoff-16`` (release 1.4)
     - ``signoff-17``
   * - Setup, func at SS
     - +69.1 ps
     - +59.1 ps (``u_axi_regs.job_client[0]`` into the mapper's constants)
   * - Hold, FF
     - +5.1 ps
     - +5.5 ps
   * - Power on the workload run
     - 217.9 mW
     - 218.3 mW
   * - IR drop, VDD and VSS
     - 1.58% and 1.83%
     - 1.59% and 1.84%
   * - Coverage, lines and branches
     - 100% and 98.6%
     - 100% and 98.4%, with the second bench's two runs
   * - Mutants, all and control
     - 25 of 30 and 15 of 20
     - 25 of 30 and 15 of 20, the same ten survivors
   * - Gatesim
     - 24 of 24
     - 24 of 24
   * - Cells in the layout, utilization, SLVT
     - 90,247, 52.4%, 6.4%
     - 90,113, 52.6%, 8.2%

The mutant score stays open on its pending row. The sign-off's proof of the
survivors was killed again ("yosys exited with -9" during its constant
folding), so it decided none, as in signoff-11 to signoff-13. The repairs'
two new runs caught none of the ten survivors. The hand-off manifest names
commit ce5c83d-dirty, because ``--record`` rewrites ``runs/signoff.csv``
in the clone while the run goes on.

signoff-fast-3, 1.1 GHz
-----------------------

The layout is ``final-fast-2`` (DEF 72465c81). The sign-off command took 67
minutes and the own checks 5 more. Its lines, without their notes and the
lock group's line::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 104 s
    PASS  placement    4 of 4 items passed, 113 s
    PASS  size         2 of 2 items passed, 118 s
    PASS  structure    7 of 7 items passed, 136 s
    PASS  grid         7 of 7 items passed, 144 s
    PASS  crossings    10 of 10 items passed, 334 s
    PASS  lvs          7 of 7 items passed, 852 s
    PASS  electrical   13 of 13 items passed, 1297 s
    PASS  parasitics   3 of 3 items passed, 1301 s
    PASS  slack        42 of 42 items passed, 1306 s
    PASS  corners      11 of 11 items passed, 1308 s
    OPEN  coverage     1 of 2 items passed, 1444 s
    OPEN  bench        17 of 18 items passed, 1481 s
    PASS  power        6 of 6 items passed, 1838 s
    OPEN  mutants      0 of 1 items passed, 2049 s
    PASS  macros       11 of 11 items passed, 2050 s
    PASS  ir           2 of 2 items passed, 2235 s
    OPEN  gatesim      22 of 24 items passed, 2694 s
    PASS  routing      6 of 6 items passed, 2722 s
    PASS  drc          3 of 3 items passed, 2789 s
    PASS  equiv        6 of 6 items passed, 2814 s
    PASS  rtl          7 of 7 items passed, 3510 s
    PASS  exceptions   3 of 3 items passed, 4047 s
    PASS  constrained  19 of 19 items passed, 4048 s
    PASS  clocks       19 of 19 items passed, 4048 s
    PASS  sdc          25 of 25 items passed, 4049 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN oduxc_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record

The own checks passed, and each refused its bad case::

    === passed: make clock-report
    === passed: make handoff
    === passed: make lef-check
    === passed: make model-check
    === passed: make read-in
    === passed: make layout-figures
    === passed: make scan-shift
    === passed: make xcheck
    === passed: make gate-probe
    === refused as it should: make clock-report-case
    === refused as it should: make clock-report-enable-case
    === refused as it should: make lef-check-case
    === refused as it should: make model-check-case
    === refused as it should: make read-in-case
    === refused as it should: make layout-figures-case
    === refused as it should: make scan-shift-case
    === refused as it should: make xcheck-case
    === refused as it should: make gate-probe-case

The four open groups are on the grade's pending rows, and all come from the
bench's ``reset_sweep`` run with seed 5, which fails at 55,380.9 ns on its
check window after the core sweep, as in ``signoff-fast-2``. Coverage and
the mutant draw do not start while a run of the bench fails.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``signoff-fast-2`` (release 1.4)
     - ``signoff-fast-3``
   * - Setup, func at SS
     - +9.0 ps (``exp_data[69]``)
     - +12.7 ps (``exp_data[106]``)
   * - Hold, FF
     - +5.0 ps
     - +5.2 ps
   * - Power on the workload run
     - 231.5 mW
     - 232.1 mW
   * - IR drop, VDD and VSS
     - 1.63% and 1.89%
     - 1.64% and 1.89%
   * - Bench and gatesim
     - 17 of 18, 22 of 24
     - 17 of 18, 22 of 24
   * - Cells in the layout, utilization, SLVT
     - 89,284, 52.4%, 7.4%
     - 88,593, 52.2%, 11.8%
