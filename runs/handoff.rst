Hand-off views and their checks
===============================

Run ``final-18`` is the layout of commit 86b72f6. Against ``final-17`` the
macros' clock pins on cli_clk, line_clk and cfg_clk are back on their own
trees and join each tree's nearest leaf (commit 8bbe700). The clone build of
``final-17`` had hung every macro clock pin on core_clk's branches, which
the sign-off's crossings check found in ``signoff-10``'s first attempt.
Global routing also holds back no tracks on M4 to M7 and may end one track
over the derated capacity on up to 200 edges (7a26e61, 86b72f6). The
core_clk trunk still carries 19 ICGx4 gate cells on its four nodes. ``make
final`` and ``make clock-report CLOCK_STAGE=final`` built its database, its
views and its four clock reports in a checkout whose sources are those of
86b72f6. On these we ran ``make handoff RUN=final-18``, then ``lef-check``,
``model-check`` and ``read-in`` with their ``-case`` targets, with
``THREADS=2`` under ``nice -n 10``. The model check's sessions still ran on
4 threads, because the flow's settings set the thread count in every session
that loads the design. ``make views`` was not run: the abstract and the four
models under ``views/`` are byte for byte those of ``final-18``.

The figures below replace those of ``final-17``. All four model checks, the
LEF check and all four read-ins pass, and each check still refuses its bad
case. Nearly every clock figure moved, since three trees gained their macros.
The clock report now misses core_clk's 350 ps insertion at SS by 11.4 ps
(361.4 ps), against 0.3 ps on ``final-17``, and the gate cells' trunk
arrivals spread over 10.0 ps instead of 1.4 ps. The final step's limit report
has no miss left.

======================================= ============================= =============================
Figure                                  final-17                      final-18
======================================= ============================= =============================
core_clk insertion, SS / FF             350.3 / 229.6 ps              361.4 / 239.5 ps
core_clk skew, SS / FF                  37.4 / 23.0 ps                45.1 / 31.9 ps
cfg_clk insertion, SS / FF              379.9 / 236.3 ps              377.7 / 235.3 ps
cli_clk insertion, SS / FF              212.1 / 137.2 ps              209.9 / 133.7 ps
line_clk insertion, SS / FF             143.3 / 90.1 ps               148.9 / 92.4 ps
scan_clk insertion, shift, SS / FF      392.1 / 258.5 ps              403.0 / 267.4 ps
Gate cells on the trunk                 19                            19
Spread of their trunk arrivals at SS    1.4 ps                        10.0 ps
core_clk mean arrival, SS / FF          294.5 / 194.7 ps              298.0 / 198.0 ps
cli_clk mean arrival, SS / FF           186.7 / 116.5 ps              189.4 / 118.8 ps
Express registers' core_clk arrival, SS 324.8 to 331.3 ps             326.5 to 342.1 ps
Model check, largest difference, func   1.6 / 0.8 ps                  1.1 / 0.7 ps
Model check, largest difference, shift  1.7 / 1.4 ps                  1.6 / 1.4 ps
Model check verdicts                    4 of 4 pass                   4 of 4 pass
Read-in, worst setup, func at SS        39.5 ps (``exp_data[81]``)    39.3 ps (``exp_data[96]``)
Read-in, worst hold, func at FF         38.4 ps (``cli_in_data[62]``) 34.1 ps (``exp_data[105]``)
Read-in, worst hold, shift at FF        33.1 ps (``line_ready``)      31.9 ps (``exp_data[105]``)
``cfg_phase`` out, SS late / FF early   543.0 / 265.1 ps              551.4 / 268.6 ps
Longest reset path, SS / FF             867.6 / 434.7 ps              866.2 / 434.3 ps
Pin positions                           as in section LEF             unchanged
Limit report, max-slew misses           6                             0
======================================= ============================= =============================

Pairs of figures are SS / FF. The clock figures come from the clock reports
on extracted wires, the mean arrivals from the headers of the boundary
constraints, and the other figures from the checks and queries below.


The folder
----------

``make handoff`` copied the views of ``build/final`` and the four clock
reports, and wrote the manifest::

    handoff: 18 files in build/handoff, listed in build/handoff/MANIFEST.txt

    Commit: c348dd1-dirty (git describe)
    Run: final-18, the layout in build/final that every file below comes from

    File                         Mode   Corner     Commit         Run        SHA-256
    oduxc.spef                   -      slow,fast  c348dd1-dirty  final-18   e99600eae163cb26
    oduxc.func_slow.lib          func   slow       c348dd1-dirty  final-18   a262e45171db9926
    oduxc.func_slow.sdc          func   slow       c348dd1-dirty  final-18   0c4b0b782071442b

The commit field names the checkout that ran ``make handoff``. Its sources
are those of 86b72f6. Commit c348dd1 changed only the views, the picture and
the pending list, and the checkout's own changes are these two documents. A
manifest that names 86b72f6 needs ``make handoff`` again from that commit.

The kit's extraction rules (``rcx_patterns.rules`` of the platform) hold one
model, ``DensityModel 0``, and the layout tool's extraction takes no corner,
so the slow and the fast corner read the same SPEF. ``make handoff`` stops if
the rules ever hold more than one model. This did not change.


Clock arrivals
--------------

The clock report of ``final-18`` at SS, functional mode::

    gate cells' arrivals on the trunk     10.0 ps  limit    20 ps  meets
    cfg_clk insertion                    377.7 ps  limit   420 ps  meets
    cli_clk insertion                    209.9 ps  limit   350 ps  meets
    core_clk insertion                   361.4 ps  limit   350 ps  MISSES
    core_clk skew in the core tree        45.1 ps  limit    80 ps  meets
    line_clk insertion                   148.9 ps  limit   350 ps  meets
    FAIL core_clk insertion 361.4 ps over 350 ps

The miss is 11.4 ps, not a fraction of a picosecond. The latest core_clk
leaf is still the switch's map macro (``u_switch.u_map.u_macro/rclk``) below
the ungated cell at node 3. Its leaf buffer ``clock_macro_8`` hangs one level
up that cell's tree and puts out the edge at 358.7 ps. The report's budget
lines show where the time goes at SS::

    port buffer and scan mux            47.0 ps  budget 50 ps
    trunk, three stages                145.3 ps  budget 95 ps
    gate cell, largest                  31.3 ps  budget 25 ps
    local tree, largest                147.4 ps  budget 160 ps

The five cells at node 3 are reached at 191.2 to 192.4 ps, the others at
182.4 to 188.9 ps, hence the spread of 10.0 ps. We did not trace why node 3
is reached later than on ``final-17``. The FF corner and shift mode pass,
and so does the trunk's 20 ps limit. The express port registers get core_clk
at 326.5 to 342.1 ps at SS (212.5 to 227.8 ps at FF), 28.5 to 44.1 ps after
the mean arrival, against 30 to 37 ps on ``final-17``.

cli_clk's insertion fell by 2.2 ps and its mean arrival rose by 2.7 ps, so
the client budgets' reference moves by as much. line_clk's insertion rose by
5.6 ps and its skew from 3.5 to 9.3 ps at SS. Its latest sink is a macro's
read clock (``u_egress_fifo.g_half[0].u_sram.u_macro/rclk``), one of the pins
that ``final-17`` had hung on core_clk's branches. cfg_clk's mean arrival at
SS is now 40.0 ps later than core_clk's.


Timing models
-------------

``make model-check`` times the routed block flat on its extracted wires, in
each mode and corner, and compares every arc of the model: each input's setup
and hold against its capturing clock's edge at the clock pin, each output's
clock to output, and each clock's earliest and latest sink. It fails on a
difference above 2% or 5 ps, whichever is larger, and on any arc that is in
one of the two but not in the other.

=========== ======== =============== ============= ============================ =======
Mode        Corner   Arcs compared   Largest       Without an arc in this mode  Result
=========== ======== =============== ============= ============================ =======
func        SS       2,061           1.1 ps        32 ports                     PASS
func        FF       2,061           0.7 ps        32 ports                     PASS
shift       SS       2,101           1.6 ps        25 ports                     PASS
shift       FF       2,101           1.4 ps        25 ports                     PASS
=========== ======== =============== ============= ============================ =======

::

    2061 arcs compared, largest difference 1.1 ps (axi_bresp[1] clock_to_output fall core_clk late)
    2061 arcs compared, largest difference 0.7 ps (axi_rdata[30] clock_to_output fall core_clk late)
    2101 arcs compared, largest difference 1.6 ps (scan_out[0] clock_to_output fall scan_clk late)
    2101 arcs compared, largest difference 1.4 ps (line_ready hold fall scan_clk rise)
    line_ready setup rise scan_clk rise                  model    122.2  flat    122.2  difference    0.0 ps

On ``final-14`` the shift model at SS failed on ``line_ready``'s setup arc
(model 114.4 ps, flat 108.5 ps, 5.9 ps apart against the 5 ps allowed). That
arc agreed on ``final-17`` (118.0 ps in both) and agrees again on
``final-18`` (122.2 ps in both). We never found why ``final-14``'s model was
higher, so these passes show that each layout's arc is right, not that the
cause is gone.

The ports without an arc are the inputs that the block does not read
(``axi_wstrb``, the low address bits and ``axi_wdata[29:15]``), ``scan_clk``
and the ``scan_out`` bits in functional mode, and ``cli_clk`` and
``line_clk`` in shift mode, each of which flat timing also leaves without a
path. The resets, and the ``scan_in`` bits in functional mode, have setup or
recovery and no hold in both, as asynchronous inputs should. This did not
change.

The first comparison on ``final-8`` disagreed on every output. For
``axi_arready`` at SS the model read 751.1 ps and flat timing 788.6 ps, a
ratio of 1.05. The models' delay arcs (clock to output and clock tree) carry
no derate, while their setup and hold checks do, so a top that derates the
block as it derates any cell gets the block's own figures. The check
therefore derates the delay arcs by the factors that the boundary
constraints set (0.95 early and 1.05 late), and the integration notes tell
the chip to apply them. This still holds on ``final-18``.

With that derate the functional model's latest core_clk sink is 368.5 ps at
SS. The model counts cfg_clk's sinks on core_clk's pin, since cfg_clk is
divided inside the block, and cfg_clk's latest sink is still later than
core_clk's, so this figure is cfg_clk's
(``u_axi_regs.axi_rdata[17]``). The clock report reads 377.7 ps for it,
9.2 ps more. core_clk's own sinks reach 352.2 ps in the same timing (a query
of the database with the models' constraints), 9.2 ps below the report's
361.4 ps. For cli_clk and line_clk the gap is 4.2 and 4.5 ps. The report
drives the clock pin with ``BUFx2_ASAP7_75t_R`` and the models start from an
ideal edge. We did not split the gap into the driver's delay and its effect
on the port buffer.


Boundary constraints
--------------------

``flow/views.tcl`` writes a boundary file beside each model. It replaces
each budget's reference pin by the mean clock arrival at that corner and
cfg_clk by a virtual clock on core_clk's edges, with two core_clk cycles on
the AXI paths. A line that would still name an inner pin stops the step. On
``final-18`` the files give these mean arrivals:

=========== ============== ==============
Clock       SS             FF
=========== ============== ==============
core_clk    298.0 ps       198.0 ps
cfg_clk     338.0 ps       210.4 ps
cli_clk     189.4 ps       118.8 ps
line_clk    127.7 ps       81.3 ps
scan_clk    338.4 ps       223.7 ps
=========== ============== ==============


LEF
---

``make lef-check`` read the abstract in the layout tool::

    LEF check of build/handoff/oduxc.lef: oduxc, 380.160 x 95.040 um
      Interface Edge   Layer  Pins   From um     To um
      config    west   M4      109     9.516    85.356
        core_clk      at    54.636 um on M4
      scan      west   M4       19     4.812     9.420
        scan_clk      at     8.556 um on M4
      client    north  M5      148    25.740   170.124
        cli_clk       at    65.004 um on M5
      express   south  M5      137   184.620   197.676
      line      south  M5      143   281.388   372.492
        line_clk      at   281.388 um on M5
    PASS pin_edges        556 signal pins on their interface's edge and span; wrong: ; in no interface:
    PASS pin_layers       west and east pins on M4, north and south pins on M5; wrong:
    PASS obstructions     outline blocked on M1 to M7; open: ; obstructions above:
    PASS supply_pins      on M7 at the crossings of signoff/oduxc.sources.toml: VDD 35 stripes, 175 crossings; VSS 35 stripes, 140 crossings;
    PASS LEF check

Every pin stands where ``final-17`` and ``final-14`` put it, and the supply
pins are unchanged. ``signoff/oduxc.sources.toml`` is byte for byte the one
that ``make final`` wrote for ``final-18``.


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
    worst setup slack at the ports 39.3 ps, exp_data[96] to block/exp_data[96]
    worst hold slack at the ports 107.3 ps, cli_in_data[52] to block/cli_in_data[52]
    PASS read-in, mode func, corner slow

=========== ======== ================================ =============================== ======
Mode        Corner   Worst setup                      Worst hold                      Result
=========== ======== ================================ =============================== ======
func        SS       39.3 ps, ``exp_data[96]``        107.3 ps, ``cli_in_data[52]``   PASS
func        FF       264.1 ps, ``exp_data[61]``       34.1 ps, ``exp_data[105]``      PASS
shift       SS       423.9 ps, ``core_rst_n``         88.5 ps, ``cli_in_data[52]``    PASS
shift       FF       762.4 ps, ``core_rst_n``         31.9 ps, ``exp_data[105]``      PASS
=========== ======== ================================ =============================== ======

The 34 ports without a path in functional mode are the 32 above and the two
mode pins, which the constraints hold. In shift mode 28 ports have no path.
The worst setup stays on the express inputs and changed by 0.2 ps. The worst
hold at FF moved to ``exp_data[105]`` in both modes and fell by 4.3 ps in
functional mode and 1.2 ps in shift mode. The express registers' wider
clock arrival range (section Clock arrivals) may explain it, but we did not
trace it.


Reset paths
-----------

The reset bound of 1.0 ns is not in the models, so the integration notes give
the block's part of it. We took it from flat timing of the routed database at
each corner, with a short query in the layout tool's timer that is not kept
in the project: the longest path from each reset pin to each of its
endpoints, less the arrival at the pin, with the functional constraints and
the ports driven by ``BUFx2_ASAP7_75t_R``.

============== =========== =========== ================================================
Reset          SS          FF          Latest endpoint
============== =========== =========== ================================================
``core_rst_n`` 866.2 ps    434.3 ps    ``u_core_line_reset_sync.u_second/SETN``
``cli_rst_n``  264.0 ps    127.6 ps    ``u_cli_reset_sync.u_second/SETN``
``line_rst_n`` 229.4 ps    109.1 ps    ``u_core_line_reset_sync.u_second/SETN``
============== =========== =========== ================================================

On ``final-17`` the latest endpoint of ``core_rst_n`` and ``line_rst_n`` was
``u_core_line_reset_sync.u_first/RESETN``. The bound's worst slack at SS is
140.3 ps, on ``core_rst_n`` into ``u_line_reset_sync.u_second``, against
138.6 ps on ``final-17``. The path still crosses the block through 20 repair
buffers (``load_slew`` and ``rebuffer`` cells) and one AND2. Its last three
cells carry the names that they had on ``final-17``, and the buffer after
``input180`` does not (``load_slew20286``, was ``load_slew20263``).
``final-17``'s record kept only the ends of its path, so we cannot say how
much of the rest changed::

       1.7 core_rst_n
      20.3 input180/Y
      60.4 load_slew20286/Y
     ...
     758.7 rebuffer10691/Y
     797.9 _079938_/Y
     862.4 rebuffer13018/Y
     867.9 u_core_line_reset_sync.u_second/SETN

The chip keeps about 130 ps for its own part of ``core_rst_n``, as on
``final-17``, against about 300 ps on ``final-14``. ``cli_rst_n`` grew by
9.5 ps and ``line_rst_n`` by 12.9 ps at SS, which we did not trace.


Bad cases
---------

Each check refused its case under ``tests/cases``::

    FAIL pin_layers       west and east pins on M4, north and south pins on M5; wrong: {core_clk on M3}
    FAIL exp_valid setup rise core_clk rise                   model -34.2 ps, flat -54.2 ps, off by 20.0 ps (allowed 5.0)
    FAIL output cfg_phase is not timed late and early: no clock to output arc in the model


Limit report
------------

The final step's limit report (max slew, capacitance and fanout, violators
only) is empty, and the log reads::

    Timing: 0 slew, capacitance or fanout violations

The six max-slew misses of ``final-17`` are gone, among them the one on the
``axi_rdata[13]`` output path, so no clock to output arc of the models rests
on a slew beyond the kit's tables any more. A query of the same database
gives the least margins: 11.7 ps of slew at SS (``_080686_/A``, 308.3 ps
against 320 ps) and 7.9 fF of capacitance at both corners (``_079932_/Y``,
38.2 fF against 46.1 fF). Neither the kit's libraries nor the constraints set
a fanout limit, so the fanout check has nothing to test.


What failed or was not checked
------------------------------

* The clock report fails on core_clk's insertion at SS, 361.4 ps against
  350 ps, a miss of 11.4 ps.
* The gate cells' trunk arrivals spread over 10.0 ps at SS, within the 20 ps
  limit but up from 1.4 ps, and the cause was not traced.
* The reset path from ``core_rst_n`` takes 866.2 ps of the 1.0 ns bound at
  SS, leaving the chip about 130 ps. Its cause was not traced.
* Power and IR drop on ``final-18`` were not measured. The integration notes
  keep ``signoff-9``'s figures on the earlier layout ``final-7`` (214 mW,
  1.84% drop, about 856 mW for four slices), each marked as not measured on
  ``final-18``.
* No sign-off result on ``final-18`` was read for this record.
* The reset figures, the express registers' clock arrivals, core_clk's own
  latest sink in the models' timing and the least slew and capacitance
  margins come from queries, not from project scripts.
* The manifest names the checkout's commit, c348dd1 with changed documents,
  not 86b72f6.
* The model check compares each arc at one point only (no slew, 4 fF), so a
  change elsewhere in a table would pass it. The reset bound of 1.0 ns cannot
  be carried by a model. The small top was placed but not routed, and no
  chip-level DRC, LVS or IR drop was run. The register-file macros have
  typical-only views, so every arc through them is an estimate.


Figures on final-21
-------------------

The integration notes now take the express registers' clock arrivals, the
``cfg_phase`` output times and the reset paths from ``make
integration-figures``, which times the routed block flat, one corner a
session, with the functional constraints and the layout's extraction. It
replaces the queries above. On ``final-21``::

    Express registers: 137, core_clk late arrival 306.6 to 318.2 ps
    cfg_phase: latest arrival 536.5 ps after the core_clk edge at the pin
    Reset path: core_rst_n   838.1 ps to u_core_line_reset_sync.u_second/SETN over 12 endpoints, worst slack 167.4 ps
    Reset path: cli_rst_n    263.1 ps to u_cli_reset_sync.u_second/SETN over 4 endpoints, worst slack 749.7 ps
    Reset path: line_rst_n   225.4 ps to u_core_line_reset_sync.u_second/SETN over 4 endpoints, worst slack 779.6 ps

These are the SS lines. At FF the express registers see 168.1 to 176.5 ps
(earliest), ``cfg_phase`` leaves at 258.8 ps at the earliest, and the reset
paths take 420.9, 127.3 and 108.7 ps. A reset path is measured from the
pin's own arrival, where the query on ``final-18`` subtracted the input's
arrival from the endpoint's latest arrival, so the two differ by the
driver's delay as well as by the layout.

The read-in of ``final-21``'s views (own checks of ``signoff-11``) meets
setup by 42.6 ps (``exp_data[91]`` at SS) and hold by 23.2 ps in functional
mode and 1.5 ps in shift mode, both at ``cli_in_data[71]`` at FF. The
shift-mode hold margin is thin, and the integration notes say so. The
``final-18`` figures for core_clk's latest sink in the models' own timing
were not taken again.


core_clk's pin insertion in the model
-------------------------------------

The functional model gives core_clk's pin cfg_clk's latest sink, and the
model check used to take the latest sink of either clock without saying
which one it was. It now prints the model's figure with flat timing's
latest sink of core_clk and of cfg_clk, and fails unless the figure is
cfg_clk's, as the integration notes give it. There was no routed database
or SPEF in the checkout when this was written, so the check was tried
(run ``model-trial-1``) on the clock-tree database ``build/cts/oduxc.odb``
with estimated parasitics, from a functional model at SS that a copy of the
view script wrote from the same database and estimate. Copies of the two
scripts with ``estimate_parasitics -placement`` in place of ``read_spef``
ran outside the checkout and are not kept::

    core_clk late insertion in the model 363.2 ps, latest sink of core_clk 349.8 ps, of cfg_clk 363.2 ps
    2061 arcs compared, largest difference 0.9 ps (cli_cr_clear clock_to_output fall cli_clk late)
    PASS model check, mode func, corner slow

On the same model with 16 ps taken off core_clk's
``max_clock_tree_path`` (``tests/cases/model_core_clk_insertion_16ps.tcl``)
it failed::

    FAIL core_clk late insertion in the model is 346.4 ps, not cfg_clk's latest sink of 363.2 ps as the integration notes give it (core_clk's own sinks 349.8 ps, allowed 7.3)
    FAIL core_clk insertion rise core_clk late                model 346.4 ps, flat 363.2 ps, off by -16.8 ps (allowed 7.3)

The shift model at SS passed as before, with no divided clock to hold.
These are estimates on a database before routing, not figures of record.
``make model-check`` and ``make model-check-case`` on a routed hand-off
were not run.
