Valetudo-ODUXC slice integration notes
======================================

The slice is one flat block, placed four times on the chip between the
client framer cluster to the north and the line framer to the south. These
notes give what the chip needs from the block and what the block needs from
the chip. The ports and their budgets are in the interface specification.

Outline and pins
----------------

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

The core sits 1.08 um inside the die on every side. Signal pins are on M4
(west edge) and M5 (north and south edges). The east edge has no pins.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 25 20 55

   * - Interface
     - Edge
     - Span, as a share of the edge from the west or the south
   * - Configuration, ``core_clk``, ``core_rst_n``, ``cfg_phase``
     - West
     - 0.10 to 0.90
   * - Scan
     - West
     - 0.05 to 0.10
   * - Client stream and credits
     - North
     - 0.02 to 0.48
   * - Express stream
     - South
     - 0.33 to 0.52
   * - Line stream
     - South
     - 0.74 to 0.98

Power
-----

VDD and VSS are block pins on the M7 straps, which are 0.544 um wide and
run north-south in VDD and VSS pairs every 10.8 um. The block uses no layer
above M7. The chip feeds it from M8 straps that run east-west over the
block, 1.6 um wide, with VDD and VSS alternating every 10.8 um and the first
VDD strap centred 5.4 um above the die's south edge. Each crossing of an M8
strap with an M7 strap of the same net needs a via stack.

The sign-off's static IR drop is fed at exactly those crossings (175 for
VDD and 140 for VSS). ``scripts/ir_sources.py`` writes them from the final
layout into ``signoff/oduxc.sources.toml``. The block's limit is 3% per
rail, its share of the chip's drop.

Clocks
------

.. list-table:: Clock arrivals at the slow corner, on extracted wires (final-5)
   :header-rows: 1
   :widths: 20 25 20 35

   * - Clock
     - Insertion
     - Specification
     - Note
   * - ``core_clk``
     - 505.9 ps
     - 350 ps
     - Missed. The chip must allow for 156 ps more
   * - ``cfg_clk``
     - 484.6 ps
     - 420 ps
     - Follows core_clk's leaves, so the AXI ports see it this late
   * - ``cli_clk``
     - 180.4 ps
     - 350 ps
     -
   * - ``line_clk``
     - 174.1 ps
     - 350 ps
     -

The express stream is timed against the south neighbour's core_clk tree,
which is why core_clk's insertion has a cap. With 505.9 ps the express
inputs arrive at registers 156 ps later than the cap assumes. The port
budgets are counted from the mean clock arrival at the port registers, so
the neighbour's budget holds once its own tree is balanced to this
arrival. The chip-level timing must use the block's Liberty views below,
which carry the real arrivals.

``cfg_phase`` is a core_clk output that is high in the core cycle that ends
on a cfg_clk rising edge. The AXI master aligns its transfers to it.

Scan
----

Shift mode holds ``scan_mode`` and ``scan_en`` at 1. The clock muxes then
give scan_clk to all four trees, and the clock gates pass it. The eight
chains each lie inside one tree. ASAP7's scan flop has only an inverted
output, so a chain inverts its pattern once per flop.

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
final netlist.

Views
-----

``make final`` writes the hand-off views to ``build/final``.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``oduxc.gds``
     - Layout, with the kit's cells merged in
   * - ``oduxc.lef``
     - Abstract with pins and obstructions
   * - ``oduxc.v``
     - Netlist, without fill and tap cells
   * - ``oduxc.spef``
     - Extracted parasitics
   * - ``oduxc.func.sdc``, ``oduxc.shift.sdc``
     - Constraints of each mode
   * - ``oduxc.func_slow.lib`` and the three others
     - Timing views, one mode and corner each

Each timing view is written in a session of its own with one corner loaded,
from constraints without the ports' driving cell, which the view would
otherwise count into every arc. All figures on paths through the register
files are estimates, since the macros have typical views only.
