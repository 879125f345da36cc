Valetudo-ODUXC slice integration notes
======================================

The slice is one flat block, ``oduxc``. The chip places it four times, one
slice for each ODU4 line port, each between its client framer cluster to the
north and its line framer to the south. These notes give what the chip must
provide to each slice and what it gets from it. The ports, their meaning and
their budgets are in the interface specification.

The layout figures below come from the layout run ``final-23``, which the
release's sign-off run ``signoff-15`` rebuilt from a clean clone of commit
159ada0 (its hand-off manifest names that run). Its timing and clock figures are all read on sign-off's
extraction, which is also the SPEF of the hand-off. The clock figures come
from its trunk report (``make clock-report CLOCK_STAGE=final``), the
express and ``cfg_phase`` timing and the reset paths from ``make
integration-figures``, and the model figures from ``make model-check``, all
on ``final-23``. The pin map is read from the LEF abstract of ``final-23``.
The scan chains were last listed on ``final-18``, and ``final-23``'s
placement stage gives the same chain lengths. The power and IR-drop
figures come from ``signoff-15``.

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

.. list-table:: Pin map (final-23)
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
     - 25.644 um
     - 182.412 um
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

The clock pins are ``core_clk`` at 60.972 um and ``scan_clk`` at 9.324 um on
the west edge, ``cli_clk`` at 79.596 um on the north edge, and ``line_clk``
at 281.388 um on the south edge (the LEF abstract of ``final-23``). The
floorplan did not change after ``final-22``, and ``final-23``'s spans and
clock pins are those of ``final-22``. The client pins and the
``core_clk``, ``scan_clk`` and ``cli_clk`` pins moved with ``final-22``'s
floorplan (``final-18`` had the client pins from 25.740 to 170.124 um,
``core_clk`` at 54.636 um, ``scan_clk`` at 8.556 um and ``cli_clk`` at
65.004 um), so a pin map taken from a layout before ``final-22`` does not
hold. Each interface keeps to the span of its edge that the floorplan gives
it, from 0.10 to 0.90 of the west edge for configuration, 0.05 to 0.10 for
scan, 0.02 to 0.48 of the north edge for the client side, 0.33 to 0.52 of
the south edge for express and 0.74 to 0.98 for the line side.


Clocks
------

The chip drives four clocks into each slice, and the block makes cfg_clk
itself. Insertion is the latest arrival at any register or macro clock pin,
and skew the spread of arrivals in one tree. Both come from the clock
report, which drives each clock pin with ``BUFx2_ASAP7_75t_R``, on sign-off's
extraction. The port budgets count from the mean arrival at the block's
registers, taken midway between early and late, without the driver. The
header of each corner's boundary constraints gives these mean arrivals.

.. list-table:: Clock arrivals at SS (final-23)
   :header-rows: 1
   :widths: 13 25 12 13 11 13 13

   * - Clock
     - Source
     - Period
     - Insertion
     - Skew
     - Insertion target
     - Skew target
   * - ``core_clk``
     - Chip PLL
     - 1.000 ns
     - 342.0 ps
     - 44.8 ps
     - 350 ps
     - 80 ps
   * - ``cfg_clk``
     - core_clk / 2 in the block
     - 2.000 ns
     - 334.5 ps
     - 14.2 ps
     - 420 ps
     - 80 ps
   * - ``cli_clk``
     - Client framer cluster
     - 1.142857 ns
     - 186.4 ps
     - 11.3 ps
     - 350 ps
     - 80 ps
   * - ``line_clk``
     - Line transmit PLL
     - 1.176471 ns
     - 146.8 ps
     - 5.9 ps
     - 350 ps
     - 80 ps

At FF core_clk's insertion is 245.5 ps. The other clocks' figures at FF, and
scan_clk's (10 ns, from the tester in shift mode only), are in the trunk
reports of the hand-off and are not repeated here.

On ``final-23`` every clock meets its insertion and skew targets at SS.
core_clk's latest leaf, a register of the elastic buffers
(``u_elastic_buffer.fill[37][12]``) below G1's cell
``clock_gate_g1_node2_3`` at node 2, sees 342.0 ps, within the
specification's 350 ps. ``final-22`` missed the target with 380.5 ps, and
that miss is no longer on the block's pending list (run record core_clk
trunk, section Release 1.3). The total meets with little to spare. Of the
budget's parts at SS the largest gate cell (37.2 ps against 31 ps) and the
largest local tree (112.5 ps against 85 ps) are over their rows, and 8.0 ps
of the 14 ps margin is left. A chip that balances its own trees to the
block must allow for 342.0 ps, and a weaker driver or a slower edge at the
pin than the stated ``BUFx2_ASAP7_75t_R`` adds to it. cfg_clk's insertion
of 334.5 ps is well within its 420 ps. cli_clk and line_clk are
asynchronous to core_clk and to each other, and the block synchronizes
every crossing, so the chip has no phase to keep between them.

The timing models count insertion from an ideal edge at the clock pin. A
model has one clock pin for core_clk and none for cfg_clk, because cfg_clk
is divided from core_clk inside the block. cfg_clk's registers, the AXI
registers among them, are therefore sinks of the core_clk pin, and the
model gives that pin the latest arrival at any of its sinks, of either
clock. On ``final-23`` that is core_clk's own latest sink. The functional
model at SS gives the pin a late insertion of 333.0 ps, where cfg_clk's
latest sink is at 325.3 ps, and at FF 241.2 ps against 218.5 ps. The SS
figure lies below the trunk report's 342.0 ps. On ``final-18``
cfg_clk's sinks were the later ones, so a top that compares models of two
layouts may see the pin's figure come from the other clock. We leave the
figure as the model writes it, because it is the true latest arrival behind
the pin, and a top that needs cfg_clk's own insertion takes it from the
table above. ``make model-check`` prints the model's figure next to flat
timing's latest sink of core_clk and of cfg_clk, and fails when the figure
is not the later of the two.

core_clk runs from its pin through the port buffer and scan mux to a trunk
along the block's length. A buffer at the root drives the wire to the
centre, a BUFx16f buffer there drives the quarter points, and a BUFx16f at
each quarter point drives two nodes at the eighth points of the core's
width. Up to ``final-22`` the centre and quarter cells were clock
inverters. At each node the sinks of a region in the node's quarter are cut
into parts of about 500 sinks that stand close together, and each part has
an ICGx4 gate cell of its own at the node. The ungated sinks hang on cells of
the same kind with their enable tied high. All cells of a region take the
same enable. Below each gate cell a root buffer beside the cell drives leaf
buffers over groups of about 32 sinks. Leaf buffers more than 35 um from
that root buffer may get a second root buffer among them, fed by the gate
cell. ``final-23`` has 37 ICGx4 gate cells, as ``final-22`` had, and the
trunk reaches them between 205.9 and 217.3 ps at SS, within 11.4 ps of each
other against the specification's 20 ps. The cells of node 4 are reached
first.

Each part is padded with BUFx2 cells below its gate cell to meet the latest
leaf. The clock ECO stage (``make clock-eco``) sets these pads again on the
routed clock from sign-off's extraction. On ``final-23`` it took one pad
off each of nine padded branches, against a goal of 342.0 ps, the latest
leaf of the branches without a pad. The trunk report of the hand-off lists
each branch's pads and arrivals before and after.

The table below is from ``final-23``'s trunk report on sign-off's
extraction, which is in the hand-off. All figures are in ps at SS from the
core_clk pin. Trunk is the arrival at the cell's clock pin and gate the
arrival at its output, and the leaf columns give the earliest and latest
register or macro clock pin below it.

.. list-table:: Gate cells on the core_clk trunk (final-23)
   :header-rows: 1
   :widths: 28 9 7 8 9 9 10 10 10

   * - Cell
     - Region
     - Node
     - Sinks
     - Trunk
     - Gate
     - Leaf min
     - Leaf max
     - Enable slack
   * - ``clock_gate_g1_node1_1``
     - G1
     - 1
     - 469
     - 211.9
     - 247.0
     - 317.8
     - 338.0
     - 413.3
   * - ``clock_gate_g1_node1_2``
     - G1
     - 1
     - 470
     - 212.6
     - 249.6
     - 322.6
     - 334.9
     - 413.4
   * - ``clock_gate_g2_node1_1``
     - G2
     - 1
     - 458
     - 211.6
     - 239.7
     - 317.1
     - 326.0
     - 315.7
   * - ``clock_gate_g2_node1_2``
     - G2
     - 1
     - 459
     - 212.7
     - 240.4
     - 307.5
     - 322.4
     - 315.6
   * - ``clock_gate_g2_node1_3``
     - G2
     - 1
     - 459
     - 211.4
     - 235.0
     - 327.3
     - 333.6
     - 315.7
   * - ``clock_gate_g2_node1_4``
     - G2
     - 1
     - 458
     - 212.9
     - 236.7
     - 326.1
     - 335.6
     - 315.7
   * - ``clock_gate_g2_node1_5``
     - G2
     - 1
     - 459
     - 211.0
     - 234.6
     - 323.9
     - 332.1
     - 315.8
   * - ``clock_gate_g2_node1_6``
     - G2
     - 1
     - 459
     - 213.0
     - 240.6
     - 315.9
     - 330.0
     - 315.6
   * - ``clock_gate_free_node1_1``
     - Ungated
     - 1
     - 7
     - 212.3
     - 236.0
     - 328.6
     - 335.0
     - tied high
   * - ``clock_gate_g1_node2_2``
     - G1
     - 2
     - 431
     - 216.1
     - 245.8
     - 324.0
     - 332.4
     - 452.3
   * - ``clock_gate_g1_node2_3``
     - G1
     - 2
     - 432
     - 216.9
     - 254.1
     - 323.3
     - 342.0
     - 458.7
   * - ``u_g1_gate.u_icg``
     - G1
     - 2
     - 431
     - 216.6
     - 245.3
     - 322.7
     - 333.9
     - 455.6
   * - ``clock_gate_g2_node2_2``
     - G2
     - 2
     - 492
     - 217.1
     - 244.7
     - 314.6
     - 325.1
     - 445.4
   * - ``clock_gate_g2_node2_3``
     - G2
     - 2
     - 492
     - 214.4
     - 249.8
     - 314.0
     - 326.0
     - 435.7
   * - ``clock_gate_g2_node2_4``
     - G2
     - 2
     - 491
     - 217.2
     - 245.3
     - 323.2
     - 328.8
     - 447.0
   * - ``clock_gate_g2_node2_5``
     - G2
     - 2
     - 492
     - 214.0
     - 242.3
     - 318.7
     - 324.4
     - 434.0
   * - ``clock_gate_g2_node2_6``
     - G2
     - 2
     - 492
     - 217.2
     - 245.9
     - 317.2
     - 323.6
     - 448.0
   * - ``clock_gate_g2_node2_7``
     - G2
     - 2
     - 492
     - 213.5
     - 241.5
     - 329.4
     - 335.8
     - 432.6
   * - ``u_g2_gate.u_icg``
     - G2
     - 2
     - 491
     - 215.2
     - 243.5
     - 314.9
     - 335.9
     - 437.8
   * - ``clock_gate_g3_node2_1``
     - G3
     - 2
     - 46
     - 217.3
     - 241.5
     - 330.8
     - 332.8
     - 411.3
   * - ``clock_gate_free_node2_1``
     - Ungated
     - 2
     - 9
     - 216.3
     - 240.5
     - 331.7
     - 332.3
     - tied high
   * - ``clock_gate_g1_node3_1``
     - G1
     - 3
     - 13
     - 209.6
     - 232.8
     - 330.5
     - 337.8
     - 603.6
   * - ``clock_gate_g2_node3_1``
     - G2
     - 3
     - 448
     - 210.0
     - 238.0
     - 316.8
     - 331.3
     - 459.2
   * - ``clock_gate_g2_node3_2``
     - G2
     - 3
     - 448
     - 209.3
     - 238.6
     - 314.0
     - 322.3
     - 459.7
   * - ``clock_gate_g2_node3_3``
     - G2
     - 3
     - 448
     - 210.1
     - 238.3
     - 320.3
     - 326.2
     - 459.1
   * - ``clock_gate_g2_node3_4``
     - G2
     - 3
     - 448
     - 209.1
     - 232.1
     - 324.2
     - 339.2
     - 460.0
   * - ``clock_gate_g2_node3_5``
     - G2
     - 3
     - 448
     - 210.3
     - 233.5
     - 326.5
     - 336.2
     - 459.2
   * - ``clock_gate_g2_node3_6``
     - G2
     - 3
     - 449
     - 208.7
     - 231.7
     - 322.2
     - 336.7
     - 460.2
   * - ``clock_gate_g3_node3_1``
     - G3
     - 3
     - 97
     - 210.4
     - 233.7
     - 328.8
     - 340.2
     - 445.1
   * - ``clock_gate_free_node3_1``
     - Ungated
     - 3
     - 108
     - 209.8
     - 243.7
     - 309.9
     - 327.4
     - tied high
   * - ``clock_gate_g1_node4_1``
     - G1
     - 4
     - 313
     - 207.0
     - 240.0
     - 307.9
     - 322.8
     - 599.0
   * - ``clock_gate_g1_node4_2``
     - G1
     - 4
     - 314
     - 206.2
     - 228.8
     - 322.9
     - 326.7
     - 598.8
   * - ``clock_gate_g2_node4_1``
     - G2
     - 4
     - 489
     - 207.1
     - 243.3
     - 297.2
     - 334.9
     - 562.4
   * - ``u_g3_gate.u_icg``
     - G3
     - 4
     - 154
     - 205.9
     - 228.4
     - 319.6
     - 325.7
     - 598.7
   * - ``clock_gate_free_node4_1``
     - Ungated
     - 4
     - 336
     - 206.7
     - 233.5
     - 311.5
     - 333.7
     - tied high
   * - ``clock_gate_free_node4_2``
     - Ungated
     - 4
     - 337
     - 206.9
     - 229.5
     - 338.4
     - 341.9
     - tied high
   * - ``clock_gate_free_node4_3``
     - Ungated
     - 4
     - 337
     - 206.4
     - 228.9
     - 326.1
     - 329.9
     - tied high

The nodes hold 3,698, 4,791, 2,907 and 2,280 sinks from west to east,
13,676 in all. Every enable meets timing at its own gate cell's arrival with
no timing exception. The least enable slack is 315.6 ps, at G2's cells of
node 1.

The express stream is timed against the south neighbour's own core_clk tree.
Its budget counts from core_clk's mean arrival, but the 137 express input
registers themselves sit on G3's cells at nodes 2 and 3, and get core_clk at
328.8 to 340.2 ps at SS (latest) and 198.4 to 205.9 ps at FF (earliest), in
flat timing of ``final-23`` from a pin driven by ``BUFx2_ASAP7_75t_R``. The
neighbour's tree must be balanced to this arrival. At SS it stays below the
350 ps that the specification assumed. The timing models carry it in the
express inputs' setup and hold arcs.

cfg_clk is not a pin. It rises on every second core_clk edge, and
``cfg_phase`` is high in the core_clk cycle that ends on such an edge. The
AXI master runs on core_clk, aligns its transfers to ``cfg_phase``, and has
two core_clk cycles for each AXI path. The models relate the AXI ports to
core_clk, and the boundary constraints give those paths the two cycles.
In flat timing of ``final-23`` ``cfg_phase`` leaves the block 496.4 ps after
a core_clk edge at the pin at SS (late) and 263.0 ps after it at FF (early),
into 4 fF.

In shift mode scan_clk passes the clock muxes at the roots of all four
trees. The shift-mode trunk reports of ``final-23`` give its skew tree by
tree. At SS the core tree has both the largest skew, 44.8 ps, and the latest
leaf, at 370.5 ps. The specification sets scan_clk no insertion target.


Interfaces
----------

Every input is driven by ``BUFx2_ASAP7_75t_R``, clocks too, and every output
carries 4 fF. A budget is the external delay that the neighbour may use,
counted from the mean arrival of the interface's clock at the block's
registers. An input budget of 515 ps on cli_clk at SS thus means that the
data may arrive at the pin up to cli_clk's mean arrival plus 515 ps after
the cli_clk edge at the pin. The header of the SS boundary constraints gives
that mean arrival.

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
the block's timing model meets setup by 121.6 ps (``line_ready`` at SS)
and hold by 31.5 ps (``exp_data[36]`` at FF) in functional mode, and hold
by 23.2 ps (``scan_in[2]`` at FF) in shift mode (``make read-in`` on the
views of ``final-23``). A chip that adds
skew on a clock's way to the block takes it from these margins.

On ``final-22`` flat timing of the block left less at one of these ports:
sign-off's least hold was 5.0 ps in shift mode at FF, from ``scan_in[2]``
through two hold buffers to a scan flip-flop of the elastic buffers (run
``so-1``). On ``final-23`` the sign-off's least setup is 69.1 ps (func
mode, SS) and its least hold 5.1 ps at FF in both modes, both inside the
mapper's constants (hold from ``u_mapper.u_constants.step_divisor[44]`` to
``step_divisor[30]``), so no port path is the least (``signoff-15``).

The reset bound of 1.0 ns runs from the pin to the reset synchronizers, and
the block uses part of it. The longest reset path inside the block is
666.3 ps at SS (337.4 ps at FF), from ``core_rst_n`` on the west edge to the
line_clk reset synchronizers at the east end. ``cli_rst_n`` takes 72.3 ps
and ``line_rst_n`` 141.2 ps (``final-23``, flat timing from the pin at SS,
``make integration-figures``). The chip's own reset paths must stay within
the rest, which for ``core_rst_n`` is what the 666.3 ps above leave of the
1.0 ns. The timing models cannot carry this bound, because a Liberty check
counts from the clock arrival.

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
``final-23``'s abstract.

The sign-off's static IR drop is fed at exactly those crossings.
``scripts/ir_sources.py`` writes them from the final layout into
``signoff/oduxc.sources.toml``. Each of the 22 register-file macros is taken
at 3 mW and the cells at the activity of the workload run. The block drew
217.9 mW, 181.9 mW of it in the macros and 12.8 mW in the clock network,
and dropped 1.58% of the supply on VDD and 1.83% on VSS, both at the egress
FIFO's first macro (``signoff-15``). Four slices draw about 872 mW.

The specification's 3% per rail covers the whole drop from the chip's bumps
to the cells, and the drops of the two grids add. We share it as 2.0% for the
block's grid, from the M8 crossings down, and 1.0% for the chip's grid, from
the bumps to the crossings, at the block's currents above. The block's 1.83%
(``signoff-15``) is within its share. The sign-off holds the block to
the full 3% from ideal sources at the crossings, so the 2.0% share is kept
by this note and the run records, not by the sign-off.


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
     - Sign-off's extraction of the final layout, for both corners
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
for both. It is the extraction that sign-off makes (the open extractor with
the kit's rules and the platform's via resistances), and the final stage's
timing, the trunk reports, the models and the timing figures of
``final-23`` in these notes are read on it. No figure here comes from the
layout tool's own extraction.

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

The model writer and flat timing are both read with the timer settings of
the reporting sessions, which time each gate input alone as sign-off's
timer does. With the layout tool's default, which adds a term for inputs
that switch together, the shift model at SS of release 1.3 was stricter
than flat timing on three falling-input arcs (``line_ready`` setup 177.7
against 165.1 ps). With the settings, every model of ``final-23`` and of
``final-fast-1`` passes the check (run record "Timing as sign-off reads
it", section "Inputs that switch together").


Estimates and what was not checked
----------------------------------

* The register-file macros have typical-only views, derated by 10% inside the
  block at every corner. Every arc through them, and every figure in these
  notes that rests on them, is an estimate.
* The model check compares each arc at one point, with no slew at the pins
  and 4 fF on the outputs. Other entries of the tables are not compared.
* The reset bound of one core period (1.0 ns, or 909.091 ps in the 1.1 GHz
  grade) is not in the models. The chip must keep its part
  by its own constraint.
* The boundary constraints count budgets from the mean arrival at each
  corner, while the block's own constraints use the register nearest that
  mean. The two differ by a few picoseconds.
* The small top of ``make read-in`` places the block and its drivers but is
  not routed, and no chip-level DRC, LVS, timing or IR drop was run.
* The GDS has no metal fill, since the kit's platform defines none, and the
  register-file macros are empty in it.
* The block has no capture-mode constraints.
* The sign-off's electrical group finds no slew, capacitance or fanout
  miss on ``final-23`` (``signoff-15``). Neither the kit's libraries nor the constraints set a fanout
  limit, so the fanout check has nothing to test.
* core_clk's insertion at SS meets the specification's 350 ps on
  ``final-23``. The block is still not signed off: ``signoff-15`` gave
  SIGNOFF OPEN with the mutant score open on its pending row. Release 1.4's
  sign-off runs are named in the section on the speed grade.

Speed grade at 1.1 GHz
----------------------

The slice also comes as ``oduxc_fast``, the same RTL, outline, floorplan,
pins and trunk hardened with core_clk at 909.091 ps and cfg_clk at
1,818.182 ps, for chips whose core clock runs at 1.1 GHz. ``make GRADE=fast
handoff`` fills ``build/fast/handoff`` with its GDS, LEF, netlist, SPEF,
constraints at the grade's period, timing models of both modes at SS and FF
and trunk report, and its views are committed under ``views/fast``. Every
other figure of these notes that is given in ps holds for the grade as
well: the port budgets, the uncertainties, the insertion limits and the
pin map. The crossings and the reset bound are one core period,
909.091 ps.

Throughput per core cycle is unchanged, one slot-word a cycle, and the
capacity run gives 1000 slot-words per 1,000 core cycles in both grades.
The traffic per second does not grow with the core clock: the egress side
takes one slot-word per line_clk cycle, 850 million a second in both
grades, and the core waits for it. A chip should not plan on more client
traffic from the faster grade.

.. list-table:: The grade against the 1.0 GHz build, SS, sign-off's extraction
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 GHz, ``final-fast-1``
     - 1.0 GHz, ``final-23``
   * - core_clk insertion
     - 346.8 ps
     - 342.0 ps
   * - cfg_clk insertion
     - 344.7 ps
     - 334.5 ps
   * - Express port registers after the mean
     - up to 33.6 ps, limit 45.5 ps
     - up to 37.8 ps, limit 50 ps
   * - Read-in, worst setup at the ports
     - +36.4 ps, ``exp_data[69]``
     - +42.6 ps, ``exp_data[91]`` (``final-21``)
   * - Least setup inside the block
     - +9.8 ps, express input
     - +69.1 ps, mapper's constants

The express inputs are the grade's tightest paths: the path inside the
block has 909.1 - 500 - 30 = 379 ps, and a chip that adds skew at the
express port, or delay beyond the 500 ps budget, must recheck it.

