Valetudo-ODUXC slice integration notes
======================================

The slice is one flat block, ``oduxc``. The chip places it four times, one
slice for each ODU4 line port, each between its client framer cluster to the
north and its line framer to the south. These notes give what the chip must
provide to each slice and what it gets from it. The ports, their meaning and
their budgets are in the interface specification.

Every figure below comes from the layout run ``final-8`` unless its row or
sentence names another run. ``final-8`` is the flow of ``final-7`` run
again at commit 5828c62, and its clock report gives the same figures as
``final-7``'s. The clock tree is still being worked on, so the clock figures
and the timing views will change with the next layout. ``make handoff``
then writes them again.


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

.. list-table:: Pin map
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
     - 26.028 um
     - 144.684 um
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

The clock pins are ``core_clk`` at 39.852 um and ``scan_clk`` at 9.324 um on
the west edge, ``cli_clk`` at 65.772 um on the north edge, and ``line_clk``
at 281.388 um on the south edge. Each interface keeps to the span of its
edge that the floorplan gives it, from 0.10 to 0.90 of the west edge for
configuration, 0.05 to 0.10 for scan, 0.02 to 0.48 of the north edge for the
client side, 0.33 to 0.52 of the south edge for express and 0.74 to 0.98 for
the line side.


Clocks
------

The chip drives four clocks into each slice, and the block makes cfg_clk
itself. Insertion is the latest arrival at any register or macro clock pin,
and skew the spread of arrivals in one tree. Both come from the clock
report, which drives each clock pin with ``BUFx2_ASAP7_75t_R``, on extracted
wires. The port budgets count from the mean arrival at the block's registers,
taken midway between early and late, without the driver.

.. list-table:: Clock arrivals (final-8)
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
     - 513.3 / 327.5 ps
     - 37.4 / 25.0 ps
     - 450.4 / 289.2 ps
   * - ``cfg_clk``
     - core_clk / 2 in the block
     - 2.000 ns
     - SS / FF
     - 487.2 / 300.9 ps
     - 11.6 / 12.1 ps
     - 447.2 / 275.2 ps
   * - ``cli_clk``
     - Client framer cluster
     - 1.142857 ns
     - SS / FF
     - 188.9 / 118.3 ps
     - 7.4 / 4.8 ps
     - 169.6 / 107.1 ps
   * - ``line_clk``
     - Line transmit PLL
     - 1.176471 ns
     - SS / FF
     - 174.7 / 106.6 ps
     - 10.2 / 5.9 ps
     - 152.0 / 94.0 ps
   * - ``scan_clk``
     - Tester, shift mode only
     - 10 ns
     - SS / FF
     - 1,124.1 / 653.9 ps
     - 37.4 / 37.9 ps
     - 1,028.4 / 596.6 ps

core_clk misses the specification's 350 ps at SS by 163 ps, and cfg_clk,
which is balanced to core_clk's leaves, misses its 420 ps by 67 ps. Both are
open items of the block. The chip must allow for the figures above, not for
the targets. The three regional gates see their trunk arrivals within 3.6 ps
at SS. cli_clk and line_clk are asynchronous to core_clk and to each other,
and the block synchronizes every crossing, so the chip has no phase to keep
between them. The timing models count insertion from an ideal edge at the
clock pin, which is about 5 ps less at SS than with the driver.

The express stream is timed against the south neighbour's own core_clk tree.
Its budget counts from core_clk's mean arrival (450.4 ps at SS, 289.2 ps at
FF), but the express input registers themselves sit on G3's branch and get
core_clk at 505.2 to 513.3 ps at SS and 321.1 to 327.5 ps at FF. The
neighbour's tree must be balanced to this arrival, and not to the 350 ps that
the specification assumed. The timing models carry it in the express inputs'
setup and hold arcs.

cfg_clk is not a pin. It rises on every second core_clk edge, and
``cfg_phase`` is high in the core_clk cycle that ends on such an edge. The
AXI master runs on core_clk, aligns its transfers to ``cfg_phase``, and has
two core_clk cycles for each AXI path. The models relate the AXI ports to
core_clk, and the boundary constraints give those paths the two cycles.
``cfg_phase`` leaves the block 733.4 ps after a core_clk edge at the pin at
SS (late) and 370.9 ps after it at FF (early), into 4 fF.

In shift mode scan_clk passes the clock muxes at the roots of all four trees.
Its skew above is across all four trees together.


Interfaces
----------

Every input is driven by ``BUFx2_ASAP7_75t_R``, clocks too, and every output
carries 4 fF. A budget is the external delay that the neighbour may use,
counted from the mean arrival of the interface's clock at the block's
registers (the table of clocks). An input budget of 515 ps on cli_clk at SS
thus means that the data may arrive at the pin up to 169.6 + 515 = 684.6 ps
after the cli_clk edge at the pin.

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
the block's timing model meets setup by 62.7 ps (``exp_mfs`` at SS) and hold
by 59.0 ps (``axi_rdata[13]`` at FF) in functional mode, and hold by 33.8 ps
in shift mode (``make read-in``, run record Hand-off views and their
checks).

The reset bound of 1.0 ns runs from the pin to the reset synchronizers, and
the block uses part of it. The longest reset path inside the block is
675.9 ps at SS, from ``core_rst_n`` on the west edge to the line_clk reset
synchronizer at the east end. ``cli_rst_n`` and ``line_rst_n`` take 131.6 ps
and 134.5 ps. The chip's own reset paths must stay within the rest, about
320 ps for ``core_rst_n``. The timing models cannot carry this bound, because
a Liberty check counts from the clock arrival.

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
supply pin of its net and that every supply pin is crossed.

The sign-off's static IR drop is fed at exactly those crossings.
``scripts/ir_sources.py`` writes them from the final layout into
``signoff/oduxc.sources.toml``. Each of the 22 register-file macros is taken
at 3 mW and the cells at the activity of the workload run. The block drew
214 mW and dropped 1.84% of the supply (``signoff-9``, the layout of
``final-7``, which ``final-8`` repeats). Four slices draw about 856 mW.

The specification's 3% per rail covers the whole drop from the chip's bumps
to the cells, and the drops of the two grids add. We share it as 2.0% for the
block's grid, from the M8 crossings down, and 1.0% for the chip's grid, from
the bumps to the crossings, at the block's currents above. The block's
1.84% is within its share. The sign-off holds the block to the full 3% from
ideal sources at the crossings, so the 2.0% share is kept by this note and
the run records, not by the sign-off.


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

.. list-table:: Scan chains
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
* The clock insertion of core_clk and cfg_clk misses the specification, as
  stated under Clocks.
