Release 1.5
===========

Release 1.5 is the commit tagged ``v1.5``. It repairs three RTL faults
(commit 24766d7), adds a test of each to the bench (commit ce5c83d), and
lays out and signs off both grades again from synthesis
(``runs/rtl_repairs.rst``). ``signoff-17`` and ``signoff-fast-3`` ran in
one clean clone with an empty build folder, built at commit 1886ce0 and
brought to ce5c83d, whose later commits change no stage's input
(``runs/signoff_17.rst``). The later commits add only records, documents
and the README.

Verdicts
--------

::

    SIGNOFF OPEN oduxc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN oduxc_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record

Neither grade is signed off. The 1.0 GHz build's only open group is the
mutant score, on its "tool:" row, and every own check passed and refused
its bad case. The grade's open groups all stem from the bench's
``reset_sweep`` window at 909 ps, which this release keeps as it is: it
fails that run on the RTL and both netlists and keeps coverage and the
mutant draw from measuring. Every own check of the grade passed.

What changed from 1.4:

- RTL: the elastic buffer's fill stops at -16,384 bytes, the express
  input frees the page that the reader gives up in the cycle of the take
  and writes a cycle later, and the capture flops after the three FIFOs'
  side arrays load only with a pop or a fetch (``runs/rtl_freeze.rst``).
- Bench: the runs ``deep_underflow`` and ``express_phases`` in a second
  bench of the same top, the credit model's bound always on, the check of
  ``cli_cr_tag`` in every run, and the gate probe's checks of ``word_tag``
  and ``fetched_label``.
- Clock ECO: a bare branch past core_clk's 350 ps target has its far
  leaves cut into two groups, each with a second root. The first layout
  of the repaired RTL, ``final-24``, read 352.0 ps; ``final-25`` reads
  348.0 ps.
- Documents: ten statements of behaviour added to or corrected in the
  interface specification and the specification, the repaired behaviour,
  and every layout figure from this release's layouts.

No ECO patch or metal change was made: both layouts were built anew, and
no script of an earlier database stays unused in the tree.

The landing checks (``.ci/run`` in a clean clone of commit e85e9bf with an
empty HOME) passed: 6 of 6 steps in 1,346 s, with the mutant group open on
its pending row as in ``signoff-17``.

Release 1.4
===========

Release 1.4 is the commit tagged ``v1.4``. It holds two grades of the slice
from one RTL, floorplan and set of scripts: the 1.0 GHz build and the
1.1 GHz grade ``oduxc_fast``. Their flow, RTL, bench, constraints and views
are those of commit bf03d31, on which ``signoff-16`` and the
grade's run rebuilt each layout from a clean clone with an empty
build folder and signed it off (``runs/signoff_16.rst``); the grade's run
of record, ``signoff-fast-2``, was made on commit df4ca4b, which adds two
pending rows. The later
commits add only records, documents and the README.

Verdicts
--------

::

    SIGNOFF OPEN oduxc (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF OPEN oduxc_fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, levels, faults, record

Neither grade is signed off. The 1.0 GHz build's only open group is the
mutant score, on its "tool:" row, and every own check passed, the model
check among them, where release 1.3 left it open. The grade's open groups all stem from the locked
bench's ``reset_sweep`` window at 909 ps, which fails that run on the RTL
and both netlists and keeps coverage and the mutant draw from measuring.
Its first run ``signoff-fast-1`` failed on those two groups before their
pending rows were added in commit df4ca4b, and ``signoff-fast-2`` repeated
the sign-off on the same layout in the same clone. Every own check of the
grade passed.

What changed from 1.3:

- The grade: ``CORE_PERIOD`` in the constraints (1000 ps unless set,
  909.091 ps in the grade) sets core_clk and every crossing and reset
  bound; the grade has its own design file (core_clk at 0.909091 ns, which
  the sign-off passes to every bench run and the power workload), sign-off
  configuration, build and hand-off folders, views and picture. The
  sign-off's macros, scan ports, allowances and crossings moved to one file
  that both configurations include. CI adds the grade's lock and design
  groups.
- The timer settings of the reporting sessions (tools/): the final
  stage's summary, the views, the model check and the trunk report read
  each gate input alone as sign-off does. This closed the 6.2 ps gap in
  the summary's setup and the model check's three shift-mode arcs.
- The route stage takes up to two global routing edges over by one track,
  within the M2 reserve.
- The trunk report's row on the express port registers' offset from the
  mean, and the class report (``make grade-classes``).
- Design review rows S1 to S5, the specification's and integration
  notes' sections on the grade, and the records of the grade, the reading
  and the switch's south corner.

The 1.0 GHz build's DEF is that of ``final-23`` by SHA-256, so that layout
did not move in this release, and its sign-off figures equal
``signoff-15``'s.

The landing checks (``.ci/run`` in a clean clone of commit 2f8f32b with an
empty HOME) passed: 6 of 6 steps in 1,082 s, beside the grade's sign-off run, with the mutant group open on its pending row as in ``signoff-16``.

Release 1.3
===========

Release 1.3 of the slice is the commit tagged ``v1.3``. Its flow, RTL,
bench, constraints and views are those of commit 159ada0, on which run
``signoff-15`` rebuilt the layout ``final-23`` from a clean clone with an
empty build folder and signed it off (``runs/signoff_15.rst``). The later
commits add only records, documents, the README and the text of the
pending rows: ``runs/signoff.csv`` renewed by ``--record``, the sign-off's
excerpts, this record and the integration notes' sign-off figures.

Verdict
-------

``signoff-15`` ended in SIGNOFF OPEN: 27 groups passed, and the mutant
score over all modules (25 of 30 against 26) is open on its pending row,
marked as a fault of the sign-off command. Of the project's own checks the
model check is open on its new pending row (three shift-mode arcs at SS
where the model is the stricter), every other own check passed, the trunk
report among them, and each refused its bad case. The block is not signed
off. Release 1.3 is handed off with what stays open (the README).

::

    SIGNOFF OPEN oduxc (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF OPEN oduxc_fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, levels, faults, record

Closed in this release: core_clk's insertion, 342.0 ps at SS on the
extraction of record against 350 ps (380.5 ps in release 1.2), with the
trunk's buffers, the balance pads set again on the routed clock and second
root buffers for far leaves; the pending row ``clock_report``; the paths
into the mapper's constants timed after the clock ECO (least 62.9 ps at
the final stage, 69.1 ps at sign-off); cfg_clk's balance stated in the
specification and met (means 1.7 ps apart); the configuration interface's
orders and backpressure in the bench, all passing on the RTL and both
netlists; the hand-off manifest naming the release's sign-off run.

Open: the mutant score (pending row, with our own proof and the gate probe
standing in, and the new cases catching no survivor), and the model check
in shift mode at SS (pending row ``model_check``, cause not traced).

The landing checks (``.ci/run`` in a clean clone of commit 14d8c15, which
carries the sign-off's records, with an empty HOME) passed: 5 of 5 steps
in 962 s, the mutant group open on its pending row as in ``signoff-15``.

Clock parts before and after
----------------------------

At SS in func mode on the extraction of record, from the trunk report of
each release's layout:

=================================== ============ ============ ======
Part                                ``final-22`` ``final-23`` Budget
=================================== ============ ============ ======
Port buffer and scan mux            48.7         48.4         50
Trunk, three stages                 186.5        168.9        170
Gate cell, largest                  29.5         37.2         31
Local tree, largest                 122.1        112.5        85
core_clk insertion                  380.5        342.0        350
core_clk skew                       49.9         44.8         80
Spread of the gates' trunk arrivals 8.0          11.4         20
cfg_clk insertion                   342.2        334.5        420
Least enable slack                  254.9        315.6
=================================== ============ ============ ======

Hand-off folder
---------------

``make handoff`` in the clone of ``signoff-15`` wrote ``build/handoff``
with this manifest. The clone held the renewed ``runs/signoff.csv``
uncommitted, hence ``-dirty``, and no source of the flow differed from
159ada0::

    Hand-off views of oduxc

    Commit: 159ada0-dirty (git describe)
    Run: signoff-15, the layout in build/final that every file below comes from
    Made by: make handoff

    File                         Mode   Corner     Commit         Run        SHA-256           Content
    oduxc.gds                    -      -          159ada0-dirty  signoff-15 0f5f3093cde05e87  layout with the kit's cells, filler and decap cells; the register-file macros are empty black boxes
    oduxc.lef                    -      -          159ada0-dirty  signoff-15 d08a40638b0e82f2  abstract: signal pins on M4 (west) and M5 (north, south), outline blocked on M1 to M7, VDD and VSS on M7
    oduxc.v                      -      -          159ada0-dirty  signoff-15 8ad4321bff32e23d  netlist without fill and tap cells
    oduxc.spef                   -      slow,fast  159ada0-dirty  signoff-15 0e402a5541fcd2d1  extracted parasitics; the kit's extraction rules hold one model, so both corners read this file
    oduxc.func_slow.lib          func   slow       159ada0-dirty  signoff-15 a5c90a5c28f6fb83  timing model, one session for its mode and corner
    oduxc.shift_slow.lib         shift  slow       159ada0-dirty  signoff-15 644d1148f8cfe9d7  timing model, one session for its mode and corner
    clock_report_func_slow.txt   func   slow       159ada0-dirty  signoff-15 89757ceae1b72a6e  trunk report: arrivals at every gate and leaf, insertion and skew

The manifest's other rows (the fast models, the boundary and flat
constraints, and the other trunk reports) are left out here.

Release 1.2
===========

Release 1.2 of the slice is the commit tagged ``v1.2``. Its flow, RTL,
constraints and views are those of commit a36b525, on which run
``signoff-13`` rebuilt the layout ``final-22`` from a clean clone with an
empty build folder and signed it off (``runs/signoff_13.rst``); run
``signoff-14`` repeated it from a clean clone of commit 1f74772 with the
same DEF, verdict and figures. The later
commits add only records, documents, the README and the text of the pending
rows: ``runs/signoff.csv`` renewed by ``--record``, the sign-off's excerpts,
this record and the integration notes' power figures.

Verdict
-------

``signoff-13`` ended in SIGNOFF OPEN: 27 groups passed, the mutant score
over all modules (25 of 30 against 26) is open on its pending row, marked as
a fault of the sign-off command, whose proof of the survivors cannot run at
this size; lock, frozen, antenna, levels, faults and record had nothing to
judge. The project's own checks passed but the trunk report, which is open
on its pending row (core_clk 380.5 ps at SS on sign-off's extraction against
350 ps, after three attempts), and each refused its bad case. The block is
not signed off. Release 1.2 is handed off with what stays open (the
README).

::

    SIGNOFF OPEN oduxc (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF OPEN oduxc_fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, levels, faults, record

Closed in this release: one extraction of record (sign-off's) for the
timing summary, the trunk report, the hand-off SPEF, the timing models and
the integration notes; clock nets at the layers' minimum width, on which
both extractions agree (root net 2,424 and 2,416 ohm); global routing with
no overflow before detailed routing; the enable paths in parts; the stop
and start edge of a gated region in the specification and the gate probe;
the model's core_clk pin held by the model check; the shift-mode read-in
hold (29.1 ps at ``scan_in[2]`` where ``final-21`` left 1.5 ps at
``cli_in_data[71]``).

Open: core_clk's insertion (380.5 ps against 350 ps, ``runs/clock_trunk.rst``,
"Release 1.2"), and the mutant score (pending row, with our own proof and
the gate probe standing in).

Hand-off folder
---------------

``make handoff RUN=final-22`` in the clone of ``signoff-13`` wrote
``build/handoff`` with this manifest. The run name in it is the make
rule's default, ``signoff-`` and the commit; the clone held the renewed
``runs/signoff.csv`` uncommitted, hence ``-dirty``, and no source of the
flow differed from a36b525::

    Hand-off views of oduxc
    
    Commit: a36b525-dirty (git describe)
    Run: signoff-a36b525, the layout in build/final that every file below comes from
    Made by: make handoff
    
    File                         Mode   Corner     Commit         Run        SHA-256           Content
    oduxc.gds                    -      -          a36b525-dirty  signoff-a36b525 00b28dd89a8b4d8d  layout with the kit's cells, filler and decap cells; the register-file macros are empty black boxes
    oduxc.lef                    -      -          a36b525-dirty  signoff-a36b525 d08a40638b0e82f2  abstract: signal pins on M4 (west) and M5 (north, south), outline blocked on M1 to M7, VDD and VSS on M7
    oduxc.v                      -      -          a36b525-dirty  signoff-a36b525 144a6e107d7b44c7  netlist without fill and tap cells
    oduxc.spef                   -      slow,fast  a36b525-dirty  signoff-a36b525 a0c5178244f716c1  extracted parasitics; the kit's extraction rules hold one model, so both corners read this file
    oduxc.func_fast.lib          func   fast       a36b525-dirty  signoff-a36b525 5ca67d7d4ae7551a  timing model, one session for its mode and corner
    oduxc.func_slow.lib          func   slow       a36b525-dirty  signoff-a36b525 e3dc0075a59f93e9  timing model, one session for its mode and corner
    oduxc.shift_fast.lib         shift  fast       a36b525-dirty  signoff-a36b525 384072f3b086c78b  timing model, one session for its mode and corner
    oduxc.shift_slow.lib         shift  slow       a36b525-dirty  signoff-a36b525 0a4c0b2f0c855e83  timing model, one session for its mode and corner
    oduxc.func_fast.sdc          func   fast       a36b525-dirty  signoff-a36b525 046ca6dcf7dd4ee0  boundary constraints, read with the timing model of the same mode and corner
    oduxc.func_slow.sdc          func   slow       a36b525-dirty  signoff-a36b525 fa7ab25393c0477a  boundary constraints, read with the timing model of the same mode and corner
    oduxc.shift_fast.sdc         shift  fast       a36b525-dirty  signoff-a36b525 5e892f71bb2ed694  boundary constraints, read with the timing model of the same mode and corner
    oduxc.shift_slow.sdc         shift  slow       a36b525-dirty  signoff-a36b525 5af22c65b4fc5090  boundary constraints, read with the timing model of the same mode and corner
    oduxc.func.sdc               func   -          a36b525-dirty  signoff-a36b525 01f1477d18a13e27  constraints of the flat netlist, read with the netlist and the SPEF
    oduxc.shift.sdc              shift  -          a36b525-dirty  signoff-a36b525 5e7aee7496588e97  constraints of the flat netlist, read with the netlist and the SPEF
    clock_report_func_fast.txt   func   fast       a36b525-dirty  signoff-a36b525 0c2face579dc2dcb  trunk report: arrivals at every gate and leaf, insertion and skew
    clock_report_func_slow.txt   func   slow       a36b525-dirty  signoff-a36b525 8cd369e1336e2dcb  trunk report: arrivals at every gate and leaf, insertion and skew
    clock_report_shift_fast.txt  shift  fast       a36b525-dirty  signoff-a36b525 b3cced3751207bce  trunk report: arrivals at every gate and leaf, insertion and skew
    clock_report_shift_slow.txt  shift  slow       a36b525-dirty  signoff-a36b525 83b6215e0852750a  trunk report: arrivals at every gate and leaf, insertion and skew

Release 1.0
===========

Release 1.0 of the slice is the commit tagged ``v1.0``. Its sources are
those of commit c348dd1, on which run ``signoff-10`` rebuilt the layout
``final-18`` from an empty build folder and signed it off (the record of
that run says how the clone took the timing models that it built). The
release commit adds only the records of that run: ``runs/signoff.csv``
renewed by ``--record``, these records, the README and the integration
notes' figures.

Verdict
-------

``signoff-10`` ended in SIGNOFF FAIL: 25 groups passed, slack and
electrical failed, mutants stayed open on their pending row, and lock,
frozen, antenna, levels, faults and record had nothing to judge (lock
because the clone stands outside the project's folder, record because the
run renewed ``runs/signoff.csv``). The project's own checks all passed but
the clock report, which is open on its pending row (core_clk 361.4 ps), and
each refused its bad case. The block is not signed off, and release 1.0 is
the best routed layout, handed off with what stays open
(``runs/signoff_10.rst``, the README).

::

    SIGNOFF FAIL oduxc (not signed off): 25 passed; failed: slack, electrical; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

Hand-off folder
---------------

``make handoff RUN=final-18`` in the clone of ``signoff-10`` wrote
``build/handoff`` with this manifest (the clone held uncommitted edits of
the integration notes and the hand-off record, hence ``-dirty``; no source
of the flow differed from c348dd1)::

    Hand-off views of oduxc
    
    Commit: c348dd1-dirty (git describe)
    Run: signoff-10, the layout in build/final that every file below comes from
    Made by: make handoff
    
    File                         Mode   Corner     Commit         Run        SHA-256           Content
    oduxc.gds                    -      -          c348dd1-dirty  signoff-10 db277fa736e832ea  layout with the kit's cells, filler and decap cells; the register-file macros are empty black boxes
    oduxc.lef                    -      -          c348dd1-dirty  signoff-10 5a2a898347129b42  abstract: signal pins on M4 (west) and M5 (north, south), outline blocked on M1 to M7, VDD and VSS on M7
    oduxc.v                      -      -          c348dd1-dirty  signoff-10 6f4354cedd49f6bf  netlist without fill and tap cells
    oduxc.spef                   -      slow,fast  c348dd1-dirty  signoff-10 e99600eae163cb26  extracted parasitics; the kit's extraction rules hold one model, so both corners read this file
    oduxc.func_fast.lib          func   fast       c348dd1-dirty  signoff-10 3daef75ff9497f8f  timing model, one session for its mode and corner
    oduxc.func_slow.lib          func   slow       c348dd1-dirty  signoff-10 a262e45171db9926  timing model, one session for its mode and corner
    oduxc.shift_fast.lib         shift  fast       c348dd1-dirty  signoff-10 3947005403a9a1a0  timing model, one session for its mode and corner
    oduxc.shift_slow.lib         shift  slow       c348dd1-dirty  signoff-10 130a4530632747b1  timing model, one session for its mode and corner
    oduxc.func_fast.sdc          func   fast       c348dd1-dirty  signoff-10 a40870ff27266094  boundary constraints, read with the timing model of the same mode and corner
    oduxc.func_slow.sdc          func   slow       c348dd1-dirty  signoff-10 0c4b0b782071442b  boundary constraints, read with the timing model of the same mode and corner
    oduxc.shift_fast.sdc         shift  fast       c348dd1-dirty  signoff-10 458c51fd3abf502d  boundary constraints, read with the timing model of the same mode and corner
    oduxc.shift_slow.sdc         shift  slow       c348dd1-dirty  signoff-10 b6207fa7680cfc61  boundary constraints, read with the timing model of the same mode and corner
    oduxc.func.sdc               func   -          c348dd1-dirty  signoff-10 f735c4ac2a3eeb03  constraints of the flat netlist, read with the netlist and the SPEF
    oduxc.shift.sdc              shift  -          c348dd1-dirty  signoff-10 5d78083c3d6f245a  constraints of the flat netlist, read with the netlist and the SPEF
    clock_report_func_fast.txt   func   fast       c348dd1-dirty  signoff-10 95e27f4b72b9c66a  trunk report: arrivals at every gate and leaf, insertion and skew
    clock_report_func_slow.txt   func   slow       c348dd1-dirty  signoff-10 a99d868c6b51d981  trunk report: arrivals at every gate and leaf, insertion and skew
    clock_report_shift_fast.txt  shift  fast       c348dd1-dirty  signoff-10 92d4d55e6c4fc255  trunk report: arrivals at every gate and leaf, insertion and skew
    clock_report_shift_slow.txt  shift  slow       c348dd1-dirty  signoff-10 7ee0bddfb88271b3  trunk report: arrivals at every gate and leaf, insertion and skew

The GDS, netlist and SPEF are not committed. The LEF abstract and the four
timing models are, under ``views/``, and every sign-off run compares them
with the ones that it rebuilds (the check ``rebuilt``).
