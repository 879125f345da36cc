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
