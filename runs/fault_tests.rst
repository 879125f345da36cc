Tests for three faults that passed the bench
============================================

Three one-line faults of the RTL passed every run of both benches on
commit c8eede7 (release 1.5), and each shows at the block's ports. Each now
has a test in the bench that fails on the fault and passes on the RTL at
both grades' core periods. The RTL is unchanged, and the layouts rebuilt
for the sign-off's gate runs gave the same DEFs as release 1.5.

Sticky underflow bit without its reset
--------------------------------------

With ``sticky_underflow[c] <= 1'b0`` removed from the elastic buffer's reset
branch, a client's CLI_STAT bit 17 survives a core reset. The interface
specification gives it a reset value of 0 after ``core_rst_n``, but no run
had a sticky bit set when a core reset came. The new run ``sticky_reset``
reuses the resets run's clients. Clients 0 to 6 run dry, clients 0 to 5
are then disabled and get one word each after their flush, client 6 stays
mapped short, and clients 40 to 47, never enabled, get one word each. Only
client 0's CLI_STAT is read before the reset, and it shows both sticky
bits. ERRORS counts exactly the 14 dropped words and some underflows. After
a core reset of 40 ns every client's CLI_STAT must read 0, and the other
registers their reset values.

Early start never raised
------------------------

With ``room_for_tail`` compared against ``in_flight - START_LEAD + 1`` in
place of ``in_flight + START_LEAD + 1``, the 7-bit sum wraps to
``in_flight + 121``. The egress FIFO's free count is at most 64, so the
mapper never starts early in the reader's tail. The run ``capacity``
measured the rate with the line faster than the core but checked nothing
about it. It now requires one slot-word per core cycle over its window of
12,000 slot-words, within the slot-words of one egress FIFO loop (11.7 ns,
specification section FIFO depths) at each edge: 12 words at 1.0 ns and 13
at 0.909 ns. With the fault the rate is 952 per 1,000 cycles (80 slot-words
in 84 cycles). The specification's section Capacity and early start gives
909 for a mapper that waits for the swap. The fault still lets the mapper
start at the reader's page end, which seems to hide half of the eight-cycle
lead, but we have not traced it.

Fill target of 47 s bytes
-------------------------

With 47 in place of 48 in the measurement's fill offset, Cm_meas comes out
higher by s/8, rounded down, and the loop settles with the ring about s
bytes lower. The loose checks of the Cm loop did not see it. The new run
``fill_term`` enables seven clients on 48, 16, 8, 4, 2, 1 and 1 slots
just after a strobe and keeps each below half full, so none is mapped and
count and fill are known exactly. Three get no word, and four get a few
words once, released 100 core cycles after a strobe so that one known sweep
counts them. Each of about 450 reads of CLI_CM must equal the Cm_meas that
the section Cm from the count, the fill term and the filter gives, in order
from the nominal Cm through four sweeps, and the last read must equal the
fourth. CLI_STAT must show the fill that the prediction assumed.

Results
-------

Run ``bench-12``: the runs in Verilator as the sign-off builds them, on the
RTL of commit c8eede7 and on a copy with each fault, with the bench of
commit e312cf0, seed 1.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Run
     - RTL, 1.0 and 0.909 ns
     - Fault, 1.0 ns (0.909 ns the same unless given)
   * - sticky_reset
     - passes, 0.2 s
     - "CLI_STAT off its reset value in clients 1:00020000 ... 6:00020000"
   * - capacity
     - 12,000 slot-words in 12,000 core cycles, passes, 0.6 and 0.4 s
     - "12000 slot-words in 12600 core cycles, 952 per 1,000, where one per
       cycle within 12 words is due" (12,001 in 12,600, within 13 words)
   * - fill_term
     - passes, 0.1 s
     - "client 5 on 16 slots measures Cm 1218 after 2 sweeps, expected one
       of 1500 1216 1132 983 853" (at 0.909 ns first client 47 on 48 slots,
       5088 against 5082)
   * - deep_underflow, express_phases
     - pass
     - not run

``sticky_reset`` also failed on the fault and passed on the RTL with seeds
2 to 5, and passed from random starting values of every flop. ``fill_term``
failed on the fault with seeds 1, 2 and 5 and passed on the RTL with seeds
1, 2, 3, 5, 7 and 11. In the simulator on the RTL at 1.0 ns the three
runs pass, and the first two faults fail ``sticky_reset`` and ``capacity``
the same way. The third fault was not run in the simulator.

Run ``tests-1`` is the sign-off's function checks of the 1.0 GHz build on a
clean clone at commit e312cf0, with the netlists of ``final-25`` rebuilt
from synthesis (DEF 7a708458, the same as before)::

    PASS  bench        18 of 18 items passed, 195 s
    PASS  coverage     3 of 3 items passed, 358 s
    PASS  gatesim      24 of 24 items passed, 1016 s
    OPEN  mutants      1 of 2 items passed, 1151 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Coverage stays at 100% of lines and 98.4% of branches. The mutant draw
left the same ten survivors, so the new tests catch none of them. The
capacity run's check now also runs in gatesim, and read 12,000 slot-words
in 12,000 core cycles in all eight gate runs (two netlists, four starts).

Run ``tests-fast-1`` is the same for the 1.1 GHz grade (DEF 72465c81)::

    OPEN  bench        17 of 18 items passed, 148 s
            fail run/test=reset_sweep,seed=5: BENCH FAIL, after: 55380892 FAIL after the core sweep: ...
    OPEN  coverage     1 of 2 items passed, 227 s
    OPEN  mutants      0 of 1 items passed, 561 s
    OPEN  gatesim      22 of 24 items passed, 854 s
            fail synth/test=reset_sweep,seed=5: fails from seed1, seed2, seed3, ones: ...
            fail final/test=reset_sweep,seed=5: fails from seed1, seed2, seed3, ones: ...

Every open item is the pending window of ``reset_sweep`` seed 5, as in
``signoff-fast-3``. The capacity run read 12,000 slot-words in 12,000 core
cycles on the RTL and in all eight gate runs. The coverage check ran the
four runs of the second bench at 0.909 ns and all passed, but measured no
coverage.

Not done or not shown
---------------------

- The new runs of the second bench do not run on the netlists, since the
  sign-off's gatesim takes the first bench alone. At the grade's period no
  mutant is drawn while ``reset_sweep`` seed 5 fails, so only ``bench-12``
  shows the faults caught at 0.909 ns.
- ``fill_term`` cannot see the fault on clients below 8 slots: fill and
  48 s are multiples of 16, so the fill term moves by s/8 rounded down.
  Its largest client has 48 slots (a fault of 6), not 80.
- ``sticky_reset`` reads only client 0's CLI_STAT before the reset. That
  clients 1 to 6 hold their bits follows from the same sequence and from
  the ERRORS counts.
- The capacity check's margin comes from the egress FIFO loop at the
  nominal line clock, and this run's line is faster. A fault that loses
  fewer than about 12 cycles in 12,000 would pass.

The landing checks (``.ci/run`` in a clean clone of commit 20eb5d5 with an
empty HOME) passed 6 of 6 steps in 897 s. Their sign-off of the sources ran
the three new tests and gave the same bench, coverage and mutant results as
``tests-1``.
