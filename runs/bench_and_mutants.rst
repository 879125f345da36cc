Bench and mutants
=================

Runs ``mut1`` to ``mut3`` and ``mut``: the sign-off's mutant check on the
bench as it grew, each against the RTL of its day. A mutant counts only
when every bench run passes without it.

========= ============== ================= ================= ====================
Run       Bench          All modules       Control logic     Note
========= ============== ================= ================= ====================
mut1      at 48 clients  16 of 30          12 of 20          first run at 48
mut2      new checks     17 of 30          13 of 20
mut3      of 06:12       16 of 30          12 of 20          the draw moved with
                                                             the RTL
mut       5a181d9        22 of 30          15 of 20          bars 26 and 14
========= ============== ================= ================= ====================

Most survivors of the first runs were per-client mutants on clients that no
run used. We traced each in the mutated netlist to its client, then gave
the resets and provisioning runs idle clients that go live after a reset
or a flush, with their first byte and credit count checked exactly. Later
checks answer the AXI read handshake, a client's sticky overflow bit, one
decision comparator (a Cm near half of P) and one client's word counter.

Between ``mut3`` and ``mut`` the run ``reset_sweep_all`` failed, first on
the switch's own assertion after a line reset (the mapper overwrote rows
that the reader still owed after its early start), then on a credit error
(words passed during an underflow were credited before they were written),
and last on the bench itself: the credit balance of the idle clients was
read with every framer paused, which starved the busy clients. The first
two were fixed in the RTL and the third in the bench, and then all twelve
runs passed::

    PASS  design       14 of 14 items passed
    FAIL  bench        18 of 19 items passed
            fail pending/*: nothing fails under the pending row oduxc:bench: remove the row
    figures: bench_cycles=31975 bench_slot_words_per_kcycle=1000

The last run left these survivors, which stand in the pending list: the
mapper's enable lookup stuck at 1 (a disabled client's slots are already
zero through the drop flag), the map read enable stuck at 1, the strobe
toggle after a line reset (no sweep count is visible at the ports), two in
the map macro's write model, the scan-clock input of the core clock mux
and a clock gate's test enable (both act only in scan mode, which the
bench does not run), an address bound that the mutated bit cannot change,
a fill clear on the core reset that the ring clear also covers, the early
start condition, the owed-credit clear on a client-side reset, the express
slot bound and one synchronizer stage of the strobe. None was proved
equivalent: the sign-off's proof does not finish at this size.
