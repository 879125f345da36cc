Valetudo-ODUXC slice integration notes
======================================

The slice is one flat block, ``oduxc``. The chip places it four times, one
slice for each ODU4 line port, each between its client framer cluster to the
north and its line framer to the south. These notes give what the chip must
provide to each slice and what it gets from it. The ports, their meaning and
their budgets are in the interface specification.

The layout figures below come from the layout run ``final-25``, built from
commit 1886ce0 in a clean clone with an empty build folder. Its timing and
clock figures are all read on sign-off's extraction, which is also the SPEF
of the hand-off. The clock figures come from its trunk report (``make
clock-report CLOCK_STAGE=final``), the express and ``cfg_phase`` timing and
the reset paths from ``make integration-figures``, the model figures from
``make model-check``, the pin map from its LEF abstract and the scan chains
from ``make scan-shift`` on its netlist, all on ``final-25``. The sign-off
timing, power and IR-drop figures come from ``signoff-17``, the release's
sign-off run, which ran on the same DEF (7a708458).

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

.. list-table:: Pin map (final-25)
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
     - 24.588 um
     - 153.132 um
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

The clock pins are ``core_clk`` at 53.964 um and ``scan_clk`` at 9.324 um on
the west edge, ``cli_clk`` at 66.540 um on the north edge, and ``line_clk``
at 281.388 um on the south edge (the LEF abstract of ``final-25``). Each
interface keeps to the span of its edge that the floorplan gives it, from
0.10 to 0.90 of the west edge for configuration, 0.05 to 0.10 for scan, 0.02
to 0.48 of the north edge for the client side, 0.33 to 0.52 of the south
edge for express and 0.74 to 0.98 for the line side. Within its span each
pin is placed by the floorplan stage from the netlist, so the positions can
change with each synthesis, and a pin map holds only for the abstract that
it was read from.

The 1.1 GHz grade's abstract (``final-fast-2``) has the same edges, layers,
pin counts and spans, except that its client pins run from 25.068 to
151.116 um. Its clock pins are ``core_clk`` at 30.348 um, ``scan_clk`` at
8.940 um, ``cli_clk`` at 71.436 um and ``line_clk`` at 281.388 um.


Clocks
------

The chip drives four clocks into each slice, and the block makes cfg_clk
itself. Insertion is the latest arrival at any register or macro clock pin,
and skew the spread of arrivals in one tree. Both come from the clock
report, which drives each clock pin with ``BUFx2_ASAP7_75t_R``, on sign-off's
extraction. The port budgets count from the mean arrival at the block's
registers, taken midway between early and late, without the driver. The
header of each corner's boundary constraints gives these mean arrivals.

.. list-table:: Clock arrivals at SS (final-25)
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
     - 348.0 ps
     - 42.3 ps
     - 350 ps
     - 80 ps
   * - ``cfg_clk``
     - core_clk / 2 in the block
     - 2.000 ns
     - 341.1 ps
     - 12.0 ps
     - 420 ps
     - 80 ps
   * - ``cli_clk``
     - Client framer cluster
     - 1.142857 ns
     - 137.5 ps
     - 6.0 ps
     - 350 ps
     - 80 ps
   * - ``line_clk``
     - Line transmit PLL
     - 1.176471 ns
     - 146.3 ps
     - 6.1 ps
     - 350 ps
     - 80 ps

At FF core_clk's insertion is 249.9 ps. The other clocks' figures at FF, and
scan_clk's (10 ns, from the tester in shift mode only), are in the trunk
reports of the hand-off and are not repeated here.

On ``final-25`` every clock meets its insertion and skew targets at SS.
core_clk's latest leaf, a register of the egress FIFO's label array
(``u_egress_fifo.labels[56][3]``) below the ungated cell
``clock_gate_free_node4_1`` at node 4, sees 348.0 ps, within the
specification's 350 ps. The total meets with little to spare. Of the
budget's parts at SS the largest gate cell (43.3 ps against 31 ps,
``clock_gate_free_node4_1``) and the largest local tree (120.7 ps against
85 ps, below ``clock_gate_free_node4_2``) are over their rows, and 2.0 ps of
the 14 ps margin is left. The port buffer and scan mux (47.1 ps against
50 ps) and the trunk (168.2 ps against 170 ps) are within theirs. A chip
that balances its own trees to the block must allow for 348.0 ps, and a
weaker driver or a slower edge at the pin than the stated
``BUFx2_ASAP7_75t_R`` adds to it. cfg_clk's insertion of 341.1 ps is well
within its 420 ps. cli_clk and line_clk are asynchronous to core_clk and to
each other, and the block synchronizes every crossing, so the chip has no
phase to keep between them.

The timing models count insertion from an ideal edge at the clock pin. A
model has one clock pin for core_clk and none for cfg_clk, because cfg_clk
is divided from core_clk inside the block. cfg_clk's registers, the AXI
registers among them, are therefore sinks of the core_clk pin, and the model
gives that pin the latest arrival at any of its sinks, of either clock. On
``final-25`` that is core_clk's own latest sink. The functional model at SS
gives the pin a late insertion of 338.8 ps, where cfg_clk's latest sink is
at 331.9 ps, and at FF 245.6 ps against 217.7 ps. The SS figure lies below
the trunk report's 348.0 ps. In the 1.1 GHz grade (``final-fast-2``)
cfg_clk's sinks are the later ones at SS, 360.8 ps against core_clk's
337.2 ps, so a top that compares the models of the two grades, or of two
layouts, may see the pin's figure come from the other clock. We leave the
figure as the model writes it, because it is the true latest arrival behind
the pin, and a top that needs cfg_clk's own insertion takes it from the
table above. ``make model-check`` prints the model's figure next to flat
timing's latest sink of core_clk and of cfg_clk, and fails when the figure
is not the later of the two.

core_clk runs from its pin through the port buffer and scan mux to a trunk
along the block's length. A buffer at the root drives the wire to the
centre, a BUFx16f buffer there drives the quarter points, and a BUFx16f at
each quarter point drives two nodes at the eighth points of the core's
width. At each node the sinks of a region in the node's quarter are cut into
parts of about 500 sinks that stand close together, and each part has an
ICGx4 gate cell of its own at the node. The ungated sinks hang on cells of
the same kind with their enable tied high. All cells of a region take the
same enable. Below each gate cell a root buffer beside the cell drives leaf
buffers over groups of about 32 sinks. Leaf buffers more than 35 um from
that root buffer may get a second root buffer among them, fed by the gate
cell. ``final-25`` has 39 ICGx4 gate cells, and the trunk reaches them
between 203.9 and 215.3 ps at SS, within 11.4 ps of each other against the
specification's 20 ps. The cells of node 4 are reached first.

Each part is padded with BUFx2 cells below its gate cell to meet the latest
leaf. The clock ECO stage (``make clock-eco``) sets these pads again on the
routed clock from sign-off's extraction. On ``final-25`` it first found the
ungated branch ``clock_gate_free_node4_1``, which carries no pad, at
351.9 ps, past the 350 ps limit. It cut the leaf buffers on that branch's
second root buffer into groups of 21 and 11, each with a root buffer of its
own at its centre (``clock_local_clock_gate_free_node4_1_far`` and
``clock_local_clock_gate_free_node4_1_far_2``). It then took one pad off
each of 26 padded branches, against a goal of 348.0 ps, the latest leaf of
the branches without a pad. The trunk report of the hand-off lists each
branch's pads and arrivals before and after.

The table below is from ``final-25``'s trunk report on sign-off's
extraction, which is in the hand-off. All figures are in ps at SS from the
core_clk pin. Trunk is the arrival at the cell's clock pin and gate the
arrival at its output, and the leaf columns give the earliest and latest
register or macro clock pin below it.

.. list-table:: Gate cells on the core_clk trunk (final-25)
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
   * - ``clock_gate_g1_node1_2``
     - G1
     - 1
     - 398
     - 212.1
     - 236.1
     - 327.4
     - 341.3
     - 205.2
   * - ``clock_gate_g1_node1_3``
     - G1
     - 1
     - 399
     - 211.3
     - 249.0
     - 314.2
     - 338.7
     - 205.1
   * - ``u_g1_gate.u_icg``
     - G1
     - 1
     - 398
     - 211.5
     - 239.3
     - 307.4
     - 332.4
     - 205.1
   * - ``clock_gate_g2_node1_1``
     - G2
     - 1
     - 418
     - 212.3
     - 236.3
     - 338.2
     - 342.1
     - 237.5
   * - ``clock_gate_g2_node1_2``
     - G2
     - 1
     - 418
     - 210.6
     - 234.5
     - 331.5
     - 335.2
     - 237.5
   * - ``clock_gate_g2_node1_3``
     - G2
     - 1
     - 418
     - 212.4
     - 236.4
     - 342.6
     - 346.1
     - 237.5
   * - ``clock_gate_g2_node1_4``
     - G2
     - 1
     - 418
     - 210.2
     - 234.1
     - 328.7
     - 340.1
     - 237.8
   * - ``clock_gate_g2_node1_5``
     - G2
     - 1
     - 418
     - 212.4
     - 236.5
     - 321.1
     - 332.3
     - 237.5
   * - ``clock_gate_g2_node1_6``
     - G2
     - 1
     - 419
     - 209.9
     - 233.8
     - 322.4
     - 336.7
     - 238.1
   * - ``clock_gate_free_node1_1``
     - Ungated
     - 1
     - 5
     - 211.7
     - 235.7
     - 337.8
     - 338.1
     - tied high
   * - ``clock_gate_g1_node2_1``
     - G1
     - 2
     - 374
     - 214.4
     - 243.5
     - 312.6
     - 333.5
     - 265.3
   * - ``clock_gate_g1_node2_2``
     - G1
     - 2
     - 375
     - 213.8
     - 251.2
     - 313.3
     - 334.5
     - 258.8
   * - ``clock_gate_g1_node2_3``
     - G1
     - 2
     - 375
     - 214.6
     - 243.2
     - 305.7
     - 327.6
     - 386.3
   * - ``clock_gate_g2_node2_2``
     - G2
     - 2
     - 461
     - 214.8
     - 239.1
     - 327.6
     - 336.6
     - 409.7
   * - ``clock_gate_g2_node2_3``
     - G2
     - 2
     - 460
     - 212.7
     - 241.4
     - 322.6
     - 328.5
     - 354.0
   * - ``clock_gate_g2_node2_4``
     - G2
     - 2
     - 461
     - 215.1
     - 239.4
     - 335.4
     - 340.1
     - 410.1
   * - ``clock_gate_g2_node2_5``
     - G2
     - 2
     - 460
     - 212.4
     - 236.5
     - 321.8
     - 341.4
     - 353.5
   * - ``clock_gate_g2_node2_6``
     - G2
     - 2
     - 461
     - 215.2
     - 239.5
     - 328.2
     - 337.3
     - 410.5
   * - ``clock_gate_g2_node2_7``
     - G2
     - 2
     - 461
     - 211.7
     - 235.8
     - 337.8
     - 343.1
     - 353.0
   * - ``clock_gate_g2_node2_8``
     - G2
     - 2
     - 461
     - 215.3
     - 239.6
     - 340.2
     - 347.2
     - 410.7
   * - ``u_g2_gate.u_icg``
     - G2
     - 2
     - 460
     - 213.9
     - 251.4
     - 317.7
     - 339.4
     - 408.7
   * - ``clock_gate_g3_node2_1``
     - G3
     - 2
     - 46
     - 211.2
     - 235.1
     - 330.3
     - 332.1
     - 386.5
   * - ``clock_gate_free_node2_1``
     - Ungated
     - 2
     - 19
     - 214.1
     - 238.3
     - 332.1
     - 335.6
     - tied high
   * - ``clock_gate_g1_node3_1``
     - G1
     - 3
     - 21
     - 207.2
     - 230.4
     - 332.8
     - 336.5
     - 542.0
   * - ``clock_gate_g2_node3_1``
     - G2
     - 3
     - 417
     - 207.9
     - 236.5
     - 314.7
     - 328.6
     - 537.1
   * - ``clock_gate_g2_node3_2``
     - G2
     - 3
     - 417
     - 206.6
     - 229.6
     - 335.1
     - 340.0
     - 574.2
   * - ``clock_gate_g2_node3_3``
     - G2
     - 3
     - 418
     - 208.1
     - 231.4
     - 341.5
     - 347.5
     - 537.1
   * - ``clock_gate_g2_node3_4``
     - G2
     - 3
     - 417
     - 206.3
     - 229.3
     - 324.4
     - 336.8
     - 574.5
   * - ``clock_gate_g2_node3_5``
     - G2
     - 3
     - 418
     - 208.2
     - 231.5
     - 323.4
     - 332.0
     - 458.7
   * - ``clock_gate_g2_node3_6``
     - G2
     - 3
     - 418
     - 206.0
     - 229.0
     - 324.2
     - 340.9
     - 574.6
   * - ``clock_gate_g3_node3_1``
     - G3
     - 3
     - 108
     - 208.3
     - 231.6
     - 329.0
     - 345.0
     - 525.7
   * - ``clock_gate_free_node3_1``
     - Ungated
     - 3
     - 111
     - 207.5
     - 242.8
     - 308.2
     - 330.4
     - tied high
   * - ``clock_gate_g1_node4_1``
     - G1
     - 4
     - 266
     - 204.1
     - 226.7
     - 324.4
     - 341.7
     - 648.6
   * - ``clock_gate_g1_node4_2``
     - G1
     - 4
     - 267
     - 204.6
     - 227.3
     - 331.9
     - 336.1
     - 648.6
   * - ``clock_gate_g2_node4_1``
     - G2
     - 4
     - 336
     - 203.9
     - 226.6
     - 326.9
     - 332.1
     - 572.3
   * - ``clock_gate_g2_node4_2``
     - G2
     - 4
     - 337
     - 204.6
     - 227.4
     - 329.8
     - 341.3
     - 572.3
   * - ``u_g3_gate.u_icg``
     - G3
     - 4
     - 280
     - 204.0
     - 226.7
     - 319.3
     - 335.6
     - 649.6
   * - ``clock_gate_free_node4_1``
     - Ungated
     - 4
     - 499
     - 204.2
     - 247.5
     - 321.6
     - 348.0
     - tied high
   * - ``clock_gate_free_node4_2``
     - Ungated
     - 4
     - 500
     - 204.4
     - 227.1
     - 343.3
     - 347.8
     - tied high

The nodes hold 3,709, 4,874, 2,745 and 2,485 sinks from west to east,
13,813 in all. Every enable meets timing at its own gate cell's arrival with
no timing exception. The least enable slack is 205.1 ps, at G1's cells of
node 1.

The express stream is timed against the south neighbour's own core_clk tree.
Its budget counts from core_clk's mean arrival, but the 137 express input
registers themselves sit on G3's cells at nodes 2 and 3, and get core_clk at
330.3 to 345.0 ps at SS (latest) and 197.7 to 209.4 ps at FF (earliest), in
flat timing of ``final-25`` from a pin driven by ``BUFx2_ASAP7_75t_R``. The
neighbour's tree must be balanced to this arrival. At SS it stays below the
350 ps that the specification assumed. The timing models carry it in the
express inputs' setup and hold arcs.

cfg_clk is not a pin. It rises on every second core_clk edge, and
``cfg_phase`` is high in the core_clk cycle that ends on such an edge. The
AXI master runs on core_clk, aligns its transfers to ``cfg_phase``, and has
two core_clk cycles for each AXI path. The models relate the AXI ports to
core_clk, and the boundary constraints give those paths the two cycles.
In flat timing of ``final-25`` ``cfg_phase`` leaves the block 551.3 ps after
a core_clk edge at the pin at SS (late) and 285.2 ps after it at FF (early),
into 4 fF.

In shift mode scan_clk passes the clock muxes at the roots of all four
trees. The shift-mode trunk reports of ``final-25`` give its skew tree by
tree. At SS the core tree has both the largest skew, 42.3 ps, and the latest
leaf, at 389.5 ps. The specification sets scan_clk no insertion target.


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
the block's timing model meets setup by 120.2 ps (``exp_data[72]`` at SS)
and hold by 27.4 ps (``cli_in_valid`` at FF) in functional mode, and hold
by 26.6 ps (``scan_in[4]`` at FF) in shift mode (``make read-in`` on the
views of ``final-25``). A chip that adds
skew on a clock's way to the block takes it from these margins.

On ``final-25`` the sign-off's least setup is 59.1 ps (func mode, SS), into
the mapper's constants (from ``u_axi_regs.job_client[0]`` to
``u_mapper.u_constants.cm_sent[7][5]``), and its least hold is 5.5 ps at FF
in both modes, from ``u_switch.out_data[46]`` to the write data of the egress
FIFO's first macro. No port path is the least (``signoff-17``).

The reset bound of 1.0 ns runs from the pin to the reset synchronizers, and
the block uses part of it. The longest reset path inside the block is
755.1 ps at SS (380.7 ps at FF), from ``core_rst_n`` on the west edge to the
line_clk reset synchronizers at the east end. ``cli_rst_n`` takes 225.6 ps
and ``line_rst_n`` 208.2 ps (``final-25``, flat timing from the pin at SS,
``make integration-figures``). The chip's own reset paths must stay within
the rest, which for ``core_rst_n`` is what the 755.1 ps above leave of the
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
``final-25``'s abstract.

The sign-off's static IR drop is fed at exactly those crossings.
``scripts/ir_sources.py`` writes them from the final layout into
``signoff/oduxc.sources.toml``. Each of the 22 register-file macros is taken
at 3 mW and the cells at the activity of the workload run. The block drew
218.3 mW, 181.9 mW of it in the macros and 12.9 mW in the clock network,
and dropped 1.59% of the supply on VDD and 1.84% on VSS, both at the egress
FIFO's first macro (``signoff-17``). Four slices draw about 873 mW.

The specification's 3% per rail covers the whole drop from the chip's bumps
to the cells, and the drops of the two grids add. We share it as 2.0% for the
block's grid, from the M8 crossings down, and 1.0% for the chip's grid, from
the bumps to the crossings, at the block's currents above. The block's 1.84%
(``signoff-17``) is within its share. The sign-off holds the block to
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

.. list-table:: Scan chains (final-25)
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
     - 2,754 each
     - true
   * - 6
     - core_clk
     - 2,752
     - true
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
``final-25`` in these notes are read on it. No figure here comes from the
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
against 165.1 ps). With the settings, every model of ``final-25`` and of
``final-fast-2`` passes the check (run record "Timing as sign-off reads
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
  miss on ``final-25`` (``signoff-17``). Neither the kit's libraries nor the
  constraints set a fanout limit, so the fanout check has nothing to test.
* core_clk's insertion at SS meets the specification's 350 ps on
  ``final-25``, with 348.0 ps. The block is still not signed off:
  ``signoff-17`` gave SIGNOFF OPEN with the mutant score open on its pending
  row (25 of 30 mutants caught, against at least 85%). The grade's run
  ``signoff-fast-3`` is in the section on the speed grade.

Speed grade at 1.1 GHz
----------------------

The slice also comes as ``oduxc_fast``, the same RTL, outline, floorplan
and trunk hardened with core_clk at 909.091 ps and cfg_clk at
1,818.182 ps, for chips whose core clock runs at 1.1 GHz. ``make GRADE=fast
handoff`` fills ``build/fast/handoff`` with its GDS, LEF, netlist, SPEF,
constraints at the grade's period, timing models of both modes at SS and FF
and trunk report, and its views are committed under ``views/fast``. Every
other figure of these notes that is given in ps holds for the grade as
well: the port budgets, the uncertainties and the insertion limits. The
grade's pin map is its own (section Pins). The crossings and the reset bound
are one core period, 909.091 ps.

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
     - 1.1 GHz, ``final-fast-2``
     - 1.0 GHz, ``final-25``
   * - core_clk insertion
     - 346.1 ps
     - 348.0 ps
   * - cfg_clk insertion
     - 369.7 ps
     - 341.1 ps
   * - Express port registers after the mean
     - up to 29.7 ps, limit 45.5 ps
     - up to 36.5 ps, limit 50 ps
   * - Read-in, worst setup at the ports
     - +40.1 ps, ``exp_data[106]``
     - +120.2 ps, ``exp_data[72]``
   * - Least setup inside the block
     - +13.4 ps, express input
     - +60.1 ps, mapper's constants

The express inputs are the grade's tightest paths: the path inside the
block has 909.1 - 500 - 30 = 379 ps, and a chip that adds skew at the
express port, or delay beyond the 500 ps budget, must recheck it. The
grade's sign-off run ``signoff-fast-3`` reads setup +12.7 ps at
``exp_data[106]`` and hold +5.2 ps, 232.1 mW on the workload run, and IR
drop of 1.64% on VDD and 1.89% on VSS. It gave SIGNOFF OPEN with the bench,
gatesim, coverage and mutant groups open on the bench's ``reset_sweep``
window at 909 ps.

