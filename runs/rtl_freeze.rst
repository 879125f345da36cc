RTL freeze
==========

The RTL is frozen at commit 70d6611, with ``CLIENT_COUNT`` = 48. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
named in its commit.

The last change before the freeze came from a failing test. The four-state
reset check (``make xcheck``) found ``cli_cr_clear`` unknown after reset on
the RTL and on the final netlist, in 933 of 1,674 samples, because it was
registered from the credit FIFO's token flops, which no reset clears. It is
now 0 whenever ``cli_cr_valid`` is 0. The layout and the sign-off reports of
this session called for no other RTL change: the hold misses, the slew
misses and the router's markers were causes in the flow.

Outline
-------

The floorplan sizes the core from the synthesized cell area (10,730 um2 at
``synth-5``, 71,349 cells) with 13.5% of growth for scan, the clock trees,
taps, hold and repair, plus the 5,992 um2 of the 22 macros, at 52%
utilization and a 4:1 aspect ratio. The routed layout ``final-4`` fills
51.7% of it (cells 11,988.1 um2, taps 183.5 um2, macros 5,992.4 um2, by
``make layout-figures``).

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Die
     - Core
   * - Width
     - 380.160 um
     - 378.000 um
   * - Height
     - 95.040 um
     - 92.880 um
   * - Area
     - 36,130.4 um2
     - 35,108.6 um2

The die area of 36,130.4 um2 can join the limits as the die area goal. The
outline does not grow after this.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Commit
     - Reason
     - Change
   * - ebad564
     - Failing test: the run ``g3_restart`` failed twice in 40 stops of G3
       around a slot-0 express word, from a zero and from an all-ones start.
       A slot-0 word taken in the cycle in which ``g3_run`` fell stood in the
       express input's port register while G3's clock was stopped, and
       opened a page at the restart, so that the first express page read
       mixed it with stale rows (interface specification, express stream,
       rule 4).
     - The express input's port register is cleared while ``g3_run`` is 0,
       as its page state already was. The restarts pass and run inside the
       express run, so the sign-off's list keeps its 12 runs. The outline
       stays as frozen.
   * - 5d2be93
     - Failing test: the run ``gating`` (run ``tb-1``, the record on the
       bench and mutants) read a CLI_STAT sticky bit twice while G1 was
       stopped and saw it set both times, against the interface
       specification's register CLI_STAT (cleared on read). The one-cycle
       clear from the configuration block met the sticky flip-flops on G1's
       stopped clock.
     - A CLI_STAT read forces G1 on, as a term of G1's registered enable, and
       its capture waits until that enable is high, so that G1 takes the
       clearing edge (at most two core cycles more). All 12 runs pass on the
       new RTL (run ``bench-10``). The outline stays as frozen.
   * - 24766d7
     - Failing test: the run ``deep_underflow`` (run ``bench-11``). With the
       framer of an 80-slot client stopped and the mapper going on, the
       signed 15-bit fill passed -16,384 bytes and wrapped to +16,378, and
       the framer was given a 481st credit for a 480-word ring, against the
       interface specification's credit sum (client stream and credits)
       and the specification's rule that an underflow gives no credit for a
       word that the ring does not hold (frees and the return path).
     - The fill stops at -16,384 bytes on every update path. The word
       counter already saturates, and the owed credits stay within 6 s once
       the fill is right. The outline stays as frozen.
   * - 24766d7
     - Failing test: the run ``express_phases`` (run ``bench-11``). At
       exactly the line's rate, at the phase where an express page's slot
       79 is written in the cycle of the reader's swap, a repeat was
       followed by a discarded page, against the specification's express
       ring (no page lost at equal rates, whatever the phase). In a take
       cycle the page that the reader gave up still counted as busy, and a
       full queue refused a slot-0 word although the take emptied its head.
     - In a take cycle the released page is free and the queue has room.
       The express writes leave through one more register stage, so that a
       slot-0 word written into the released page comes a cycle after the
       reader's last read of it. The outline stays as frozen.
   * - 24766d7
     - Failing test: the bench's check that ``cli_cr_tag`` holds while
       ``cli_cr_valid`` is 0 failed in the ten traffic runs, and the gate
       probe saw ``word_tag`` and ``fetched_label`` change without a pop or
       a fetch (run ``bench-11``). Each loaded its side array's entry at
       every edge, including the entry that the other clock was writing,
       against the crossing waivers' reason (read only behind the
       synchronized write pointer).
     - ``cli_cr_tag`` and ``word_tag`` load only on a pop, and
       ``fetched_label`` only on a fetch. The outline stays as frozen.
