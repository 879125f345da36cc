RTL repairs of release 1.5
==========================

Three faults were found against the documents after release 1.4. Each was
mended in the RTL (commit 24766d7), each got a test in the bench that fails
on the RTL before that commit and passes on it (commit ce5c83d), and both
grades were laid out again from synthesis.

Fill counter past its range
---------------------------

The fill is a signed 15-bit count of bytes. An 80-slot client whose framer
stops while the mapper goes on runs its ring below empty, and past -16,384
bytes the fill wrapped to +16,378. From then on the free decision, the ring
limit and the underflow test read a full ring: the framer got a 481st credit
for a 480-word ring, the arriving words were dropped as overflows, and no
underflow was counted. The fill now stops at -16,384 on both of its update
paths. The measurement's word counter already saturated at 2,047, and the
owed credits cannot pass 6 s once the fill is right.

The run ``deep_underflow`` provisions client 3 on all 80 slots at Cm 10,234,
lets the framer send on every credit for 60 pages and then stops it. It reads
the JC bytes on the line output to follow the ring's deficit, goes on 3 us
past 16,384 bytes below empty, and then flushes and enables the client again.
The credit model's bound (a client never holds more credits than its ring)
was only checked while a window check was armed. It is now always on, and no
existing run trips it.

Express page lost at equal rates
--------------------------------

In a cycle in which the reader takes a complete express page, it gives up
the page that it held, and the queue's head leaves. Both still counted as
busy in that cycle, so a slot-0 word that arrived then found no free page
when the queue was full, and its whole page was discarded. At exactly the
line's rate this happens at the phase where a page completes in the cycle
of the swap: the reader repeats, the next pages queue up behind the held
one, and the slot-0 word after them meets the take. The released page is
now free and the queue has room in a take cycle.

The reader's last read of the released page can reach the macro in the cycle
after the take, which is also the cycle in which a slot-0 word decided in the
take cycle was written. The express writes therefore leave through one more
register stage. A page that completes still joins the queue when its slot 79
is decided, and the reader's first read of it comes at least one cycle after
that write.

The run ``express_phases`` sends express alone at the line's rate and moves
its pages one core cycle later against the reader's after every seven pages,
through 97 steps at 1.0 ns and 106 at 0.909 ns (more than one page of
phases). It fails on any discard.

FIFO side arrays read outside a pop
-----------------------------------

The credit FIFO's ``cli_cr_tag``, the ingress FIFO's ``word_tag`` and the
egress FIFO's ``fetched_label`` loaded the side array's entry at the read
pointer at every edge of their clock. With the FIFO empty that entry is the
one that the other clock writes next, so the flop could go metastable, and
``cli_cr_tag`` could change on a chip output while ``cli_cr_valid`` was 0.
Each now loads only with its pop or fetch, as the crossing waivers of the
sign-off configuration state. Every run of the bench checks that
``cli_cr_tag`` holds while ``cli_cr_valid`` is 0 outside a credit reset, and
the gate probe checks the two internal flops on the RTL.

Tests before and after
----------------------

Run ``bench-11``: the new runs in Verilator, as sign-off builds them, and in
the simulator, on the RTL before commit 24766d7 and on the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Before the repair
     - After
   * - Credit bound, ``deep_underflow``
     - "client 3 holds 481 credits for a ring of 480 words" at 8,876.9 ns
       (8,796.9 ns at 0.909 ns), 1.74 us into the pause
     - passes at both periods
   * - CLI_STAT below empty, ``deep_underflow``
     - a fill of 6,614 bytes 1.85 us into the pause
     - reads 0
   * - Discards, ``express_phases``
     - one page at step 66 of 97 (step 47 of 106 at 0.909 ns)
     - none; 1 repeat (2 at 0.909 ns)
   * - ``cli_cr_tag`` with ``cli_cr_valid`` at 0
     - fails in the ten traffic runs, first in ``workload`` at 1,981.5 ns
     - passes in every run
   * - Gate probe, ``word_tag`` and ``fetched_label``
     - 20,059 and 51 cycles with a change and no load
     - 0 of 24,981 and 233,859 loads; ``make gate-probe-case`` still refused
   * - ``signoff run --only bench``
     - 8 of 18 items at each grade
     - 18 of 18 at 1.0 GHz, 17 of 18 at 1.1 GHz (``reset_sweep`` seed 5,
       pending)

``deep_underflow`` takes 0.7 s and ``express_phases`` 1.1 s in Verilator,
against 0.6 to 2.5 s for the other runs. Sign-off's design check takes at
most twelve runs in ``design.json``, so the two new runs stand as a second
bench of the same top in the sign-off configuration. Coverage and the mutant
draw run it at each grade's period, and coverage fails while any of its runs
fails. The sign-off's bench and gatesim checks do not run it, so neither new
run has been run on a netlist. Coverage on the repaired RTL with both
benches: 100% of lines and 98.4% of branches (98.2% without the new runs).

Not covered:

- The write path's floor (a word written while the fill stands at -16,384
  with a consume of the same client) is the one branch of the repair that
  coverage does not reach: ``deep_underflow`` keeps the framer stopped until
  the flush.
- ``express_phases`` depends on where the source's rate accumulator starts.
  Over 20 start offsets, seven pages a step caught the fault in 12 of 20 at
  1.0 ns and 4 of 20 at 0.909 ns. The committed run catches it at both
  periods.
- The credits come back to the whole grant about 0.6 us into the pause, not
  within 0.1 us, because the ring is full when the framer stops. The run
  checks that they come back, not when.

Layout
------

Synthesis of the repaired RTL gave 71,368 cells at 1.0 GHz (``synth-6``) and
71,085 at 1.1 GHz (``synth-fast-1``), whose estimate now ends its latest path
at the elastic buffer's fill, met by 2 ps.
Both grades were laid out again from the floorplan (runs ``final-24`` and
``final-fast-2``). Each global route stopped on one edge over by one track
within the M2 reserve and went on. The route stage left 834 and 778 router
violations over the switch's macros, which the clock ECO's routing cleared,
as in route-fast-2.

``final-24`` read core_clk's insertion at 352.0 ps at SS on sign-off's
extraction, against the specification's 350 ps. Its latest leaf was a switch
express macro's write clock on the east free branch, which had no pad and so
set the goal of every other branch:

.. code-block:: text

   Latest leaf u_switch.g_express\[1\].g_half\[1\].u_sram.u_macro/wclk at 352.0 ps, by way of
     clock_local_clock_gate_free_node4_1_leaf_5   BUFx12_ASAP7_75t_SL        output   345.7 ps
     clock_local_clock_gate_free_node4_1_far      BUFx24_ASAP7_75t_SL        output   275.0 ps
     clock_gate_free_node4_1                      ICGx4_ASAP7_75t_SL         output   236.7 ps

The branch's far root stood at the centre of 32 far leaves that lay north and
south of the gate cell, so it was 50 um from the latest one, and that hop
took 70.7 ps. The clock ECO now cuts the far leaves of a bare branch past the
limit into two groups by position, with a far root at each group's centre,
and routes and extracts before its rounds of pads (commits 71c24e6 and
1886ce0; the first run stopped on moving a firm cell). On ``final-25`` the
cut gave groups of 21 and 11, the goal fell to 348.0 ps, and 26 padded
branches lost a pad each.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - SS, sign-off's extraction
     - ``final-24``
     - ``final-25``
     - ``final-fast-2``
   * - core_clk latest leaf
     - 352.0 ps (FAIL)
     - 348.0 ps
     - 346.1 ps
   * - Trunk, largest (row 170 ps)
     - 168.3 ps
     - 168.2 ps
     - 172.5 ps (over)
   * - Gate cell, largest (row 31 ps)
     - 37.8 ps (over)
     - 43.3 ps (over)
     - 38.8 ps (over)
   * - Local tree, largest (row 85 ps)
     - 124.6 ps (over)
     - 120.7 ps (over)
     - 110.8 ps (over)
   * - Margin under 350 ps (row 14 ps)
     - -2.0 ps
     - 2.0 ps
     - 3.9 ps
   * - Final stage setup / hold
     - +66.9 / +5.9 ps
     - +60.1 / +5.6 ps
     - +13.4 / +5.2 ps

The gate cell of the cut branch now drives three BUFx24 roots and its delay
rose by 10.8 ps, which took most of what the shorter wires gave back. The
latest leaf of ``final-25`` is on the same branch (a flop of the egress
label array behind the remaining far root), and 2.0 ps is left under the
limit. The 1.1 GHz grade's branches were all within the limit, so its
clock ECO changed nothing new, and the clean clone rebuilt its DEF equal to
``final-fast-2``'s (72465c81).
