Hand-off views and their checks
===============================

Run ``final-8``: ``make final`` at commit 5828c62 with the hand-off changes
applied, then ``make clock-report CLOCK_STAGE=final``, ``make handoff
RUN=final-8``, ``make views`` and the checks ``lef-check``, ``model-check``
and ``read-in`` with their bad cases, on 4 threads. The layout is the one of
``final-7``: the routed database, its SPEF and netlist are the ones that the
flow rebuilt from the same scripts, and the clock report gives the same
figures (core_clk 513.3 ps and cfg_clk 487.2 ps of insertion at SS).

Before this run the timing views stayed in ``build/final``, and the only
constraints beside them were those of the flat netlist, whose port budgets
name reference pins inside the block. A top that holds the block as a
Liberty model cannot read those.

=============================== ====================================== ==========================================
Item                            Before                                 final-8
=============================== ====================================== ==========================================
Hand-off folder                 none                                   ``build/handoff``, 18 files and a manifest
Constraints for the top         flat only, with inner reference pins   one boundary file per mode and corner
Generator in the views          the layout tool's stamp                ``flow/views.tcl``, ``flow/final.tcl``
Committed views                 none                                   ``views/``, 5 of 5 equal in ``rebuilt``
Checks                          none                                   LEF, models against flat timing, read-in
=============================== ====================================== ==========================================

The folder
----------

``make handoff`` copies the views of ``build/final`` and the four clock
reports, and writes the manifest, whose rows read like these::

    Commit: 5828c62-dirty (git describe)
    Run: final-8, the layout in build/final that every file below comes from

    File                 Mode   Corner     Commit         Run        SHA-256
    oduxc.spef           -      slow,fast  5828c62-dirty  final-8    6dcbaec2b1a2d772
    oduxc.func_slow.lib  func   slow       5828c62-dirty  final-8    a4801e74d12fd260
    oduxc.func_slow.sdc  func   slow       5828c62-dirty  final-8    4a87b440ef4d269e

The kit's extraction rules (``rcx_patterns.rules`` of the platform) hold one
model, ``DensityModel 0``, and the layout tool's extraction takes no corner,
so the slow and the fast corner read the same SPEF. ``make handoff`` stops if
the rules ever hold more than one model. The SPEF and the netlist that the
changed final step wrote are byte for byte those of the build that it
started from.

Timing models
-------------

``make model-check`` times the routed block flat on its extracted wires, in
each mode and corner, and compares every arc of the model: each input's setup
and hold against its capturing clock's edge at the clock pin, each output's
clock to output, and each clock's earliest and latest sink. It fails on a
difference above 2% or 5 ps, whichever is larger, and on any arc that is in
one of the two but not in the other.

=========== ======== =============== ============= ============================
Mode        Corner   Arcs compared   Largest       Without an arc in this mode
=========== ======== =============== ============= ============================
func        SS       2,061           4.3 ps        32 ports
func        FF       2,061           2.5 ps        32 ports
shift       SS       2,101           7.4 ps        25 ports
shift       FF       2,101           3.9 ps        25 ports
=========== ======== =============== ============= ============================

All four pass. Only ``line_ready``'s arcs differ by 2 ps or more (10 arcs,
1.6 to 7.4 ps), and the model is the more pessimistic on each. The ports
without an arc are the inputs that the block does not read (``axi_wstrb``,
the low address bits and ``axi_wdata[29:15]``), ``scan_clk`` and the
``scan_out`` bits in functional mode, and ``cli_clk`` and ``line_clk`` in
shift mode, each of which flat timing also leaves without a path. The
resets, and the ``scan_in`` bits in functional mode, have setup or recovery
and no hold in both, as asynchronous inputs should.

The first comparison disagreed on every output. For ``axi_arready`` at SS the
model read 751.1 ps and flat timing 788.6 ps, a ratio of 1.05. The models'
delay arcs (clock to output and clock tree) carry no derate, while their
setup and hold checks do, so a top that derates the block as it derates any
cell gets the block's own figures. The check therefore derates the delay
arcs by the factors that the boundary constraints set, and the integration
notes tell the chip to apply them. The models' insertion of core_clk is
508.0 ps at SS, where the clock report reads 513.3 ps. The 5.3 ps are the
clock report's ``BUFx2_ASAP7_75t_R`` driver, which the views leave out.

Boundary constraints
--------------------

``flow/views.tcl`` now writes a boundary file beside each model. It replaces
each budget's reference pin by the mean clock arrival at that corner (core_clk
450.4 ps at SS and 289.2 ps at FF) and cfg_clk by a virtual clock on
core_clk's edges, with two core_clk cycles on the AXI paths. A line that
would still name an inner pin stops the step.

LEF
---

``make lef-check`` reads the abstract in the layout tool::

    LEF check of build/handoff/oduxc.lef: oduxc, 380.160 x 95.040 um
    PASS pin_edges        556 signal pins on their interface's edge and span
    PASS pin_layers       west and east pins on M4, north and south pins on M5
    PASS obstructions     outline blocked on M1 to M7
    PASS supply_pins      on M7 at the crossings of signoff/oduxc.sources.toml: VDD 35 stripes, 175 crossings; VSS 35 stripes, 140 crossings

Read-in
-------

``make read-in`` works from ``build/handoff`` and the kit alone. It reads the
LEF and the model into the layout tool and its timer, writes a small top
with a ``BUFx2_ASAP7_75t_R`` on every input, places the block R0 with each
driver beside its pin, and applies the boundary constraints. Functional mode
at SS printed::

    pins: 556 signal pins in the LEF, 556 in the model, 0 unconnected; supply pins VDD VSS
      34 without a timing path in this mode
     317 inputs with setup and hold
     191 outputs with clock to output
       3 clocks with their insertion
      11 asynchronous inputs, setup or recovery only
    worst setup slack at the ports 62.7 ps, exp_mfs to block/exp_mfs
    worst hold slack at the ports 137.8 ps, block/axi_rdata[6] to axi_rdata[6]
    PASS read-in, mode func, corner slow

=========== ======== =============== ============== ========================
Mode        Corner   Worst setup     Worst hold     Result
=========== ======== =============== ============== ========================
func        SS       62.7 ps         137.8 ps       PASS
func        FF       277.5 ps        59.0 ps        PASS
shift       SS       1,277.5 ps      90.8 ps        PASS
shift       FF       1,223.2 ps      33.8 ps        PASS
=========== ======== =============== ============== ========================

The 34 ports without a path in functional mode are the 32 above and the two
mode pins, which the constraints hold.

Bad cases
---------

Each check refused its case under ``tests/cases``::

    FAIL pin_layers       west and east pins on M4, north and south pins on M5; wrong: {core_clk on M3}
    FAIL exp_valid setup rise core_clk rise       model -142.2 ps, flat -162.2 ps, off by 20.0 ps (allowed 5.0)
    FAIL output cfg_phase is not timed late and early: no clock to output arc in the model

What failed or was not checked
------------------------------

``make clock-report`` still fails core_clk's and cfg_clk's insertion, as the
pending list says, and its reports go into the hand-off as they are.
``make handoff`` refuses to run without a run name and stops without a trunk
report. The model check compares each arc at one point only (no slew, 4 fF),
so a change elsewhere in a table would pass it. The reset bound of 1.0 ns
cannot be carried by a model. The small top was placed but not routed, and
no chip-level DRC, LVS or IR drop was run. The register-file macros have
typical-only views, so every arc through them is an estimate.
