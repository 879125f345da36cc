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

Stopped regions, watchdogs and the draw on the frozen RTL
---------------------------------------------------------

After ebad564 we gave G1 and G2 the check that G3 needed. Each is stopped
and started again in traffic, with the CTRL write moved a cycle at a time
around the events of its region, and each is taken through the resets
that must clear it while provisioning keeps it stopped. The software rules
stop G1 and G2 only with every client disabled, so what the ports can show
of a stopped G1 or G2 is the stray words for disabled clients that wait at
the ingress, the mapper's page count, the pages it has written, and the
exact start of the clients enabled afterwards. All of it runs in
``gating``, so the sign-off's list keeps its 12 runs.

=============================== ============================================= =======================================
Check in ``gating``             Passes when                                   Seen to fail on
=============================== ============================================= =======================================
Held page                       The line is held, so the mapper keeps a       A switch whose finished pages stay
                                finished page of client data, the clients are ready across a stop: the disabled
                                disabled and G1 and G2 stopped. After the     clients show client data
                                start every slot-word of those clients is 0.
G2 stopped 16 times             The stop falls at output slots 6 to 21, which A switch whose ``map_start`` ignores
                                spans the mapper's page end (line slot 13)    ``g2_run`` (pages jump by 4 to 5), and
                                and the reader's swap and the mapper's start  a G2 enable without the mapper's last
                                (line slots 18 and 19). A mapped slot holds   write (the switch's assertion)
                                the last page read (PAGES) while stopped, and
                                after the start goes on 1 to 3 pages later,
                                then in order.
G1 stopped 24 times             A stray word at each stop and start, the CTRL A counter that ignores ``g1_clocked``
                                write moved a core cycle and the word a       (47 counts while stopped, stops 11 and
                                seventh of one, and a word sent while G1 is   23), and G1 always on (a word counted
                                stopped. ERRORS counts each word once, none   while stopped at every stop)
                                while stopped, and its overflow bit is set.
Sticky bit read while G1 is     CLI_STAT[45], with its overflow bit set, is   Fails on the RTL, see below
stopped                         read twice with G1 stopped: the second read
                                and one after the start show the bit clear.
``cli_rst_n`` with G1 and G2    Three words wait at the ingress through the   A G1 enable without the client-side
stopped                         reset. None is counted after the start, the   reset (102 overflows after the start)
                                mapper's count goes on, and the clients start
                                with exactly their ring's credit and a known
                                first byte.
``core_rst_n`` with G1, G2 and  Words waiting, a sticky bit set and the       A G1 enable without the core reset
G3 stopped                      mapper's count at 2 to 5. Every register then (CLI_STAT of clients 0 to 5 reads
                                reads its reset value, no word is counted,    ``00040000``), and a G2 enable without
                                the first mapped page is page 0, the clients  it (pages 4 to 7 after the start)
                                start exactly, and G3 started mid-page takes
                                the first whole page after its start.
=============================== ============================================= =======================================

The faults in the last column were put into scratch copies of the RTL, one
at a time, and run with the simulator. Of the 24 stray words sent around a
G1 stop, 11 were counted before the stop and 13 after the start.

Three things that a stopped region holds are not seen at the ports. A G2
clock that kept running while G2 is stopped changes nothing there, because
with every client disabled the mapper cannot start a page and the sweep has
no client to measure. The client-side reset's clear of the read pointers in
G2 is hidden by the flushes before the stop, which clear them too. The core
reset's clear of the express input is hidden because the input clears
itself while G3 is stopped (ebad564): a copy of the RTL whose G3 enable
leaves out the core reset passed ``gating`` and ``express``, also from
zero, all-ones and random starts.

The failing check
~~~~~~~~~~~~~~~~~

``gating`` (``+test=gating``, seed 1, with the sign-off's
``+period_ns=1.0``) fails on the frozen RTL in run ``tb-1`` and in the
simulator from four-state, zero, all-ones and random starts::

    26289300 FAIL CLI_STAT[45] reads 00040000 at its second read with G1 stopped, the first read did not clear the overflow bit
    26321300 FAIL CLI_STAT[45] reads 00040000 after G1 started again, the overflow bit was never cleared

The interface specification says that the sticky bits of CLI_STAT clear on
read, once. The configuration block raises ``stat_clear`` for the one core
cycle in which it captures the read, but the sticky flip-flops are in the
elastic buffer on G1's clock, which does not run in that cycle while
``g1_run`` is 0 and nothing forces G1 on. The read returns the bit and the
clear is lost. The underflow bit shares the same clear. The check stayed in
the bench as a listed miss until the RTL change 5d2be93 (the record of the
RTL freeze), which holds G1 on for a CLI_STAT read and lets the read's
capture wait until G1 takes that edge.

Because ``gating`` fails with no mutant on, run ``tb-1`` could not measure
coverage or the draw::

    FAIL  bench        17 of 18 items passed
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=gating of oduxc_tb does not pass on the RTL as Yosys reads it

Run ``tb-info`` repeated it on a scratch copy of the project in which the
two failing reads only print their value, to give the figures for
information. They are not the project's sign-off.

=============================== ============== ==================
Figure                          ``tb-1``       ``tb-info``
=============================== ============== ==================
Bench runs passing              11 of 12       12 of 12
Bench time, all 12 runs         9.2 s          10.9 s
Lines covered                   not measured   100% (1,110)
Branches covered                not measured   98.6% (491 of 498)
Mutants caught, all modules     not measured   25 of 30 (bar 26)
Mutants caught, control logic   not measured   15 of 20 (bar 14)
=============================== ============== ==================

With the RTL change, run ``bench-10`` (``--only design,bench``) passed all
12 runs, and run ``mut-4`` (``--only coverage,mutants``, the same draw)
gave::

    PASS  coverage     3 of 3 items passed, 139 s
    OPEN  mutants      1 of 2 items passed, 960 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Control logic has 15 of 20 (bar 14). The five survivors over all modules
are those of ``tb-info`` below.

Watchdogs
~~~~~~~~~

Every run now states its planned length, from its pages of traffic, core
cycles, register accesses, resets and gaps, and its watchdog is that length
plus a quarter, or plus 5 us where a quarter is less. Both are printed at
the start of the run, and its end time at the end. ``reset_sweep_all``
had ended 0.3 us short of its fixed 60 us watchdog in Verilator, and in
the simulator it ran into it. A copy of the bench in which the express
source stops before G3 starts hung in ``gating``, and the watchdog failed
it at 65 us.

=================== ========== ================ =================== ==========
Run                 Planned    Ended, ``tb-1``  Ended, simulator    Watchdog
=================== ========== ================ =================== ==========
workload            32.1 us    32.0 us          32.0 us             40.1 us
capacity            22.7 us    22.3 us          22.3 us             28.4 us
adjacent            29.0 us    28.9 us          28.9 us             36.2 us
flex80              16.1 us    16.0 us          16.0 us             21.1 us
express             67.3 us    66.8 us          66.8 us             84.2 us
gating              52.2 us    48.6 us          48.6 us             65.3 us
resets              40.6 us    41.7 us          41.6 us             50.7 us
reset_sweep         56.2 us    56.3 us          57.8 us             70.2 us
reset_sweep_all     60.5 us    59.7 us          60.1 us             75.6 us
cm_tracking         30.3 us    30.3 us          30.3 us             37.9 us
errors              18.8 us    18.3 us          18.3 us             23.8 us
provisioning        57.7 us    56.0 us          56.0 us             72.1 us
=================== ========== ================ =================== ==========

The simulator's column is run ``sim-1``, four-state. Runs ``sim-1-zero``,
``sim-1-ones`` and ``sim-1-random`` (seed 11) start the block from two-state
zeros, ones and random values, and gave the same ends and the same result:
11 runs pass and ``gating`` fails on the check above alone.

Survivors of the draw
~~~~~~~~~~~~~~~~~~~~~

Run ``tb-info`` left the five survivors of ``mut-2``. No test from the
specification can catch them, by reading the RTL and not by a proof.

================================== ============================================================
Survivor                           Reason
================================== ============================================================
Mapper's ``cli_enable`` lookup     A disabled client's ``started`` and ``ring_primed`` bits are
stuck at 1 (mapper, line 237)      cleared by its flush and cannot be set again while it is
                                   disabled: no word is accepted for it, so its ring never
                                   reaches half full and it never starts
``map_ren`` stuck at 1 (switch,    The extra reads come in cycles where no stage uses the map
line 360)                          data, since R1 uses it only after an issue and the AXI
                                   capture only after its own turn
G3 gate's test enable inverted     See below
Address bit 3 stuck at 0 in the    Clearing bit 1 of an index never moves it from 80 or above
bound of 80 (register decoder,     to below 80 (80 and 81 have that bit clear, and 82 becomes 80)
line 182)
Fill clear on the core reset       The client-side reset is asserted in every cycle of a core
stuck at 0 (elastic buffer, line   reset, so the ring clear covers it
195)
================================== ============================================================

The G3 gate's test enable inverted keeps G3's clock running in functional
mode. While G3 is stopped the running clock loads only the port register's
slot, strobe and data and the express ring's write address and data, all
of which wait behind valid bits that the stop holds at 0. At a start it
gives the express input one edge that the RTL does not, in the first core
cycle after the CTRL write, so a slot-0 word in that cycle opens a page. On
a scratch copy of the RTL with the mutant, we moved the slot-0 word a cycle
at a time across 16 starts. In 15 the mutant and the RTL both read first
the page that began after the write. In the other the slot-0 word came in
the first core cycle after the write, and the mutant read that page
(express page 45) where the RTL read the next (page 46). The
specification lets a region start within two core cycles of the write, so
both are correct and a test from it cannot tell them apart. If the
specification named the cycle, that sweep would catch the mutant.

The bar of 26 of 30 is therefore missed on this RTL and draw, and the
pending list keeps its row.

Region clocks seen from inside (``make gate-probe``)
----------------------------------------------------

The requirements ask that provisioning stop a region that carries no traffic.
The bench checks what a stopped region holds at the ports, but the sign-off's
bench may not reach inside the design, so a running clock in a stopped region
goes unseen there (the G3 test-enable survivor above is such a case). The
probe ``tb/gate/oduxc_gate_probe_tb.sv`` wraps the slice testbench, watches
``clk_g1``, ``clk_g2`` and ``clk_g3`` inside the RTL, and follows the state
of each region from the ports alone. It decodes the AXI writes to CTRL and
CLI_CFG, the reads of STATUS and CLI_STAT, ``cli_cr_reset`` and the two reset
pins. In a quiet window no edge of the region's clock may come. In a reset
window the clock must pulse in every core cycle.

A quiet window needs the region's run bit at 0 and every force-on cause in
the specification's table of regional gates known to be over, with these
margins:

===================== ======================================================
Cause                 Window opens
===================== ======================================================
CTRL write            three core cycles after the cfg_clk edge that raises
                      its response, and for G2 200 cycles after, for the
                      mapper's started page and the one it may start early
Core reset            40 core cycles after the release for G3, 128 for G1
                      and G2 (the credit walk added), and for G1 and G2 only
                      once ``cli_cr_reset`` has fallen
Client-side reset     as the core reset, for G1 and G2
Client flush          three cycles after a STATUS read that shows bit 3 at 0
                      and whose address came four or more cycles after the
                      last CLI_CFG write's response (G1 and G2)
CLI_STAT read         three cycles after its answer (G1)
===================== ======================================================

A reset window runs from the tenth core cycle after ``core_rst_n`` falls
(G1, G2 and G3) or ``cli_rst_n`` falls (G1 and G2) until the pin rises. The
ten cycles are the first three steps of the minimum reset length. Scan mode
and a high ``scan_en`` close every window. The probe fails on an edge in a
quiet window, on a missing edge in a reset window, and on any region that
has no quiet or no reset window over its runs.

Run ``probe-1`` is ``make gate-probe`` on the RTL of e3773bb, four-state,
with the simulator's seed 1 and the bench seeds of the sign-off's list
(``resets`` 3, ``reset_sweep`` 5), on four threads. It took 9.2 s of wall
time for the five runs, and every run and the bench passed::

    region  kind    windows    cycles  failures
    G1      quiet       230     90116         0
    G1      reset        30      1546         0
    G2      quiet       165     87927         0
    G2      reset        30      1546         0
    G3      quiet        53     75270         0
    G3      reset        13       749         0
    Gate probe PASS: 5 runs

============= ============== ============== ==============
Run           G1 quiet/reset G2 quiet/reset G3 quiet/reset
============= ============== ============== ==============
gating        50 / 3         33 / 3         2 / 2
resets        78 / 4         30 / 4         3 / 3
reset_sweep   59 / 19        59 / 19        5 / 5
provisioning  9 / 2          9 / 2          1 / 1
express       34 / 2         34 / 2         42 / 2
============= ============== ============== ==============

Run ``probe-case-1`` is ``make gate-probe-case``. It runs the same probe on
a copy of the RTL in which ``u_g3_gate`` takes ``!scan_en`` as its test
enable, the survivor "test_enable inverted at pin SE of u_g3_gate.u_icg"
(``tests/cases/gate_probe_g3_test_enable.txt``). The probe refused it in
10.5 s, with G3's clock running in all 75,270 quiet cycles and no failure in
G1 or G2, while the bench passed every run::

    FAIL G3 quiet: 1 clock edges at 141.1 ns, clock 1, run bit 0 from core cycle 101
    Gate probe FAIL: 6 problems over 5 runs

The probe is one of the project's own checks, so the sign-off's draw still
counts this mutant as a survivor and its score stays 25 of 30.

The other checks of the probe were seen to fail on scratch copies of the
RTL, which are not kept. A G1 enable without the client-side reset failed
30 reset cycles in ``gating``, at the ``cli_rst_n`` pulse while G1 is
stopped. It passed in ``resets``, where the regions run anyway. A G2
enable that ignores its run bit failed 5,387 quiet cycles in ``gating``,
and a G3 enable without the core reset failed 120 reset cycles. A G1 enable
without the CLI_STAT hold passed the probe, which does not judge a region
while a force-on cause holds. The bench's ``gating`` run failed on it.

Two figures came from copies of the probe with smaller margins, run on
``gating``. The last edge of a stopped region comes one core cycle after
the response of the CTRL write (the probe passes with quiet from the
second cycle and fails from the first). By the RTL the response comes one
cfg_clk cycle after the address and data handshake, so the last edge is
three core cycles after the handshake. The stop meets the interface
specification's two core cycles only when the write is taken as done at
its response, and the specification does not say which edge it means. G2
ran on for up to 87 core cycles after its stop in the G2 stops, which is
the mapper finishing its page, against the 200-cycle margin.

What is not checked. Netlists are not probed, since the clock-gate cells
there are clones per node with other names, and the synthesized and routed
netlists' gates are covered only by the sign-off's gatesim and the
equivalence checks. A region's start is not judged, nor that a region runs
while a flush, the credit walk, a CLI_STAT read or the mapper's last page
forces it on. The bench checks those by their effect at the ports. A gate
that stays on longer than a margin allows after a reset or a G2 stop would
pass. Each clone of a gate cell is not seen, only the RTL's one gate per
region. The other seven bench runs are not probed, and the probe runs in
the simulator only, from the four-state start with one seed.

Run ``probe-2`` fixes the edge of a CTRL write, on the RTL of e55304a. A
scratch probe (not kept) printed, for every CTRL write of the five runs that changed a run bit,
the region's clock from one edge before the handshake H to H + 12, with H
the later of the AW and W handshakes. Every start (38 of G1, 29 of G2, 52
of G3) had its first edge at H + 4. Every stop of G1 (28) and G3 (40) had
its last edge at H + 3, and so did 5 of the 19 stops of G2. The other 14
ran on while the mapper finished its page, three to H + 4, H + 5 and H + 7
and eleven past H + 12. The response rose at H + 2 and its handshake, with
the bench's ``axi_bready`` high, came at H + 4 every time. So the new run
bit acts at the edge of the B handshake, one edge later than the response's
rise suggested to ``probe-1``.

The specification now gives the rule in section Starting and stopping a
region, and the interface specification cites it. The probe counts from H:
a region is quiet from H + 4 after a stop, runs in every cycle from H + 4
after a start (a new "run" window), and is judged on both sides of the
edge. G2's 200-cycle margin is replaced by the switch's own
``mapper_writing``, after which G2 must be quiet from the second edge on.
``make gate-probe`` passed every run::

    region  kind    windows    cycles  failures
    G1      quiet       230     90182         0
    G1      reset        30      1546         0
    G1      run          38    174591         0
    G2      quiet       166     91936         0
    G2      reset        30      1546         0
    G2      run          29    172763         0
    G3      quiet        53     75362         0
    G3      reset        13       749         0
    G3      run          52    191761         0
    Gate probe PASS: 5 runs

Scratch copies of the probe were run on ``gating`` and ``express``. With the
rule at H + 3 the probe failed 35 and 20 cycles, with H + 5 36 and 20, and
with G2 quiet from the first edge after ``mapper_writing`` it failed 10
cycles of ``gating``. ``make gate-probe-case`` still refuses the G3
test-enable survivor, with all 75,362 G3 quiet cycles failed.

What this leaves unchecked: AW and W always come in one cfg_clk cycle in
the bench, so a write whose data trails its address is not seen, and the
bench never holds ``axi_bready`` low. The flush and CLI_STAT force-on
windows keep their margins from the ports, and G2's stop now rests on an
internal signal of the RTL.

Proofs of the survivors from a reset
------------------------------------

The sign-off's proof takes the whole design as one miter and gives each
mutant about 20 s of CPU, from a start of zeros. In ``mut-5`` it decided
none of the ten survivors, and its search for changes that no output uses
did not run ("the design is too large"). We wrote a proof of our own,
``make mutant-proofs``, with the equivalence checker.

Each survivor is a case under ``tests/cases/mutants``, named by its number
in the draw. The case gives the line of the RTL and the text that changes
there, made as narrow as the sign-off's mutated netlist makes it: one
operand, one pin or one bit. Where the module has several instances (the
G3 clock gate, the strobe synchronizer, the map macro), the case names the
instance, and only that instance gets a changed copy of its module.
Mutant 96 changes one write in the priority chain of client 40's owed
counter, where the core reset no longer holds off the decrement; the case
writes this as an extra term in the clear's condition, which gives the
same function. The check copies the RTL twice into the build folder,
changes one copy, writes the reference of each, and proves the changed
design against the unchanged one from a reset of all three domains (8
cycles), with ``scan_en`` and ``scan_mode`` held at 0 and ``scan_out`` left
out. Where the whole design gets no answer, the module that the case names
is proved alone, with its inputs free and its own reset held for 8 cycles.
A module that differs alone is no verdict for the design, which may never
drive its inputs that way.

Three things keep these verdicts from being the sign-off's:

* The checker proves from a reset, and the sign-off from a start of zeros.
  Here a register that no reset sets may start at any value, so a mutant
  that only a zero start hides can differ here.
* The register-file macros are black boxes compared at their pins, so a
  change at a macro pin counts as a difference even where the macro ignores
  it, such as write data while the write enable is low. For mutants 8 and
  106 both designs carry the map macro's model as logic.
* Reads past the 48-entry client arrays are x in the reference, and the
  proof lets them take any value.

Run ``mutproof-1`` was ``make mutant-proofs MUTANT_BUDGET=600`` on the RTL
of 5d2be93 at 48 clients, two proofs at a time with four threads each. The
times are the checker's own, for the whole design and then for the module
alone. The largest proof took 7.3 GB.

====== ======= ============================================ ================================ ==============
Mutant Draw    Change                                       Verdict                          Time
====== ======= ============================================ ================================ ==============
2      all     mapper's ``cli_enable[m0_client]`` stuck at  undecided, ``u_mapper`` alone    468 s, 123 s
               1 in ``m0_enable``                           differs (frame 76)
8      all     ``map_ren`` stuck at 1                       undecided, ``u_switch`` alone    481 s, 50 s
                                                            differs (frame 270)
21     all     ``test_enable`` inverted at pin SE of G3's   differs at an express page       87 s
               clock gate                                   macro's ``wdata_in[57]``, frame
                                                            38
25     all     ``write_address[3]`` stuck at 0 in the bound equivalent                       21 s
               of the read-only rows at 0xE00
29     all     core reset stuck at 0 in the clear of the    undecided, ``u_elastic_buffer``  483 s, 7 s
               fill counts                                  alone differs (frame 17)
91     control ``map_start`` stuck at 0 in                  undecided, ``u_switch`` alone    475 s, 14 s
               ``early_start``                              differs (frame 172)
96     control core reset lost for client 40's decrement    equivalent                       28 s
               of its owed counter
99     control ``in_slot < 80`` stuck at 1 in the express   undecided, ``u_express_in``      587 s, 2 s
               input's write                                alone differs (frame 22)
102    control stage index bit 0 inverted at the strobe     differs at the measurement       101 s
               synchronizer's output                        state macro's ``raddr_in[0]``,
                                                            frame 42
106    control write enable inverted for bit 43 of the map  undecided                        485 s
               macro's model
====== ======= ============================================ ================================ ==============

Two survivors are equivalent on the whole design: 25, as we had read it
(no index crosses 80 when bit 1 is cleared), and 96, because the core
reset lasts more than one cycle and the next reset cycle clears the
decremented count. The sign-off's score does not change, since only its
own proof replaces a mutant, and its bar of 26 of 30 stays missed.

Mutants 21 and 102 differ at a macro's pins. For 21 that is the running G3
clock, which loads the express input's data while G3 is stopped. Whether
either difference reaches a port was not decided, because the macros in
those paths sit in generate loops, which a case cannot single out for a
model.

Six stay undecided. In each, the whole-design search for a relation
between the two designs' registers used up its share of the budget (468 to
587 s of 600) with none found, and the module alone differs with its inputs
free. For 99 the checker added that the designs differ if the clocks do not
tick in step at first; one more proof of 99 by hand, with the reset counted
in rounds of every clock, stopped the same way after 511 s. The whole-design proofs were not tried with a larger
budget, with hints, or with models of the macros in the witnesses' paths.

The check's own case, ``make mutant-proofs-case``, fails. It takes mutant
103 of the control draw, which the testbench catches (``in_mfs`` stuck at 1
in the express input's page number), and passes only if the proof says
"differs". The whole design got no answer within 600 s (the relation search
stopped at 516 s), and ``u_express_in`` alone differs in 6 s::

    mutant mutant_caught_103: undecided (whole design: no answer within 600 s; u_express_in alone differs with its inputs free, which the design may never drive, 6 s)

So the proof does not call a caught mutant equivalent, but it has not been
seen to find a difference at the ports for a mutant whose effect is as deep
as a page of express traffic. Its "equivalent" for 25 and 96 stands on the
checker's certificate alone, and its "undecided" says nothing either way.

The configuration interface's orders
------------------------------------

The bench had always sent a write's address and data in the same cycle,
never held ``bready`` or ``rready`` low and never had a read and a write in
flight together. The interface specification (section Configuration
interface) was first made to state what the block does in each of these
cases: the next write and the next read are taken only after the previous
response's handshake, a read that clears takes its value before ``rvalid``
rises, and a read and a write in flight together on one register return
either value (section Requests that meet). The new cases were then written
from it, with two new AXI tasks that set the address, data and response
timing of one transfer and take no lock, so that a case can run a write
and a read side by side.

============== ==========================================================
Run            New cases
============== ==========================================================
errors         Writes with the address or the data 1, 3 and 6 cfg_clk
               cycles ahead, two of them refused (SLVERR, nothing
               changed). Four pairs of writes with the first response held
               4 to 8 cycles and the second write raised meanwhile, which
               must not be taken before that handshake. ERRORS and a
               CLI_STAT overflow bit read with ``rready`` held 100 cycles
               while new overflows arrive, and a dropped word swept one
               core cycle at a time from 40 before to 15 after a held read
               (56 steps for each register), which must count in exactly
               one of the two reads. Reads and writes in flight together on
               two registers and on one, at offsets of -6 to +14 core
               cycles.
express        SLIPS read with ``rready`` held 400 cycles while repeats go
               on, then at every cfg_clk phase of a page, the reads adding
               up to the repeats and discards at the output. MAP and
               MAP_ACTIVE read and written in flight together.
============== ==========================================================

All of them pass on the RTL (``signoff run --only bench``, 12 runs in
6.8 s of simulation where the bar is 40 s) and on both netlists from three
random starts and all ones (run ``gatesim-1``, 24 of 24, and again in
``signoff-15``). Each of the 48 new checks was seen to fail once, on a copy
of the bench with that check inverted by a plusarg, and a copy whose
second process pulsed ``bready`` or ``rready`` during a held response
failed with the handshake checks' messages. No copy was committed. The
coverage stays at 100% of lines and 98.6% of branches, and the mutant draw
left the same ten survivors (``signoff-15``), so the new cases caught none
of them.

What the cases do not show: the cycle in which a clear and an event meet
cannot be seen at the ports, so the sweep shows that the count crosses the
clear without a loss or a double count (34 words before the clear, 22
after), not the exact cycle. The order of the address and data is checked
only for leads of three cycles or more, because a ready one cycle behind
its valid is normal AXI. Each read and write in flight together is checked
for its value and response, not for its latency. Both orders of a read and
a write on one register were seen (6 reads of the old value and 16 of the
new on CLI_NOM, 4 and 18 on MAP). The resets run ends at 41.8 us against
its planned 40.6 us, still inside its watchdog.
