Timing as sign-off reads it
===========================

Release 1.0 (``signoff-10``, layout ``final-18``) failed on hold in both
modes, where the layout's own timing of the same database had met hold. Two
readings of the same layout were compared to find why, each on the routed
database of ``final-18``, at FF, with the constraints of commit c348dd1.

Clock gates in the timer (run ``icg-1``)
----------------------------------------

The kit's clock-gate cells (ICGx*) give the clock arc from CLK to GCLK a
condition, ``when : "(ENA) + (!ENA * SE)"``. The layout's timer takes a
constant 1 on ENA or SE as no edge through that arc. Two kinds of register
then go untimed in the layout's own timing: those behind the ungated
branches' clock-gate cells, whose ENA is tied high, in both modes, and in
shift mode, where scan_en holds SE at 1, every register behind a clock-gate
cell. Sign-off reads copies of the sequential libraries without that
condition.

The probe timed ``final-18`` with sign-off's parasitics, once with the kit's
sequential libraries and once with copies without the condition:

.. list-table::
   :header-rows: 1

   * - Mode at FF
     - Kit's libraries
     - Copies without the condition
     - Sign-off (``signoff-10``)
   * - shift
     - +18.6 ps, no end under 0
     - -38.3 ps, 552 ends under 0
     - -38.3 ps, 552 ends
   * - func
     - -16.3 ps, 37 ends under 0
     - -16.3 ps, 40 ends under 0
     - -16.3 ps, 40 ends

With the copies the layout's timer reads what sign-off reads. The flow now
makes such copies at run time (Makefile, "Sequential libraries"), and every
layout step, the trunk report and the model check read them.

Two extractions (run ``ext-1``)
-------------------------------

With the copies and the layout's own extraction, ``final-18`` read +1.6 ps
of hold at FF in both modes; with sign-off's extraction it read -16.3 ps in
func mode and -38.3 ps in shift mode. Sign-off extracts with the open
extractor, the kit's rules file and the platform's via resistances, the
layout tool with its own extractor. On a sample of 1,185 nets the layout
tool read a median capacitance 9% above sign-off's and about the same
resistance. The nets of the core_clk trunk and the feeders, which take the
0.16 um wide rule on M6 and M7, differ far more:

.. list-table::
   :header-rows: 1

   * - Net
     - Layout's extraction
     - Sign-off's extraction
   * - clock_trunk_root_out (189.3 um)
     - 688 ohm, 47.9 fF
     - 2,519 ohm, 30.3 fF
   * - clock_trunk_centre_out (192.9 um)
     - 1,151 ohm, 54.1 fF
     - 2,996 ohm, 32.6 fF
   * - clock_feeder_cfg_0_out
     - 417 ohm, 23.6 fF
     - 1,405 ohm, 13.3 fF

The rules file gives M6 and M7 a resistance table for one width, 0.032 um,
and sign-off's extractor reads every wire of those layers with it, at about
13 ohm/um on the root net, where the layout tool reads the 0.16 um wires at
their width. On sign-off's parasitics core_clk's latest leaf arrives at
402.4 ps at SS, 41 ps after the 361.4 ps that the trunk report reads on the
layout's own (``make clock-report`` run with the SPEF of ``signoff-10``),
almost all of it in the trunk: the centre inverter's input at 130.2 ps
against 101.2 ps. The paths that lose hold are those that launch on another
tree and capture behind the trunk, such as u_credit_return.read_gray to its
synchronizer in shift mode.

The wide rule stays. The repair stage now times on parasitics extracted as
sign-off extracts them (flow/extract.tcl, the open extractor with the
platform's via resistances; on ``final-18`` its SPEF equals sign-off's but
for the date line), and the clock stage models the trunk's wires at the
resistance and capacitance that sign-off reads on the root net (13.3 ohm
and 0.160 fF per um). The trunk report, the hand-off views and their SPEF
keep the layout's own extraction, which reads the wires at their width.
