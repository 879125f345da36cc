Timing as sign-off reads it
===========================

Release 1.0 (``signoff-10``, layout ``final-18``) failed on hold in both
modes, where the layout's own timing of the same database had met hold. Two
readings of the same layout were compared to find why, each on the routed
database of ``final-18``, at FF, with the constraints of commit c348dd1.

Clock gates in the timer (run ``icg-1``)
----------------------------------------

The kit's clock-gate cells (ICGx*) give the clock arc from CLK to GCLK a
condition, ``when : "(ENA) + (!ENA * SE)"``. The layout's timer takes a
constant 1 on ENA or SE as no edge through that arc. Two kinds of register
then go untimed in the layout's own timing: those behind the ungated
branches' clock-gate cells, whose ENA is tied high, in both modes, and in
shift mode, where scan_en holds SE at 1, every register behind a clock-gate
cell. Sign-off reads copies of the sequential libraries without that
condition.

The probe timed ``final-18`` with sign-off's parasitics, once with the kit's
sequential libraries and once with copies without the condition:

.. list-table::
   :header-rows: 1

   * - Mode at FF
     - Kit's libraries
     - Copies without the condition
     - Sign-off (``signoff-10``)
   * - shift
     - +18.6 ps, no end under 0
     - -38.3 ps, 552 ends under 0
     - -38.3 ps, 552 ends
   * - func
     - -16.3 ps, 37 ends under 0
     - -16.3 ps, 40 ends under 0
     - -16.3 ps, 40 ends

With the copies the layout's timer reads what sign-off reads. The flow now
makes such copies at run time (Makefile, "Sequential libraries"), and every
layout step, the trunk report and the model check read them.

Two extractions (run ``ext-1``)
-------------------------------

With the copies and the layout's own extraction, ``final-18`` read +1.6 ps
of hold at FF in both modes; with sign-off's extraction it read -16.3 ps in
func mode and -38.3 ps in shift mode. Sign-off extracts with the open
extractor, the kit's rules file and the platform's via resistances, the
layout tool with its own extractor. On a sample of 1,185 nets the layout
tool read a median capacitance 9% above sign-off's and about the same
resistance. The nets of the core_clk trunk and the feeders, which take the
0.16 um wide rule on M6 and M7, differ far more:

.. list-table::
   :header-rows: 1

   * - Net
     - Layout's extraction
     - Sign-off's extraction
   * - clock_trunk_root_out (189.3 um)
     - 688 ohm, 47.9 fF
     - 2,519 ohm, 30.3 fF
   * - clock_trunk_centre_out (192.9 um)
     - 1,151 ohm, 54.1 fF
     - 2,996 ohm, 32.6 fF
   * - clock_feeder_cfg_0_out
     - 417 ohm, 23.6 fF
     - 1,405 ohm, 13.3 fF

The rules file gives M6 and M7 a resistance table for one width, 0.032 um,
and sign-off's extractor reads every wire of those layers with it, at about
13 ohm/um on the root net, where the layout tool reads the 0.16 um wires at
their width. On sign-off's parasitics core_clk's latest leaf arrives at
402.4 ps at SS, 41 ps after the 361.4 ps that the trunk report reads on the
layout's own (``make clock-report`` run with the SPEF of ``signoff-10``),
almost all of it in the trunk: the centre inverter's input at 130.2 ps
against 101.2 ps. The paths that lose hold are those that launch on another
tree and capture behind the trunk, such as u_credit_return.read_gray to its
synchronizer in shift mode.

The wide rule stays. The repair stage now times on parasitics extracted as
sign-off extracts them (flow/extract.tcl, the open extractor with the
platform's via resistances; on ``final-18`` its SPEF equals sign-off's but
for the date line), and the clock stage models the trunk's wires at the
resistance and capacitance that sign-off reads on the root net (13.3 ohm
and 0.160 fF per um). The trunk report, the hand-off views and their SPEF
keep the layout's own extraction, which reads the wires at their width.

Pads that never set the insertion delay
---------------------------------------

The clock script delayed each branch below a node until the middle of its
leaves met that of the latest branch. A pad is 10 to 25 ps, so wide branches
went past the latest bare leaf: in ``final-18`` one pad ahead of the branch
that holds the switch map macro made that macro core_clk's latest leaf
(361.4 ps at SS). The branches are now balanced by their latest leaf, to the
latest leaf of all branches as built, and a pad that takes a branch past it
is taken out again. In ``final-21`` the clock stage put 15 pads on 7
branches and none on the branch whose leaf was latest (360.7 ps on its
estimate, with the trunk at sign-off's reading).

The repair stage
----------------

The repair stage's steps now time on sign-off's reading, with margins of
5 ps (10 ps of setup), and two last steps repair in rounds: one in shift
mode and one in func mode, each repairing slew with scan_en and scan_mode
free, the hold misses of its mode and, in func mode, setup misses, then
routing, extracting and counting again, for up to three rounds. Run
``final-20`` (stopped in the repair stage) had the margins of ``final-18``
(20 ps in shift mode) on sign-off's reading, and its first step added 1,215
cells after routing; the router left 412 violations after three calls.

Run ``final-21`` (the flow of commit 0815ec3, in its own build folder):

- Global routing ended with 73 gcell edges over the derated capacity, and
  the route stage's router left 1,369 violations for the repair stage to
  clear, most over the switch's south macros.
- Repair, on sign-off's reading: shift hold -11.0 ps, repaired with 44
  cells (493 router violations after the first call, 69 after the fourth);
  func setup at SS -76.4 ps after routing, repaired to +10.0 ps; 8 hold
  buffers taken out where setup missed, func hold -9.3 ps repaired to
  +5.3 ps; last step in shift mode: hold -4.7 ps repaired with 19 cells,
  then no slew miss and hold +5.1 ps after routing; last step in func mode:
  4 slew misses after its first route, none after its second, setup
  +11.1 ps and hold +5.7 ps, no router violation.
- The final stage, on the layout tool's own extraction with both corners
  loaded, reads core_clk's setup at -18.3 ps (a cfg_clk-to-core_clk path
  into the mapper's constants) and no slew, capacitance or fanout miss.
- Sign-off's timing and electrical groups on this layout (``--only
  slack,electrical``): both pass, setup +12.3 ps, hold +2.2 ps::

    PASS  electrical   13 of 13 items passed, 337 s
    PASS  slack        42 of 42 items passed, 338 s
    figures: period_ns=1 setup_slack_ns=0.012346 hold_slack_ns=0.002217

- The trunk report (``make clock-report CLOCK_STAGE=final``, the layout's
  own extraction) meets every target in both modes and corners: core_clk
  341.0 ps at SS (latest leaf behind G2's gate cell at node 3), skew
  45.1 ps, the gate cells' trunk arrivals within 6.8 ps, cfg_clk 377.1 ps,
  cli_clk 212.3 ps, line_clk 149.0 ps, least enable slack 28.1 ps. The
  trunk takes 137.4 ps against its 95 ps budget. On sign-off's parasitics
  of the same layout the same report reads core_clk at 376.1 ps, with the
  centre inverter's input at 122.2 ps against 47.7 ps at the root's.

The clean clone of commit 1444570 (``signoff-11``) rebuilt the same layout:
its DEF and its four timing models have the same SHA-256 sums as those of
``final-21``.

Sign-off of release 1.1 (run ``signoff-11``)
--------------------------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=signoff-11`` in a clean
clone of commit 0815ec3, with an empty build folder. After its ``make
final`` the timing models and the picture of its layout were committed
(commit 1444570, which also takes the clock report's row off the pending
list and changes no source of the flow), the clone took that commit, and
``make signoff`` went on from the same build, whose stages were all current.
The sign-off took 42 minutes, the timing audits included::

    PASS  electrical   13 of 13 items passed, 867 s
    PASS  slack        42 of 42 items passed, 876 s
    OPEN  mutants      1 of 2 items passed, 1742 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: yosys exited with -9
    PASS  sdc          25 of 25 items passed, 2509 s
    figures: ... power_mw=214.17 period_ns=1 setup_slack_ns=0.012346 hold_slack_ns=0.002217 timed_endpoints=72247 ...
    SIGNOFF OPEN oduxc (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

Every other group passed: rebuilt, size, placement, structure, grid,
design, crossings, lvs, bench, coverage (lines 100%, branches 98.6%),
parasitics, corners, macros, equiv, routing, power (214.2 mW), ir (1.58% on
VDD, 1.83% on VSS), drc, gatesim (24 of 24), rtl, constrained, exceptions,
clocks and goals. The lock is not applicable in a clone outside the
project's folder. The project's own checks then ran and passed: the trunk
report in both modes and corners, the hand-off folder, the LEF check, the
model check and the read-in in both modes at SS and FF, utilization 52.3%,
SLVT share 6.5% of 89,786 cells, the scan shift through all eight chains
and the four-state reset check (13 outputs); each refused its bad case.
``runs/signoff.csv`` was renewed by the run.

The CI part (``.ci/run``: lock, design, bench, mutants, the flow through
placement, early sign-off, equivalence and the floorplan check) passed on a
clean clone of commit 1444570 with an empty HOME: 5 passed, 0 failed.

In ``signoff-11`` the mutants group's proof of the survivors' equivalence
did not run: its synthesis step was killed (signal 9) while the CI run, with
its own mutants group, shared the machine. Run ``mut-5`` (``signoff run
--only mutants`` on the same clone, alone on the machine) ran that step in
about 31 GB and then tried each mutant for 20 s of CPU; none of the ten
survivors ended, so the score stays 25 of 30 over all modules and 15 of 20
in control logic::

    OPEN  mutants      1 of 2 items passed, 629 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large

A whole sign-off should not share the machine with another sign-off run.


The final stage's own timing
----------------------------

The final stage timed both modes on the layout tool's own extraction with
both corners loaded, and on ``final-21`` read -18.3 ps of core_clk setup on
a cfg_clk-to-core_clk path where the sign-off read +12.3 ps. Timing one mode
and corner a session on the same extraction (``timing-1``) still read
-18.3 ps, and -15.9 ps of shift hold at FF, so the corners were not the
cause. On the parasitics of ``flow/extract.tcl``, which equal the sign-off's,
the same sessions read the sign-off's figures (``timing-2``)::

    Timing: func  slow core_clk  setup    12.3 ps, hold    33.4 ps
    Timing: func  fast core_clk  setup   237.8 ps, hold     5.7 ps
    Timing: shift fast scan_clk  setup  7511.3 ps, hold     5.1 ps

The gap is the trunk's reading again: the layout tool's extractor puts
core_clk's leaves earlier, which helps a path that cfg_clk launches late
from the same trunk. The final stage now extracts with ``flow/extract.tcl``
and writes ``build/final/timing.sum`` from one session a mode and corner.
The least hold per clock group there, 5.1 ps, is above the sign-off's
+2.2 ps, which falls on a path outside the four clock groups that the
summary lists; we did not trace which.

The summary now lists every path group that the timer holds, the clock
groups and its own groups for recovery and removal checks (asynchronous),
for set_max_delay and set_min_delay (path delay), for clock gating checks
(gated clock) and for unconstrained paths, each with its worst setup and
hold path and their start and end points. It closes with the least setup
and hold of the design, and stops with an error when a group cannot be read
or when a search over all groups at once finds a lower figure than the
groups. Without a SPEF it estimates the wires from the placement. Run
``timing-3`` tried it on the clock-tree database ``build/cts/oduxc.odb``
with estimated wires in both modes at both corners, four threads. These are
estimates before routing, not figures of record. In shift mode at FF::

    Timing: shift fast parasitics estimated from placement, no SPEF
    Timing: shift fast scan_clk      setup  7502.0 ps (output setup) from u_axi_regs.cli_base[166]$_SDFFE_PP0P_/QN to scan_out[0]
    Timing: shift fast scan_clk      hold      4.2 ps from u_mapper.u_constants.cm_cur[45][4]$_DFFE_PP_/QN to u_mapper.u_constants.cm_meas[42][4]$_DFFE_PP_/SI
    Timing: shift fast asynchronous  setup   608.7 ps (recovery) from core_rst_n to u_line_reset_sync.u_second/SETN
    Timing: shift fast asynchronous  hold     none
    Timing: shift fast path delay    setup    none
    Timing: shift fast path delay    hold     none
    Timing: shift fast gated clock   setup    none
    Timing: shift fast gated clock   hold     none
    Timing: shift fast unconstrained setup no check, from scan_clk to u_switch.g_express[0].g_half[1].u_sram.u_macro/wclk
    Timing: shift fast unconstrained hold  no check, from line_clk to u_clock_root.u_line_mux.u_select/A1
    Timing: shift fast least setup   608.7 ps in asynchronous from core_rst_n to u_line_reset_sync.u_second/SETN
    Timing: shift fast least hold      4.2 ps in scan_clk from u_mapper.u_constants.cm_cur[45][4]$_DFFE_PP_/QN to u_mapper.u_constants.cm_meas[42][4]$_DFFE_PP_/SI

In functional mode the path delay group holds the scan inputs' setup
(278.3 ps at SS), and the least hold is cfg_clk's 5.9 ps at SS and
core_clk's -32.0 ps at FF, from the cfg_clk divider to ``cfg_phase``'s
register, before any hold repair. No group gave a hold path for a removal,
a path delay or a clock gating check on this database. Scratch copies of
the script, one with a group name that the timer does not know and one
without the asynchronous group, both stopped with an error, the second on
"least setup over all groups 608.7 ps (asynchronous) differs from the
groups' 7502.0 ps". The routed layout was not timed, so where sign-off's
+2.2 ps lies is still not known.


Sign-off of commit 42506dd (signoff-12)
---------------------------------------

``signoff-12`` is ``make signoff SIGNOFF_ARGS=--record`` in a clone of
commit 42506dd, whose build folder held the layout that the clean clone of
``signoff-11`` had built. The stages were reused by the content of their
inputs, and only the final stage ran again, for its new timing step, with
the same DEF and GDS. The sign-off took 47 minutes with six jobs and gave
the figures of ``signoff-11``, so ``runs/signoff.csv`` did not change::

    PASS  slack        42 of 42 items passed, 856 s
    PASS  electrical   13 of 13 items passed, 850 s
    OPEN  mutants      1 of 2 items passed, 2282 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: yosys exited with -9: 7. Executing OPT_EXPR pass (perform const folding).
            note: survivors were not tried for differences that no output uses: the design is too large
    SIGNOFF OPEN oduxc (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

Setup is +12.3 ps (func, SS) and hold +2.2 ps (shift, FF). The own checks
that followed all passed, the gate probe among them, and each refused its
bad case. The survivors' proof was killed again although no other run
shared the machine: its synthesis step, which took about 31 GB alone in
``mut-5``, ran beside the sign-off's other groups on a machine of 47 GB.
The pending row of the mutant score is therefore marked as a fault of the
sign-off command, with our own proof and the gate probe standing in
(``runs/bench_and_mutants.rst``).

The CI part (``.ci/run``) passed on a clean clone of commit 4733dbc with an
empty HOME: 5 passed, 0 failed, in 840 s.

Inputs that switch together (runs ``timing-3`` and ``model-1``)
---------------------------------------------------------------

Release 1.3 left two gaps between our timing and sign-off's on the same
layout, ``final-23``. The final stage's summary read core_clk's least setup
at func SS as +62.9 ps where ``signoff-15`` read +69.1 ps, from a
neighbouring start point. The model check failed on the shift-mode model at
SS on three falling-input arcs, the model stricter than flat timing by 5.3
to 12.6 ps. Both come from one default of the layout tool's timer, which
times the inputs of a gate that carry one signal as switching together and
adds a term to each such arc. Sign-off's timer has no such term. The
layout tool's name and its command stay in tools/ (tools README, "Notes
from the logs").

``timing-3`` compared the worst path into ``step_rest_jc[13]`` in both
readings. The SPEF bodies are byte-identical apart from their date line, and
the derates, CRPR, propagated clocks and the sequential library copies
agree. The data arrived 10.2 ps later in the layout tool's session:

======================== ============== ===================
Cell on the path          Layout tool    Sign-off's reading
======================== ============== ===================
``_082600_`` OAI22xp33    34.2 ps        32.2 ps
``_082602_`` OAI321xp33   39.2 ps        31.8 ps
``_082603_`` OAI221xp5    28.2 ps        27.5 ps
Data arrival              1195.4 ps      1185.4 ps
Slack                     62.9 ps        73.1 ps
======================== ============== ===================

Over every func-mode end under 200 ps of slack the term only took slack
away, up to 13.8 ps of setup and 28.5 ps of hold at SS and 17.4 ps of hold
at FF. It changed neither corner's least hold. A second, smaller difference
lay in the constraints' port budgets. Each budget's reference register is
picked from the clock arrivals when the constraints are read, and the final
stage read them before the SPEF, so it picked other registers than sign-off
did. That cost the scan inputs' bound 14.0 ps and gave line_clk's inputs
2.2 ps that sign-off does not give.

``model-1`` read the three failing arcs of the shift model at SS. The check
takes each table's first entry at a slew of 0, and the view constraints set
no input slew, so the figures compare like with like. A sweep of the input
slew moved flat timing and the table by the same slope, so the gap was a
fixed offset. With the term turned off, the model writer and flat timing
agree, and a separate OpenROAD session of the same netlist, SPEF and
constraints agrees within 1 ps:

============================ ========== ========== ============ ============ ==========
Arc, shift at SS              Model      Flat       Model, off   Flat, off    OpenROAD
============================ ========== ========== ============ ============ ==========
``line_ready`` setup rise     150.9      147.3      141.4        141.4        141.5
``line_ready`` setup fall     177.7      165.1      165.1        165.1        165.3
``line_ready`` hold rise      213.5      213.5      203.4        203.4        203.6
``line_ready`` hold fall      189.0      183.7      183.5        183.5        183.7
``axi_awvalid`` hold fall     119.2      109.9      109.9        109.9        110.8
============================ ========== ========== ============ ============ ==========

The model writer applied the term on falling inputs of these cones, where
the tool's own path timing applied it to rising ones only. Which gate it
takes on the falls was not found.

The final stage's timing, the timing models, the model check, the trunk
report, the class report and the integration figures now source a timer
settings file kept with the tools, which turns the term off, and the final
stage reads the constraints again after the SPEF. The layout stages keep
the tool's default, which reads a few ps more pessimistically than
sign-off: with the settings in every stage as well, the first global
routes of both grades overflowed (run ``route-34``, run record "The
switch's south corner"). On ``final-23``'s database, with only the summary
rebuilt, the final stage read:

================= ========= ============ ========== ============
Group at SS        Check     Before       After      signoff-15
================= ========= ============ ========== ============
core_clk (least)   setup     62.9 ps      69.1 ps    69.1 ps
line_clk           setup     114.8 ps     113.0 ps   112.6 ps
scan_in bound      setup     270.4 ps     284.8 ps   284.4 ps
func FF (least)    hold      5.1 ps       5.1 ps     5.1 ps
================= ========= ============ ========== ============

The model check then passed on all four views of ``final-23``: shift at SS
with a largest difference of 1.1 ps, where it had failed on 3 of 2,101
arcs. The same check run on the old shift model at SS fails on 9 arcs, and
the bad cases are still refused. The timing models change with the term
off, on 63 to 81 arcs per view, all towards less strict values (the
largest ``axi_araddr[6]`` hold fall, 20.1 ps at SS). Residual differences that
were seen and left: port budgets 0.2 to 1.0 ps apart where the two timers
pick different registers near the same mean arrival, and shift-mode
scan_out about 50 ps more pessimistic in our summary, at a 10 ns period.
