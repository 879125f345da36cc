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
