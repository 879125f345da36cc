Design review
=============

Before design work the slice's design description was reviewed, with the
requirements as the only other input. The review worked concrete cases through
the design (area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's hazards)
and kept only faults that it could show with a failing case. Rows R1 to R10 are
its findings. Rows S1 to S5 are the cases of a second review of the plan,
which found them by reading it. For those cases the specification was changed
before the RTL was written, in the express ring, the Cm handling, the credits
on resize, the output page numbers and the map commit, and each change has a
directed check that was seen to fail on a copy of the RTL without it. The
design was fixed for each row.

The runs named below are bench runs, described in the specification, section
Test plan. The run that covers a row of the second review prints one line for
it, which starts with the case number (for example "case 1: express at matched
rates, no page lost").

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Client c on slots 10 and 12, client d on slot 11. Slot 12 reads the
       context at M0 while slot 10 writes it at M2, and a bypass at M1 sees
       only slot 11. Slot 12 reuses slot 10's accumulator and pointer, and c
       loses an advance in each page. Slots 78 and 0 fail the same way across
       the page wrap.
     - high
     - The M0 read is written through from the M2 write, and M1 still
       bypasses from M2.
     - adjacent
   * - R2
     - With only local clients G3 is stopped, and a swap that waits for both
       writers does not come. The line gets no data after one page. An
       express-only slice hangs on the mapper the same way. Express has no
       backpressure. A faster source has nowhere to write its next page and a
       slower one holds up the swap.
     - high
     - The reader decides the swap and waits for the mapper only while G2
       runs. Express pages are kept apart from the reader's swap, with
       whole-page discards and repeats counted (a three-page ring since S1).
       A map entry that names a stopped source is flagged in STATUS.
     - gating, with mapped traffic only (G3 stopped), and express, with
       express only (G1 and G2 stopped) and express faster and slower than
       the line
   * - R3
     - In the capacity run the mapper starts a page only at the swap. Its
       writes land eight cycles after the reader could begin, and 80 slot-words
       take 88 cycles, 909 per 1,000 against the goal of 1,000.
     - high
     - The mapper starts its next page when the reader has at most eight
       reads left and the egress FIFO has room for them.
     - capacity, by its slot-words per 1,000 cycles
   * - R4
     - The credit round trip is about 15 core cycles. With six words per
       client, an ODUflex on seven consecutive slots takes 112 bytes from a
       96-byte ring in seven cycles and underflows, and above about 38 slots
       the credit rate falls below the client's rate in any slot order.
     - high
     - Six words per tributary slot. A client on s slots owns s contiguous
       blocks, a ring of 6 s words, and the banks still alternate.
     - adjacent, with a client on seven consecutive slots at full rate, and
       flex80
   * - R5
     - The JC slot-word carries six overhead bytes, but the loop advanced over
       16 positions. About six client bytes per period were lost, and the
       accumulator ended each period out of step with the far end.
     - high
     - A second constant pair K_J, Q_J over the 10 payload positions of the
       JC slot-word, decisions that skip the JC bytes, and the constants
       with a next-period copy in flip-flops, changed at the mapper's own
       period boundary.
     - adjacent and workload, with each client's bytes recovered exactly and
       the JC bytes and CRCs checked
   * - R6
     - Client 3 has its six credits spread over the framer, the ingress FIFO,
       the buffer and the credit return. After ``core_rst_n`` alone the block
       cannot know what the framer holds. A new grant of six overruns the
       ring and no grant stalls the client. After ``cli_rst_n`` alone the
       buffered words and core-side counters face a framer that has
       restarted.
     - high
     - The output ``cli_cr_reset``, high from either reset until both sides
       are out of reset and cleared. The framer clears its credits, arriving
       words are dropped, either reset clears the client state on both sides,
       and the full credit is granted when it falls.
     - resets and reset_sweep, with each reset alone in mid-traffic and the
       credit count and each word checked
   * - R7
     - G1 is stopped with the ingress FIFO empty and both pointers at 37, and
       ``cli_rst_n`` pulses. The core side's clock was forced on only for a
       core reset, and its read pointer stays at 37 while the write pointer
       returns to 0. When G1 starts, the FIFO appears to hold 91 entries, and
       stale words and tags go into the rings of random clients.
     - high
     - A region's clock is forced on while any reset that clears logic in it
       is asserted, including the other side's reset of a crossing.
     - gating, with ``cli_rst_n`` while G1 is stopped and traffic after G1
       starts, and ``make gate-probe``, in which G1 and G2 must run through
       every client-side reset
   * - R8
     - An ODU0 at +20 ppm fills its 96-byte ring. From then on arrivals equal
       what the mapper takes. The count then equals Cm, Cm does not move
       towards the client's rate, and the framer's backlog grows without bound.
       Started from Cm = 0, a client does not reach its rate either.
     - high
     - Cm adds a term for the ring's fill against its target of 48 s bytes,
       and starts from the provisioned nominal value.
     - cm_tracking, with fast and slow clients from nominal and from zero
   * - R9
     - About 2,500 sinks per node need two or more buffer levels below a gate.
       An enable flip-flop clocked at the node therefore gets its clock 70 to
       90 ps before the registers that feed it, which alone breaks the 80 ps
       skew target.
     - high
     - Each enable flip-flop is clocked from an ordinary balanced leaf of the
       ungated branch. The enable keeps about 700 ps and closes without a
       timing exception.
     - The trunk report and the skew measurement in both modes, and the gate
       enable paths in the sign-off timing
   * - R10
     - A 40 ps clock lead for the macros, built from tree cells, shrinks to
       about 20 ps at FF while the macro hold stays 55 ps. About 23 ps of
       delay is still needed on 1,800 to 2,900 macro inputs, and the lead
       takes half the skew target at SS.
     - medium
     - No intentional lead. The macros are balanced with the registers and
       count in the skew, unused write masks are tied, and 2,000 to 3,000
       hold cells are in the area estimate.
     - Fast-corner hold in sign-off, and the hold-cell count in the run
       records
   * - S1
     - Two express pages, equal rates, and express pages that start half a page
       after the reader's. The writer completes a page while the reader is on
       the other one, and at the next slot 0 no page is free. Half of the
       express pages are discarded and each kept page is read twice, although
       the rates match.
     - high
     - An express ring of three pages, from which the reader takes the oldest
       complete unread page.
     - express, case 1, with equal rates at four phases and no page
       discarded
   * - S2
     - Cm taken straight from the measurement changes at the line's strobe,
       which falls anywhere in the mapper's period. A client whose JC bytes in
       period t carried 117 can be mapped in period t+1 with 118, while the
       far end demaps with 117, and its stream breaks.
     - high
     - ``Cm_sent`` is latched at the client's JC slot-word and carried in its
       JC bytes, and becomes the Cm in use at the start of the next period.
     - cm_tracking, case 2, and adjacent, with the Cm used in each period
       checked against the Cm sent in the one before
   * - S3
     - Client 5 is resized from two slots to one while the framer holds 12
       credits, and the framer sends 12 words towards a ring of six. A client
       that is disabled and enabled again keeps its old credits in the framer
       and is granted 6 s more.
     - high
     - A per-client credit-clear, a drain of 128 core cycles, a flush of the
       client's state and a grant of 6 s credits when it is enabled again.
       The grant after ``cli_cr_reset`` goes to the enabled clients, and a
       client enabled later is granted at its enable.
     - provisioning, case 3, with the exact credit after a disable, a resize
       and an enable during and after ``cli_rst_n``, and resets for the
       grant after ``cli_cr_reset``
   * - S4
     - With one multiframe marker per output page, an express repeat or
       discard moves the express tributaries by one page against the marker.
       An express client's JC slot-word then arrives in the line's page 1,
       and the far end reads its JC bytes in the wrong place.
     - high
     - Each output slot-word carries a page number on
       ``line_out_page``, and express pages keep the number of their incoming
       multiframe.
     - adjacent, case 4, with the page number of each output slot checked
       across slips while mapped clients run, and express
   * - S5
     - Software writes the map, commits, and writes one more entry before the
       swap. Depending on when the swap falls, the late entry goes live with
       the commit or lands in the half that has just been retired, and
       software cannot tell which.
     - medium
     - A commit-pending status bit. MAP writes while a commit is pending
       return SLVERR and change nothing.
     - express, case 5

Review of the clock revision
----------------------------

The trunk and gates were revised after the first full pass, and the revision
was reviewed in the same way. Rows C1 to C5 are its findings. Each is
covered by a figure that the trunk report prints at the clock stage, on
estimated wires, and after routing, on extracted wires, or by a sign-off
check, as the last column says. The figures are in the record of the
clock trunk, section Cloned gates.

.. list-table:: Findings on the clock revision
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The first budget gave root, trunk and gate 200 ps, taken before the
       port buffer was added. Port buffer and mux took about 56 ps, five
       BUFx12f trunk stages 134 ps of cell delay and an ICGx1 in RVT about
       35 ps, about 235 ps in all.
     - high
     - Three trunk stages with no repeater between splits, the centre and
       quarter stages as clock inverters (about 25 ps into their loads
       against 35 to 40 ps for a buffer), a BUFx6f port buffer, an ICGx4 in
       SLVT for every branch, the ungated ones included, and budget rows
       taken from the library and the measured root.
     - the trunk report's budget rows (port buffer and mux, trunk, gate
       cell, local tree, latest leaf), at the clock stage and on extracted
       wires
   * - C2
     - Every branch is padded to the latest, so the largest branch sets the
       insertion. With the mapper's constants at the east end a G2 cell at
       the east node would drive about 5,000 sinks, about 165 to 185 ps of
       tree.
     - high
     - Each branch is sized from its own sink count, a branch of more than
       1,800 sinks is split into gate cells side by side, each within that
       count, and the
       constants are placed first inside a region that covers the array
       alone, on the boundary of the two middle quarters.
     - the trunk report's sink count, leaf arrivals and tree delay for every
       gate cell
   * - C3
     - A double-width M6 trunk (0.064 um) is not a width that the technology
       allows (0.032, 0.16, 0.288, 0.416, 0.544 um), and its spacing breaks
       the 0.072 um rule above the minimum width.
     - medium
     - A non-default rule of 0.16 um width and 0.072 um spacing on M6 and
       M7 for the trunk's and the feeders' nets, with each stage's load
       worked out for the wider wire (0.22 fF and 2.4 ohm per um).
     - sign-off's routing and DRC checks on the routed block
   * - C4
     - The centres of the north and south halves of a quarter lie in the
       macro rows, so five of eight sub-nodes fall on macros, and where one
       fits it adds a stage and about 25 ps above the gates.
     - medium
     - No sub-node. An oversized branch is split below its node instead
       (C2), so every gate cell hangs on a quarter inverter's net.
     - the trunk report, which fails on a gate cell that is not on a node
   * - C5
     - An enable copy built from the plan's shorter definition would stop G2
       while the mapper has written slots 0 to 39 of a page; the reader
       would swap and slots 40 to 79 would leave two pages old.
     - medium
     - Each region's enable is the RTL's whole expression in one flip-flop,
       and every clone takes that flip-flop's output. The trunk report
       fails if a region's cells take their enable from more than one flop.
     - the bench on the final netlist (sign-off's gatesim), whose run
       ``gating`` stops G2 sixteen times round the reader's swap and the
       mapper's page start and end, the equivalence checks, and the trunk
       report's enable column

Review of the extraction revision
---------------------------------

Release 1.1 quoted core_clk's insertion from the layout tool's extraction
and its slack from sign-off's, which read the trunk's 0.16 um wires at the
resistance of the 0.032 um width. The plan was revised so that every figure
of record comes from sign-off's extraction, clock nets use widths that the
extraction rules model, and the routing neck between the macro rows is
opened. One review of the revision found the five faults E1 to E5 below.
Each row gives the fix that went into the plan, and its last column the
check and the runs that cover it, with what they measured.

.. list-table:: Findings on the extraction revision
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - On sign-off's extraction a minimum-width M6 wire has 11.88 ohm and
       about 0.15 fF per um, and sign-off already reads the 0.16 um trunk
       that way. The root buffer takes 33 ps and its 189 um wire 44 ps, the
       centre inverter 29 ps and its wires 16 to 18 ps, and a quarter
       inverter 28 to 30 ps and its wires 6 to 7 ps. With the 5% late derate
       that is 164 to 171 ps, and ``final-21`` leaves about 172 ps for the
       trunk, against a trunk row of 95 ps.
     - high
     - The trunk row is 170 ps. Clock nets are routed at the layer's
       minimum width, which costs nothing on sign-off's reading and makes
       both extractions and the rules agree.
     - The trunk report's per-part figures on sign-off's parasitics, and
       the root net's R and C on both extractions of one layout: on
       ``route-28`` 2,424 and 2,416 ohm, 27.3 and 26.3 fF, core_clk 380.5
       and 373.2 ps (``final-18``, 0.16 um wires: 2,519 and 688 ohm). The trunk reads
       186.5 ps on ``final-22``, 16.5 ps over its row (open, pending row
       ``clock_report``).
   * - E2
     - An ICGx4 takes 23 to 34 ps at SS into 2.5 to 11.5 fF, and the routed
       layouts read 29.2 to 32.7 ps, against a gate row of 25 ps. The local
       tree is three BUFx12 levels of 33 to 42 ps each (125.2 ps on
       ``final-21``), and going from 2,680 to 1,800 sinks per branch gained
       about 6 ps. The measured parts add up to 47 + 166 + 31 + 125 =
       369 ps against 350 ps.
     - high
     - The gate row is 31 ps and the local-tree row 85 ps. That needs two
       buffer levels, branches of about 500 sinks that stand close
       together, and about 28 gate cells. The rows hold only once a
       clock-stage trial on sign-off's parasitics shows that they fit.
     - The clock-stage trials and the trunk report on sign-off's
       parasitics: the gate row fits (29.5 ps on ``final-22``), the
       local-tree row does not (122.1 ps with a 25 ps balance pad on
       ``final-22``; 147.3 and 137.2 ps in the other two attempts,
       ``route-29`` and ``route-30``), so core_clk's insertion stays open at
       380.5 ps (pending row ``clock_report``).
   * - E3
     - The integration notes give the block 2.0% of the IR-drop limit and
       the chip 1.0%. VSS already drops 1.83% (``signoff-11``), so about
       0.17 points are left. Over a macro, M6 is the only east-west path
       from its M5 straps to M7, and the macros draw 181.9 of the block's
       214.2 mW. Thinning these straps to 0.16 um, as sized against the
       full 3%, adds about 0.1 to 0.3 points.
     - medium
     - The M6 straps over the macros stay. A strap is thinned only where an
       IR-drop run held against 2.0% allows it.
     - The sign-off's IR-drop figure of each rail against 2.0%; no strap
       was thinned (``signoff-13``: 1.58% on VDD, 1.83% on VSS, within 2.0%).
   * - E4
     - Macro rows repeat every 33.72 um (two 8.36 um macros, a 2 um pair
       gap and a 15 um channel). The north switch macro N0 (266.98 to
       275.34 um) faces the south macro S4 (268.76 to 277.12 um). Moving S4
       15 um east puts it under N1, and moving N0 closes its own pin
       channel, so the neck only moves.
     - medium
     - The whole north switch row moves about 15 um east, which clears S4
       by 4.9 um and the egress macro S0 by 1.5 um. Detailed routing starts
       only from a global route with no overflow.
     - The route stage's overflow stop, and the congestion maps before
       (``route-24``, 73 edges, 1,369 router violations) and after
       (``route-28``, no overflow, 150 router violations). Moving the row
       alone left 1,210 violations over the switch's south macros
       (``route-25``); pairing that row's macros by their shared write nets
       and closing the die's margin to M2 and M3 took the rest.
   * - E5
     - The plan gave the gate enables about 600 ps of slack. The trunk
       report read 28.1 ps on ``final-21`` (60.4 and 70.9 ps on
       ``final-14`` and ``final-18``), and about 570 ps of the path was not
       accounted for. The report also fails a region with more than one
       enable flop, where the plan allows copies.
     - low
     - The trunk report breaks each enable path into its parts (the flop's
       clock arrival, the flop, the logic and wire to each clone, and the
       clone's own arrival), and accepts copies of the enable flop that
       share one D net.
     - The trunk report, and its enable bad case with a second enable flop
       on a different D net (``make clock-report-enable-case``). On
       ``final-22`` the least enable slack is 254.9 ps; the parts show
       about 170 ps of clock skew by construction (the flop on a leaf, the
       capture at the gate cell's trunk arrival), 94 to 118 ps of
       clock-to-Q and up to 318 ps of wire and buffers to the farthest
       clones.

Review of the revision after release 1.2
----------------------------------------

Release 1.2 left core_clk's insertion at 380.5 ps on the extraction of
record after three attempts that moved the local root buffer and shrank the
leaf groups. The plan was revised to take on the trunk's drivers, the
balance pads and the far sinks together, with the gate cells kept on their
nodes. One review of the revision found the five faults T1 to T5 below.
Each row gives the fix that went into the plan, and its last column the
check and the runs that cover it, with what they measured.

.. list-table:: Findings on the revision after release 1.2
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A leaf within 35 um of a root buffer within 10 um of the gate cell,
       over leaf groups of 24 um half-perimeter, reaches sinks within about
       57 um of the node. A quarter's far corner lies 47.3 + 46.5 = 93.8 um
       away, and about 31% of the quarter lies beyond 57 um. Cutting the
       parts by position moves no sink, and the constants' region, held by
       a fence, overflowed global routing on 5,195 to 11,001 edges
       (``route-10``, ``route-11``).
     - high
     - The constants' region is not moved. The trunk report counts the far
       sinks per node and region, and leaf buffers more than 35 um from
       their root buffer may take a second root buffer among them, which
       the clock stage keeps only where its estimate makes the part's
       latest leaf earlier.
     - The trunk report's far-sink table and the parts' latest leaves on
       the extraction of record. On ``final-23`` 4,109 sinks stand beyond 57 um, 2,901 of them in G2. Seven of the 35 parts with leaves beyond 35 um of their root buffer kept a second root, among them the latest branch (342.0 ps).
   * - T2
     - Reaching node 3's far corner needs about 37 um of branch. At 12.9 ohm
       and 0.145 fF per um with four ICGx4 inputs of 2.2 fF, it adds about
       9 ps Elmore, about 13 ps as the report reads node 3's wire, and the
       gate cells' trunk arrivals would spread 17 to 21 ps against 20.
     - high
     - Every gate cell stays on its node.
     - The trunk report's spread of the gate cells' trunk arrivals:
       11.4 ps on ``final-23`` (8.0 ps on ``final-22``), with every gate
       cell on a node, which the report checks.
   * - T3
     - Two parallel trunk strands form a resistor loop. The timer's
       parasitic reduction drops a resistor that closes a loop, and the
       extractor drops a segment, so the second strand hangs from the far
       end and reads about 128 ps where one strand reads 57 ps, while the
       silicon would gain about 8 ps.
     - high
     - No parallel strands. The trunk stays a tree.
     - The plan and the clock stage (one driver per trunk net).
   * - T4
     - Pads alone leave the latest branch without its pad at 355.4 ps, and
       a CKINVDCx10 centre inverter gains about 13 ps on the root wire but
       loses about 7 ps in itself. The rows then sum to 346 ps with 4 ps of
       margin.
     - medium
     - BUFx16f buffers (2.3 fF of input) at the centre and quarter points,
       set from a clock-stage trial on the extraction of record, and the
       pads set again from that extraction on the routed clock.
     - Trials ``cts-31`` (BUFx24) and ``cts-32`` (BUFx16f) on estimated
       wires read the latest leaf at 356.9 and 349.8 ps against 369.1 ps
       for the inverters; both overflowed one or two gcell edges in global
       routing. ``route-33`` after the clock ECO read the trunk at 168.9 ps
       against 186.5 ps on ``final-22``, and core_clk's insertion at 342.0 ps
       on ``final-23``, after the clock ECO took one pad off each of nine
       branches.
   * - T5
     - Pulling in the constants' clock by a pad and a shorter leaf takes up
       to about 46 ps of skew that their input paths use, and those paths
       were the worst of ``final-21`` (cfg_clk to core_clk, +12.3 ps) and
       ``final-22`` (client decode, +17.2 ps).
     - medium
     - The paths into the constants are timed after the clock ECO, before
       the rows are accepted, and a short one is fixed at its cause.
     - The clock ECO's timing of the constants and the final stage's
       summary. The least path into the constants after the clock ECO is
       62.9 ps (``route-33``), also the block's least setup in func mode at
       SS on ``final-23``, so none was fixed. A pad that trial ``eco-1`` put
       on cfg_clk's branch left a cfg_clk path into the constants 15.3 ps
       short, so cfg_clk's branch never gains a pad on the routed clock.

Review of the speed grade at 1.1 GHz
------------------------------------

After release 1.3 the plan gained a second speed grade of the same RTL and
floorplan, ``oduxc_fast``, with core_clk at 909.091 ps and every other
target unchanged in ps (specification, "Speed grade at 1.1 GHz"). A review
read the requirements, the plan and the grade's draft limits, looked up
figures in the run records, the RTL and the constraints, and worked the
cross-domain, port, power and throughput cases by hand. It found the five
faults below. Rows S1 to S5 of this table belong to this review and are
not those of the first table.

.. list-table:: Findings on the speed grade at 1.1 GHz
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A cfg_clk launch is captured at the next core_clk edge, 909.1 ps
       later. ``job_client`` to ``cm_cur`` had +23.6 ps at 1.0 GHz on one
       trial, so -67.3 ps at 1.1 GHz. The flush job's registers also drive
       ``cli_drop`` and the clear compare in the west half through logic
       with no register, so moving them beside the constants only moves
       the long path.
     - high
     - Copy the registers beside each load group with one D net, so the
       long wire lies on cfg_clk to cfg_clk paths, and time ``clear_ack``
       and ``grant_ack`` in the trial.
     - The grade's placed trial timed by class (``make grade-classes``,
       runs ``place-fast-1`` and ``cts-fast-1``): the flush job's worst
       path reads +68.7 ps on the clock stage's estimate, and the
       acknowledge paths have none within 100 ps, so no copy was made. The
       grade's sign-off slack group judges the routed paths.
   * - S2
     - The express budget stays 500 ps, so the path from ``exp_*`` into
       the port registers has 909.1 - 500 - 30 = 379 ps against 470 ps,
       and the read-ins of ``final-18`` and ``final-21`` (+39.3 and
       +42.6 ps) become about -50 ps.
     - high
     - A class of its own in the trial, fixed by SLVT and sizing of the
       strip's input buffers and port flops, with the port registers'
       clock offset from the mean reported against 5% of the period.
     - The trunk report's new row on the port registers' offset (26.4 to
       37.8 ps on ``final-23`` against 50 ps), the trial (no express path
       within 100 ps of failing at ``cts-fast-1``), and the read-in of the
       grade's views.
   * - S3
     - The bench sets a 1.0 ns core period unless told otherwise, so the
       grade's bench, power and IR-drop checks would run at 1.0 GHz.
     - medium
     - The grade's design file gives core_clk at 0.909091 ns, which the
       sign-off passes to every bench run.
     - ``design_fast.json``, the grade's bench, power and IR-drop groups.
       At that period 17 of the 18 bench items pass; ``reset_sweep`` with
       seed 5 fails on a check window of the locked bench (``bench-fast-1``,
       listed under ``oduxc_fast`` in the open items).
   * - S4
     - The egress side takes one slot-word per line_clk cycle, 850 million
       a second in both grades, so a claim of 10% more traffic would be
       false.
     - medium
     - State that throughput per core cycle is unchanged and that traffic
       per second is still set by the line.
     - The specification's grade section, the integration notes and the
       capacity run's figure per 1,000 core cycles (1000 in both grades).
   * - S5
     - An SDC rounded to 909.1 ps exceeds the locked 0.909091 ns, and the
       constraints hard-coded a 1,000 ps period and its bounds.
     - medium
     - One variable per grade, ``CORE_PERIOD`` in ps (909.091 for the
       grade, 1000 by default), sets core_clk and every bound, and cfg_clk
       follows as core_clk / 2.
     - The grade's sdc group, and the 1.0 GHz build's synthesis netlist
       and DEF compared by SHA-256 with ``final-23``'s.
