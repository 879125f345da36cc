Sign-off runs signoff-16, signoff-fast-1 and signoff-fast-2
===========================================================

Release 1.4 signs off both grades from commit bf03d31, each from a clean
clone with an empty build folder: ``make signoff SIGNOFF_ARGS=--record``
for the 1.0 GHz build (``signoff-16``) and ``make GRADE=fast signoff
SIGNOFF_ARGS=--record`` for the 1.1 GHz grade (``signoff-fast-1``). The
later commits add only records, documents and the README.

Both runs were first started side by side. Each built its layout from the
sources, and then the machine's 47 GB of memory ran out: the kernel ended
the sign-off command of the 1.0 GHz run after its grid group (that attempt
ran 25 minutes in all), and later that of the grade after its power group
(48 minutes in all). The own checks of both first attempts passed and
refused their bad cases. Each
command was then run again in its own clone, one after the other, on the
layout that the clone had built. Only the sign-off and the own checks ran
again, since every stage's inputs were unchanged.

signoff-16, 1.0 GHz
-------------------

The layout is ``final-23`` again: its DEF equals, by SHA-256 (61560e87),
that of ``final-23``, so the timer settings of the reporting sessions and
the constraints' period variable do not move it. The run took 56 minutes
with six groups at a time, its own checks included, and ``--record`` left
``runs/signoff.csv`` unchanged. The lines below are the run's own, with
their notes and the lock group's line left out::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 44 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  crossings    10 of 10 items passed, 277 s
    PASS  lvs          7 of 7 items passed, 277 s
    PASS  coverage     3 of 3 items passed, 701 s
    PASS  macros       11 of 11 items passed, 1014 s
    PASS  bench        18 of 18 items passed, 1179 s
    PASS  parasitics   3 of 3 items passed, 1212 s
    PASS  electrical   13 of 13 items passed, 1212 s
    PASS  slack        42 of 42 items passed, 1217 s
    PASS  corners      11 of 11 items passed, 1217 s
    PASS  power        6 of 6 items passed, 1390 s
    PASS  routing      6 of 6 items passed, 1414 s
    PASS  equiv        6 of 6 items passed, 1672 s
    PASS  ir           2 of 2 items passed, 1993 s
    PASS  drc          3 of 3 items passed, 2456 s
    PASS  gatesim      24 of 24 items passed, 2520 s
    OPEN  mutants      1 of 2 items passed, 2778 s
    PASS  rtl          7 of 7 items passed, 2950 s
    PASS  exceptions   3 of 3 items passed, 3088 s
    PASS  constrained  19 of 19 items passed, 3089 s
    PASS  clocks       19 of 19 items passed, 3089 s
    PASS  sdc          25 of 25 items passed, 3090 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    PASS clock targets, mode func, corner slow
    PASS clock targets, mode func, corner fast
    PASS clock targets, mode shift, corner slow
    PASS clock targets, mode shift, corner fast
    PASS obstructions     outline blocked on M1 to M7; open: ; obstructions above: 
    PASS model check, mode func, corner slow
    PASS model check, mode func, corner fast
    PASS model check, mode shift, corner slow
    PASS model check, mode shift, corner fast
    PASS utilization  52.4% of the core: cells 12213.8, taps 183.5, macros 5992.4 um2 (target 52% within 1 point)
    PASS chain 0: expected 2403 flops inverted, found 2403 flops inverted, first known bit after 2403 shifts, 0 unknown and 0 wrong of 580 bits after filling
    PASS chain 1: expected 640 flops true, found 640 flops true, first known bit after 640 shifts, 0 unknown and 0 wrong of 2343 bits after filling
    PASS chain 2: expected 2727 flops inverted, found 2727 flops inverted, first known bit after 2727 shifts, 0 unknown and 0 wrong of 256 bits after filling
    PASS chain 3: expected 2727 flops inverted, found 2727 flops inverted, first known bit after 2727 shifts, 0 unknown and 0 wrong of 256 bits after filling
    PASS chain 4: expected 2727 flops inverted, found 2727 flops inverted, first known bit after 2727 shifts, 0 unknown and 0 wrong of 256 bits after filling
    PASS chain 5: expected 2727 flops inverted, found 2727 flops inverted, first known bit after 2727 shifts, 0 unknown and 0 wrong of 256 bits after filling
    PASS chain 6: expected 2723 flops inverted, found 2723 flops inverted, first known bit after 2723 shifts, 0 unknown and 0 wrong of 260 bits after filling
    PASS chain 7: expected 458 flops true, found 458 flops true, first known bit after 458 shifts, 0 unknown and 0 wrong of 2525 bits after filling

    SIGNOFF OPEN oduxc (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

Its figures equal those of ``signoff-15``: setup +69.1 ps at func SS
(``step_divisor[0]`` to ``step_rest_jc[13]``), hold +5.1 ps at FF in both
modes, no slew, capacitance or fanout miss, IR drop 1.58% on VDD and 1.83%
on VSS, 217.9 mW on the workload run, coverage 100% of lines and 98.6% of
branches, gatesim 24 of 24, the mutant score 25 of 30 (open on its row) and
15 of 20 in control logic. The final stage's own summary now reads the same
+69.1 ps.

Every own check passed, and each refused its bad case::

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

The model check passed on all four views, where signoff-15 found three
shift-mode arcs at SS over their tolerance::

      core_clk late insertion in the model 333.0 ps, latest sink of core_clk 333.0 ps, of cfg_clk 325.3 ps
    PASS model check, mode func, corner slow
      core_clk late insertion in the model 241.2 ps, latest sink of core_clk 241.2 ps, of cfg_clk 218.5 ps
    PASS model check, mode func, corner fast
    PASS model check, mode shift, corner slow
    PASS model check, mode shift, corner fast

signoff-fast-1, 1.1 GHz
-----------------------

The grade's layout is ``final-fast-1``: its DEF equals, by SHA-256
(07fc82cd), that of ``final-fast-1`` built in the project's own build
folder. The run took 56 minutes with six groups at a time, its own checks
included, and ended in SIGNOFF FAIL::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 49 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  lvs          7 of 7 items passed, 503 s
    PASS  electrical   13 of 13 items passed, 636 s
    PASS  parasitics   3 of 3 items passed, 639 s
    PASS  slack        42 of 42 items passed, 643 s
    PASS  corners      11 of 11 items passed, 643 s
    PASS  macros       11 of 11 items passed, 750 s
    PASS  crossings    10 of 10 items passed, 803 s
    PASS  power        6 of 6 items passed, 1118 s
    OPEN  bench        17 of 18 items passed, 1382 s
    PASS  ir           2 of 2 items passed, 1658 s
    PASS  routing      6 of 6 items passed, 2470 s
    PASS  drc          3 of 3 items passed, 2721 s
    OPEN  gatesim      22 of 24 items passed, 2732 s
    PASS  equiv        6 of 6 items passed, 2747 s
    PASS  exceptions   3 of 3 items passed, 3117 s
    PASS  constrained  19 of 19 items passed, 3117 s
    PASS  clocks       19 of 19 items passed, 3118 s
    PASS  sdc          25 of 25 items passed, 3118 s
    PASS  rtl          7 of 7 items passed, 3195 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    PASS clock targets, mode func, corner slow
    PASS clock targets, mode func, corner fast
    PASS clock targets, mode shift, corner slow
    PASS clock targets, mode shift, corner fast
    PASS obstructions     outline blocked on M1 to M7; open: ; obstructions above: 
    PASS model check, mode func, corner slow
    PASS model check, mode func, corner fast
    PASS model check, mode shift, corner slow
    PASS model check, mode shift, corner fast
    PASS utilization  52.4% of the core: cells 12226.6, taps 183.5, macros 5992.4 um2 (target 52% within 1 point)
    PASS chain 0: expected 2403 flops inverted, found 2403 flops inverted, first known bit after 2403 shifts, 0 unknown and 0 wrong of 580 bits after filling
    PASS chain 1: expected 640 flops true, found 640 flops true, first known bit after 640 shifts, 0 unknown and 0 wrong of 2343 bits after filling
    PASS chain 2: expected 2727 flops inverted, found 2727 flops inverted, first known bit after 2727 shifts, 0 unknown and 0 wrong of 256 bits after filling
    PASS chain 3: expected 2727 flops inverted, found 2727 flops inverted, first known bit after 2727 shifts, 0 unknown and 0 wrong of 256 bits after filling
    PASS chain 4: expected 2727 flops inverted, found 2727 flops inverted, first known bit after 2727 shifts, 0 unknown and 0 wrong of 256 bits after filling
    PASS chain 5: expected 2727 flops inverted, found 2727 flops inverted, first known bit after 2727 shifts, 0 unknown and 0 wrong of 256 bits after filling
    PASS chain 6: expected 2723 flops inverted, found 2723 flops inverted, first known bit after 2723 shifts, 0 unknown and 0 wrong of 260 bits after filling
    PASS chain 7: expected 458 flops true, found 458 flops true, first known bit after 458 shifts, 0 unknown and 0 wrong of 2525 bits after filling

    SIGNOFF FAIL oduxc_fast (not signed off): 24 passed; failed: coverage, mutants; open: bench, gatesim; not applicable: lock, frozen, antenna, levels, faults, record

The bench and gatesim groups are open on their rows: the locked bench's
``reset_sweep`` with seed 5 fails at 0.909091 ns on the RTL and on both
netlists, on its check window after the core sweep (design review S3, the
grade's record). The coverage and mutant groups failed with an error of
the same run::

    coverage  run   error  run test=reset_sweep,seed=5 of oduxc_tb does not pass: BENCH FAIL, after: 55380892 FAIL after the core sweep: client 0 is not being checked (state SEARCH, ...
    mutants   run   error  with no mutant on, run test=reset_sweep,seed=5 of oduxc_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, ...

Neither group measures while a bench run fails, so the grade's coverage
and mutant score were not measured. Both now stand on pending rows under
``oduxc_fast`` with that cause, and the grade's mutant row, under which
nothing had failed, was removed (commit df4ca4b). The grade's other
figures at sign-off:

- setup +9.0 ps at func SS (``exp_data[69]`` into
  ``u_express_in.in_data[69]``), hold +5.0 ps at shift FF (``scan_in[3]``)
  and +6.7 ps at func FF, no slew, capacitance or fanout miss;
- power 231.5 mW on the workload run at core_clk 0.91 ns, against
  217.9 mW at 1.0 GHz (6.2% more);
- IR drop 1.63% on VDD and 1.89% on VSS, within the block's 2.0% share;
- 17 of 18 bench items and 22 of 24 gatesim items, the misses being the
  run above; throughput 1000 slot-words per 1,000 core cycles;
- routing, DRC, LVS, equivalence, crossings, clocks and the sdc group
  pass, the sdc group with core_clk at 909.091 ps.

Every own check passed and refused its bad case: the trunk report (core_clk
346.8 ps, the express registers up to 33.6 ps from the mean against
45.5 ps), the hand-off folder, the LEF check, the model check on all four
views, the read-in, the layout figures (52.4%, SLVT 7.4%), the scan shift,
the four-state check and the gate probe.

signoff-fast-2, 1.1 GHz
-----------------------

The same command with ``SIGNOFF_RUN=signoff-fast-2``, run again in the
grade's clone after it was brought to commit df4ca4b, which adds the
pending rows of coverage and the mutant draw. Only the sign-off and the own
checks ran again, on the same layout. The sign-off took 45 minutes with
eight groups at a time, the only run on the machine, and ended in SIGNOFF
OPEN::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 46 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  lvs          7 of 7 items passed, 364 s
    PASS  crossings    10 of 10 items passed, 436 s
    PASS  macros       11 of 11 items passed, 632 s
    PASS  electrical   13 of 13 items passed, 639 s
    PASS  parasitics   3 of 3 items passed, 640 s
    PASS  slack        42 of 42 items passed, 644 s
    PASS  corners      11 of 11 items passed, 648 s
    OPEN  bench        17 of 18 items passed, 666 s
    OPEN  coverage     1 of 2 items passed, 762 s
    PASS  power        6 of 6 items passed, 1334 s
    OPEN  mutants      0 of 1 items passed, 1676 s
    PASS  ir           2 of 2 items passed, 1720 s
    PASS  routing      6 of 6 items passed, 1778 s
    PASS  drc          3 of 3 items passed, 1862 s
    OPEN  gatesim      22 of 24 items passed, 2008 s
    PASS  equiv        6 of 6 items passed, 2020 s
    PASS  rtl          7 of 7 items passed, 2407 s
    PASS  constrained  19 of 19 items passed, 2671 s
    PASS  exceptions   3 of 3 items passed, 2671 s
    PASS  clocks       19 of 19 items passed, 2672 s
    PASS  sdc          25 of 25 items passed, 2672 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

    SIGNOFF OPEN oduxc_fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, levels, faults, record

Its figures equal ``signoff-fast-1``'s: setup +9.0 ps, hold +5.0 ps, IR
drop 1.63% and 1.89%, 231.5 mW. ``--record`` added the grade's rows to
``runs/signoff.csv``.

Every own check passed again and refused its bad case, and the run took
47 minutes with them. The grade's hand-off manifest names
``signoff-fast-2`` and commit df4ca4b marked dirty, since ``--record`` had
rewritten ``runs/signoff.csv`` in the clone before the hand-off folder was
made; its line on the layout's folder names ``build/final``, where the
grade's is ``build/fast/final``.
