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

Three more mutants, and a fault
-------------------------------

Run ``mut-2`` (``--only mutants`` on the bench of d36ac46, the same draw)
caught 25 of 30 over all modules and 15 of 20 in control logic. The new
checks, each from the specification:

================================== ==========================================
Survivor now caught                Check
================================== ==========================================
Map macro model, one bit never     The express run's third map edit sets the
written                            unnamed bits, and all 80 entries must read
                                   back with 0 there
Scan-clock input of the core_clk   The gating run ends in scan mode on
mux                                scan_clk alone, after a reset: the AXI
                                   slave takes an address, cli_cr_reset falls
                                   and the line gets one empty slot-word a
                                   cycle, in slot order
Strobe toggle after a line reset   A silent client's measured Cm counts the
                                   multiframe strobes sent in reset_sweep,
                                   allowing for those a line reset may cut
================================== ==========================================

Two more checks catch no mutant of this draw, but each failed on a copy of
the RTL with a fault put in: the grant after a client reset that meets a
grant must be exactly the ring's 12 words (14 with the owed counters left
uncleared), and line resets late in a reader page with mapped rows in
slots 72 to 79 (the switch's assertion fired with the early start taken
out).

The survivors left change no output in reachable operation (the mapper's
enable lookup, the map read enable, an index bound that the bit cannot move
across 80, the fill clear that the ring clear covers), or change only power
(the G3 gate's test enable, which keeps G3's clock running while the
express input holds itself cleared). None was proved so by the sign-off,
whose proof does not finish at this size.

The run ``g3_restart`` stops G3 at 40 offsets around a slot-0 express word
and fails twice, from a zero and from an all-ones start: the stopped express
input register holds the slot-0 word, which opens a page at the restart, so
the first express page read mixes it with stale rows. The interface
specification's express rule 4 says that such words are ignored. The run
stayed in the bench as a listed miss until the RTL fix of ebad564, which
clears that register while G3 is stopped (``runs/rtl_freeze.rst``). The
sign-off's design check allows 12 runs, so the restarts now follow the
express run's own checks, after a fresh power-on and with a new express
checker, and ``+test=g3_restart`` still runs them alone. The express run
then takes 66.8 us against an 80 us watchdog. On a copy of the RTL without
the fix it failed with 77 express errors, all in the restart part, and the
run ``g3_restart`` alone with 78, from zero, all-ones and random starts.
``reset_sweep_all`` ends at 59.7 us against
its 60 us watchdog, which leaves almost no room.
