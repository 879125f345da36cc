Valetudo-ODUXC slice integration notes
======================================

The slice is one flat block, ``oduxc``. The chip places it four times, one
slice for each ODU4 line port, each between its client framer cluster to the
north and its line framer to the south. These notes give what the chip must
provide to each slice and what it gets from it. The ports, their meaning and
their budgets are in the interface specification.

The clock figures below come from the layout run ``final-21``, the layout
of release 1.1 (commit 1444570, rebuilt by the sign-off run ``signoff-11``).
Its pins, outline, macros and gate cells are placed as in ``final-18``; its
clock stage balances each branch by its latest leaf, and its repair stage
times on sign-off's reading of the wires (``runs/signoff_reading.rst``). The
express and ``cfg_phase`` timing and the reset paths come from ``make
integration-figures`` on ``final-21``, and the read-in figures from the own
checks of ``signoff-11``. The power and IR-drop
figures are those of the sign-off run ``signoff-11`` on ``final-21``.

The timing models count the clock gates' registers in shift mode since
``final-21``: the kit's clock-gate cells carry a condition that the timer
read as no edge when scan_en held their test enable at 1, so the shift
models of ``final-18`` and earlier left those registers out.


Outline and placement
---------------------

The outline is frozen at RTL freeze and does not grow.

.. list-table:: Outline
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

The core sits 1.08 um inside the die on every side. Four slices take
144,521.6 um2 of the chip.

The block is placed R0 only. Its client pins must face the client framer to
the north and its express and line pins the line framer to the south, which
rules out MX and R180. MY would keep those edges but move the configuration,
clock and scan pins to the east edge and the line stream into the west half.
The timing views, the IR-drop sources and these notes all assume R0, so MY
would need a new analysis and is not allowed.

The abstract blocks M1 to M7 over the whole outline, so the chip places
nothing inside the block and routes across it on M8 and M9 only. The signal
pins lie on the outline, 0.084 um deep, and the chip's wires reach them from
outside on the pin's own layer. The neighbours must therefore leave room for
that wiring along the west, north and south edges. The east edge has no pins.


Pins
----

Signal pins are on M4 on the west edge and on M5 on the north and south
edges. Each pin is 0.024 um wide. The positions below are pin centres,
measured from the south-west corner of the die, along the edge (``make
lef-check``).

.. list-table:: Pin map (final-18)
   :header-rows: 1
   :widths: 28 10 8 8 23 23

   * - Interface
     - Edge
     - Layer
     - Pins
     - From
     - To
   * - AXI4-Lite, ``cfg_phase``, ``core_clk``, ``core_rst_n``
     - West
     - M4
     - 109
     - 9.516 um
     - 85.356 um
   * - Scan
     - West
     - M4
     - 19
     - 4.812 um
     - 9.420 um
   * - Client stream and credits
     - North
     - M5
     - 148
     - 25.740 um
     - 170.124 um
   * - Express stream
     - South
     - M5
     - 137
     - 184.620 um
     - 197.676 um
   * - Line stream
     - South
     - M5
     - 143
     - 281.388 um
     - 372.492 um

The clock pins are ``core_clk`` at 54.636 um and ``scan_clk`` at 8.556 um on
the west edge, ``cli_clk`` at 65.004 um on the north edge, and ``line_clk``
at 281.388 um on the south edge. The client pins and the ``core_clk``,
``scan_clk`` and ``cli_clk`` pins moved with ``final-14`` and keep those
places in ``final-17`` and ``final-18``, so a pin map taken from a layout
before ``final-14`` does not hold. Each interface keeps to the span
of its edge that the floorplan gives it, from 0.10 to 0.90 of the west edge
for configuration, 0.05 to 0.10 for scan, 0.02 to 0.48 of the north edge for
the client side, 0.33 to 0.52 of the south edge for express and 0.74 to 0.98
for the line side.


Clocks
------

The chip drives four clocks into each slice, and the block makes cfg_clk
itself. Insertion is the latest arrival at any register or macro clock pin,
and skew the spread of arrivals in one tree. Both come from the clock
report, which drives each clock pin with ``BUFx2_ASAP7_75t_R``, on extracted
wires. The port budgets count from the mean arrival at the block's registers,
taken midway between early and late, without the driver.

.. list-table:: Clock arrivals (final-21)
   :header-rows: 1
   :widths: 13 21 11 15 14 13 13

   * - Clock
     - Source
     - Period
     - Corner
     - Insertion
     - Skew
     - Mean
   * - ``core_clk``
     - Chip PLL
     - 1.000 ns
     - SS / FF
     - 341.0 / 227.3 ps
     - 45.1 / 35.1 ps
     - 281.1 / 186.1 ps
   * - ``cfg_clk``
     - core_clk / 2 in the block
     - 2.000 ns
     - SS / FF
     - 377.1 / 231.5 ps
     - 17.5 / 12.0 ps
     - 335.3 / 208.0 ps
   * - ``cli_clk``
     - Client framer cluster
     - 1.142857 ns
     - SS / FF
     - 212.3 / 137.5 ps
     - 8.1 / 11.1 ps
     - 190.6 / 119.5 ps
   * - ``line_clk``
     - Line transmit PLL
     - 1.176471 ns
     - SS / FF
     - 149.0 / 92.4 ps
     - 9.5 / 5.1 ps
     - 127.9 / 81.3 ps
   * - ``scan_clk``
     - Tester, shift mode only
     - 10 ns
     - SS / FF
     - 395.5 / 266.5 ps
     - 45.1 / 35.1 ps
     - 329.0 / 217.2 ps

The mean arrivals are those that the boundary constraints of ``final-21``
give in their headers.

On ``final-21`` every clock meets its insertion target at both corners on
the layout's own extraction: core_clk's latest leaf, a register of the
mapper's constants behind G2's gate cell at node 3, sees 341.0 ps at SS,
9.0 ps inside the specification's 350 ps. A weaker driver or a slower edge
at the pin than the stated ``BUFx2_ASAP7_75t_R`` adds to it. Sign-off's
extraction reads the trunk's 0.16 um wires at the resistance that the
extraction rules give for 0.032 um wires, and on its parasitics the same
leaf sees 376.1 ps (``runs/signoff_reading.rst``); a chip that extracts as
sign-off does must allow for that figure. cfg_clk has 42.9 ps to spare at
SS. Every tree meets the skew target at both corners, and scan_clk in shift
mode too. cli_clk and line_clk are asynchronous to core_clk and to each
other, and the block synchronizes every crossing, so the chip has no phase
to keep between them.

The timing models count insertion from an ideal edge at the clock pin. A
model has one clock pin for core_clk and none for cfg_clk, because cfg_clk
is divided from core_clk inside the block. cfg_clk's registers, the AXI
registers among them, are therefore sinks of the core_clk pin, and the
model gives that pin the latest arrival at any of its sinks. In the
functional models that is cfg_clk's latest sink and not core_clk's own,
which arrive earlier. We leave the figure as the
model writes it, because it is the true latest arrival behind the pin. A
top that needs core_clk's own insertion takes it from the table above.

With the 5% derate that the boundary constraints apply, the functional
model of ``final-18`` gives core_clk's pin a late insertion of 368.5 ps at
SS, which is cfg_clk's latest sink and 9.2 ps below that run's clock report
for cfg_clk. core_clk's own sinks reach 352.2 ps in the same timing, 9.2 ps
below the report's figure. For cli_clk and line_clk the models of
``final-18`` lie 4.2 and 4.5 ps below the report. ``make model-check``
prints the model's figure next to flat timing's latest sink of core_clk and
of cfg_clk, and fails when the figure is not cfg_clk's.

core_clk runs from its pin through the port buffer and scan mux to a trunk
along the block's length. A buffer at the root drives the wire to the
centre, a clock inverter there drives the quarter points, and an inverter at
each quarter point drives two nodes at the eighth points of the core's
width. Each node carries an ICGx4 gate cell for every region that has sinks
in its quarter, split into cells side by side where a branch would pass
1,800 sinks, and one with its enable tied high for the ungated sinks. All
cells of a region take the same enable. ``final-21`` has 19 ICGx4 gate
cells, as ``final-18`` had, and the trunk reaches them between 177.8 and
184.7 ps at SS, within 6.8 ps of each other against the specification's
20 ps. The five cells at node 3 are reached last, at 183.1 to 184.7 ps.

.. list-table:: Gate cells on the core_clk trunk (final-21)
   :header-rows: 1
   :widths: 12 12 12 12 14 14 24

   * - Node
     - G1
     - G2
     - G3
     - Ungated
     - Cells
     - Sinks
   * - 1
     - 1
     - 2
     - 0
     - 1
     - 4
     - 3,604
   * - 2
     - 1
     - 3
     - 1
     - 1
     - 6
     - 5,056
   * - 3
     - 1
     - 2
     - 1
     - 1
     - 5
     - 2,514
   * - 4
     - 1
     - 1
     - 1
     - 1
     - 4
     - 2,502
   * - All
     - 4
     - 8
     - 3
     - 4
     - 19
     - 13,676

The trunk report in the hand-off lists every cell with its sinks, trunk
arrival, leaf arrivals and enable slack.

The express stream is timed against the south neighbour's own core_clk tree.
Its budget counts from core_clk's mean arrival (281.1 ps at SS, 186.1 ps at
FF), but the 137 express input registers themselves sit on
G3's cells at nodes 2 and 3, and get core_clk at 306.6 to 318.2 ps at SS
(latest) and 168.1 to 176.5 ps at FF (earliest), in flat timing of
``final-21`` from a pin driven by ``BUFx2_ASAP7_75t_R``. The neighbour's
tree must be balanced to this arrival. At SS it lies 31.8 to 43.4 ps inside
the 350 ps that the specification assumed (326.5 to 342.1 ps on
``final-18``). The timing models carry it in the express inputs' setup and
hold arcs.

cfg_clk is not a pin. It rises on every second core_clk edge, and
``cfg_phase`` is high in the core_clk cycle that ends on such an edge. The
AXI master runs on core_clk, aligns its transfers to ``cfg_phase``, and has
two core_clk cycles for each AXI path. The models relate the AXI ports to
core_clk, and the boundary constraints give those paths the two cycles.
In flat timing of ``final-21`` ``cfg_phase`` leaves the block 536.5 ps after
a core_clk edge at the pin at SS (late) and 258.8 ps after it at FF (early),
into 4 fF (551.4 and 268.6 ps in the ``final-18`` models).

In shift mode scan_clk passes the clock muxes at the roots of all four trees.
Its skew above is across all four trees together.


Interfaces
----------

Every input is driven by ``BUFx2_ASAP7_75t_R``, clocks too, and every output
carries 4 fF. A budget is the external delay that the neighbour may use,
counted from the mean arrival of the interface's clock at the block's
registers (the table of clocks). An input budget of 515 ps on cli_clk at SS
thus means that the data may arrive at the pin up to 190.6 + 515 = 705.6 ps
after the cli_clk edge at the pin (``final-21``).

.. list-table:: Interface budgets
   :header-rows: 1
   :widths: 26 12 14 16 32

   * - Interface
     - Edge
     - Clock
     - Budget
     - Counted from the mean arrival of
   * - Client stream, ``cli_in_*``
     - North
     - cli_clk
     - 515 ps in
     - cli_clk
   * - Client credit, ``cli_cr_*``
     - North
     - cli_clk
     - 515 ps out
     - cli_clk
   * - Express stream, ``exp_*``
     - South
     - core_clk
     - 500 ps in
     - core_clk
   * - Line stream, ``line_out_*``, ``line_ready``, ``line_mfs``
     - South
     - line_clk
     - 530 ps in and out
     - line_clk
   * - AXI4-Lite, ``axi_*``
     - West
     - cfg_clk
     - 1,100 ps in and out
     - cfg_clk
   * - ``cfg_phase``
     - West
     - core_clk
     - 500 ps out
     - core_clk
   * - Scan, every data port in shift mode
     - West
     - scan_clk
     - 2 ns in and out
     - scan_clk
   * - ``core_rst_n``, ``cli_rst_n``, ``line_rst_n``
     - West, north, south
     - none
     - 1.0 ns to the synchronizers
     - (asynchronous)

With these budgets as input and output delays, a small top that holds only
the block's timing model meets setup by 42.6 ps (``exp_data[91]`` at SS) and
hold by 23.2 ps (``cli_in_data[71]`` at FF) in functional mode, and hold by
1.5 ps (``cli_in_data[71]`` at FF) in shift mode (``make read-in`` on the
``final-21`` views, in the own checks of ``signoff-11``). The shift-mode
hold margin at the client inputs is thin: a chip that times the block flat,
or that adds skew on cli_clk's or scan_clk's way to the block, must check
those inputs' hold in shift mode again.

The reset bound of 1.0 ns runs from the pin to the reset synchronizers, and
the block uses part of it. The longest reset path inside the block is
838.1 ps at SS (420.9 ps at FF), from ``core_rst_n`` on the west edge to the
line_clk reset synchronizers at the east end. ``cli_rst_n`` takes 263.1 ps,
to its own synchronizer, and ``line_rst_n`` 225.4 ps (``final-21``, flat
timing from the pin at SS, ``make integration-figures``; 866.2, 264.0 and
229.4 ps on ``final-18``). The chip's own reset paths must stay within the
rest. For ``core_rst_n`` that is about 160 ps. The
timing models cannot carry this bound, because a Liberty check counts from
the clock arrival.

The block does not read ``axi_wstrb``, the two low address bits and
``axi_wdata[29:15]`` (interface specification, section Configuration
interface), so the models have no arcs on them.


Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
every domain that it clears. Its minimum length is 40 ns (specification,
section Minimum reset length). No port accepts a transfer while the logic
behind it is in reset. The resets may be applied together or alone, and a
reset of one domain alone does the following at the ports (specification,
section Resets).

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Clears
     - At the ports
   * - ``core_rst_n``
     - core and cfg domains
     - ``cli_cr_reset`` rises and arriving client words are dropped.
       ``line_out_valid`` falls within the synchronizer's latency. AXI takes
       no address. Provisioning is lost, so after the release the block sends
       all-zero slot-words on all 80 slots with page number 0, and
       ``cli_cr_reset`` falls with no credit grant.
   * - ``cli_rst_n``
     - cli domain, and the client state on the core side
     - ``cli_cr_reset`` is high and arriving words are dropped. The line
       stream goes on, and each slot-word of an enabled client counts an
       underflow while its ring is empty. When ``cli_cr_reset`` falls, each
       enabled client gets its grant of credits.
   * - ``line_rst_n``
     - line domain, both sides of the egress FIFO
     - ``line_out_valid`` is 0 and slot-words in flight are lost. After the
       release the stream goes on from the next output slot, and the framer
       finds its place from ``line_out_slot`` and ``line_out_page``.
       ``line_mfs`` is ignored meanwhile.


Power
-----

VDD and VSS are block pins on the M7 straps, 35 of each, 0.544 um wide,
running north-south over the core's height (1.071 to 93.969 um) in VDD and
VSS pairs every 10.8 um. The block uses no layer above M7. The chip feeds it
from M8 straps that run east-west over the block, 1.6 um wide, with VDD and
VSS alternating every 10.8 um and the first VDD strap centred 5.4 um above the
die's south edge. VDD straps then lie at 5.4, 27.0, 48.6, 70.2 and 91.8 um
and VSS straps at 16.2, 37.8, 59.4 and 81.0 um. Each crossing of an M8 strap
with an M7 strap of the same net needs a via stack, 175 for VDD and 140 for
VSS in each slice. ``make lef-check`` checks that every crossing lies on a
supply pin of its net and that every supply pin is crossed, and it passes on
``final-21``'s abstract (own checks of ``signoff-11``).

The sign-off's static IR drop is fed at exactly those crossings.
``scripts/ir_sources.py`` writes them from the final layout into
``signoff/oduxc.sources.toml``. Each of the 22 register-file macros is taken
at 3 mW and the cells at the activity of the workload run. The block drew
214.2 mW, 181.9 mW of it in the macros, and dropped 1.58% of the supply on
VDD and 1.83% on VSS (``signoff-11`` on ``final-21``). Four slices draw
about 857 mW.

The specification's 3% per rail covers the whole drop from the chip's bumps
to the cells, and the drops of the two grids add. We share it as 2.0% for the
block's grid, from the M8 crossings down, and 1.0% for the chip's grid, from
the bumps to the crossings, at the block's currents above. The block's 1.83%
(``signoff-11``) is within its share. The sign-off holds the block to the full
3% from ideal sources at the crossings, so the 2.0% share is kept by this
note and the run records, not by the sign-off.


Modes and scan
--------------

The block has two modes, ``func`` and ``shift``. The chip holds the mode pins
as below, and the timing views of each mode assume these values.

.. list-table:: Mode pins
   :header-rows: 1
   :widths: 24 38 38

   * - Pin
     - func
     - shift
   * - ``scan_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
   * - ``core_clk``
     - running
     - held at 0
   * - ``cli_clk``, ``line_clk``
     - running
     - held at a constant
   * - ``scan_clk``
     - unused
     - 100 MHz from the tester

In shift mode the clock muxes give scan_clk to all four trees and the clock
gates pass it. core_clk must be held at 0, because it still reaches the
cfg_clk divider ahead of the muxes. Every data port then has 2 ns in and out
on scan_clk. The eight chains each lie inside one tree. ASAP7's scan flop has
only an inverted output, so a chain inverts its pattern once per flop.

.. list-table:: Scan chains (final-18)
   :header-rows: 1
   :widths: 15 35 20 30

   * - Chain
     - Tree
     - Flops
     - scan_out, against scan_in
   * - 0
     - cfg_clk
     - 2,403
     - inverted
   * - 1
     - cli_clk
     - 640
     - true
   * - 2 to 5
     - core_clk
     - 2,727 each
     - inverted
   * - 6
     - core_clk
     - 2,723
     - inverted
   * - 7
     - line_clk
     - 458
     - true

The cfg_clk divider and the 12 flops of the reset synchronizers are on no
chain. ``make scan-shift`` shifts a pattern through every chain of the
final netlist. The block has no capture-mode constraints, so capture timing
is not covered by these views.


Hand-off views
--------------

``make handoff RUN=final-N`` copies the views of the final layout into
``build/handoff`` and writes ``MANIFEST.txt`` there, which names every file
with its mode, corner, commit and run. ``make views`` copies the abstract and
the four timing models into ``views/``, where the sign-off compares them
with each new build.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``oduxc.gds``
     - Layout with the kit's cells, filler and decap cells. The register-file
       macros are empty cells, because the kit has no layout for them
   * - ``oduxc.lef``
     - Abstract with pins, obstructions on M1 to M7 and the supply pins
   * - ``oduxc.v``
     - Netlist, without fill and tap cells
   * - ``oduxc.spef``
     - Extracted parasitics, for both corners
   * - ``oduxc.func_slow.lib`` and the three others
     - Timing models, one mode and corner each
   * - ``oduxc.func_slow.sdc`` and the three others
     - Boundary constraints, to read with the model of the same mode and
       corner
   * - ``oduxc.func.sdc``, ``oduxc.shift.sdc``
     - Constraints of the flat netlist, to read with the netlist and the SPEF
   * - ``clock_report_func_slow.txt`` and the three others
     - Trunk report with the arrival at every gate and leaf

Each timing model is written in a session of its own with one corner loaded,
from constraints without the ports' driving cell, which the model would
otherwise count into every arc. The models' setup and hold checks include the
block's 5% derates. Their clock-to-output and insertion delays do not, and
the boundary constraints apply 5% to them as to any cell, which gives the
block's own figures. The kit's extraction rules hold one model, so one
extraction serves the slow and the fast corner, and ``oduxc.spef`` is read
for both.

The boundary constraints are those of the flat netlist, with two changes for
a top that sees only the model. Each budget that counts from a register
inside the block becomes a plain delay that includes that corner's mean
arrival, so each corner has its own file. cfg_clk becomes a virtual clock on
core_clk's edges, with two core_clk cycles on the AXI paths. The header of
each file lists the mean arrivals and the ports without a timing path in its
mode.

``make model-check`` compares every arc of each model with flat timing of the
routed block in the same mode and corner, and ``make read-in`` places the
block in a small top from ``build/handoff`` alone. The run record Hand-off
views and their checks gives their results.


Estimates and what was not checked
----------------------------------

* The register-file macros have typical-only views, derated by 10% inside the
  block at every corner. Every arc through them, and every figure in these
  notes that rests on them, is an estimate.
* The model check compares each arc at one point, with no slew at the pins
  and 4 fF on the outputs. Other entries of the tables are not compared.
* The reset bound of 1.0 ns is not in the models. The chip must keep its part
  by its own constraint.
* The boundary constraints count budgets from the mean arrival at each
  corner, while the block's own constraints use the register nearest that
  mean. The two differ by a few picoseconds.
* The small top of ``make read-in`` places the block and its drivers but is
  not routed, and no chip-level DRC, LVS, timing or IR drop was run.
* The GDS has no metal fill, since the kit's platform defines none, and the
  register-file macros are empty in it.
* The block has no capture-mode constraints.
* The sign-off's electrical group found no slew, capacitance or fanout
  miss on ``final-21`` (``signoff-11``). Neither the kit's libraries nor the
  constraints set a fanout limit, so the fanout check has nothing to test.
