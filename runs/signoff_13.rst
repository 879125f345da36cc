Sign-off run signoff-13
=======================

``signoff-13`` is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit a36b525 with an empty build folder. It ran 62 minutes: synthesis,
the layout flow to ``final-22`` (about 20 minutes, the repair stage 10 of
them), the whole sign-off with eight groups at a time (44 minutes), the
hand-off folder and the project's own checks with their bad cases. Its
layout's DEF equals, by SHA-256, that of ``final-22`` built in the
project's own build folder. ``--record`` renewed ``runs/signoff.csv``.

Verdict
-------

SIGNOFF OPEN: 27 groups passed; the mutant score is open on its pending
row; lock, frozen, antenna, levels, faults and record had nothing to judge
(lock because the clone stands outside the project's folder, record
because the run renewed ``runs/signoff.csv``). The lines below are the
run's own, with their notes and the lock group's line left out::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  crossings    10 of 10 items passed, 198 s
    PASS  lvs          7 of 7 items passed, 402 s
    PASS  coverage     3 of 3 items passed, 500 s
    PASS  bench        18 of 18 items passed, 525 s
    PASS  macros       11 of 11 items passed, 646 s
    PASS  parasitics   3 of 3 items passed, 648 s
    PASS  electrical   13 of 13 items passed, 648 s
    PASS  slack        42 of 42 items passed, 651 s
    PASS  corners      11 of 11 items passed, 651 s
    PASS  power        6 of 6 items passed, 1104 s
    PASS  ir           2 of 2 items passed, 1441 s
    PASS  equiv        6 of 6 items passed, 1608 s
    PASS  routing      6 of 6 items passed, 1662 s
    PASS  drc          3 of 3 items passed, 1698 s
    PASS  gatesim      24 of 24 items passed, 1803 s
    OPEN  mutants      1 of 2 items passed, 1812 s
    PASS  rtl          7 of 7 items passed, 2207 s
    PASS  exceptions   3 of 3 items passed, 2615 s
    PASS  clocks       19 of 19 items passed, 2615 s
    PASS  constrained  19 of 19 items passed, 2615 s
    PASS  sdc          25 of 25 items passed, 2616 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=31975 bench_slot_words_per_kcycle=1000 synth_cells=71488 die_area_um2=36130 core_area_um2=35109 cell_area_um2=12300 wire_length_um=9.3336e+05 power_mw=218.23 period_ns=1 setup_slack_ns=0.018481 hold_slack_ns=0.005033 timed_endpoints=72279 exceptions=17 excepted_endpoints=198 max_delays_ns=1
    SIGNOFF OPEN oduxc (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

The mutants group read 25 of 30 over all modules (83.3% against 85%) and
15 of 20 in control logic (75.0%); its proof of the survivors did not run
("yosys exited with -9" in its constant folding), as in ``signoff-11`` and
``signoff-12``. The IR-drop group read 1.58% on VDD and 1.83% on VSS, the
power group 218.2 mW (181.9 mW in the macros, 13.2 mW in the clock
network), the coverage group 100% of lines and 98.6% of branches.

Own checks
----------

The trunk report is open on its pending row (core_clk 380.5 ps at SS on
sign-off's extraction against 350 ps); cfg_clk (342.2 ps), cli_clk
(183.8 ps) and line_clk (146.6 ps) meet their insertion, every domain its
skew (core_clk 49.9 ps), and the gate cells' trunk arrivals lie within
8.0 ps. The hand-off, LEF check, model check, read-in, layout figures
(utilization 52.6%, SLVT 7.0% of 91,513 cells), scan shift, four-state
check and gate probe passed, and all nine bad cases were refused, the new
enable case (a second enable flop with another D net) among them.

Least hold
----------

Sign-off's least hold, +5.0 ps, is in shift mode at FF, from the scan input
``scan_in[2]`` through its port buffer and two hold buffers into the scan
input of ``u_elastic_buffer.read_data_odd[8]``, in the path group
``scan_clk``. It was read in the same layout by ``so-1`` (``signoff run
--only slack,electrical`` on ``final-22`` in the project's build folder),
whose report begins::

    Startpoint: scan_in[2] (input port clocked by scan_clk)
    Endpoint: u_elastic_buffer.read_data_odd[8]$_DFF_P_
              (rising edge-triggered flip-flop clocked by scan_clk)
    Path Group: scan_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock scan_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    1.3516    0.0073    0.0021    0.0021 ^ scan_clk (in)
         4   32.0289    0.0237    0.0105    0.0126 ^ scan_clk_port18613/Y (BUFx6f_ASAP7_75t_SL)
         1    3.9457    0.0140    0.0290    0.0416 ^ u_clock_root.u_core_mux.u_select/Y (AO22x2_ASAP7_75t_SL)
         1   36.9749    0.0084    0.0117    0.0533 ^ clock_trunk_root/Y (BUFx12f_ASAP7_75t_SL)
         2   48.3298    0.0468    0.0554    0.1087 v clock_trunk_centre/Y (CKINVDCx20_ASAP7_75t_SL)
        21   55.8001    0.0423    0.0381    0.1468 ^ clock_trunk_west/Y (CKINVDCx20_ASAP7_75t_SL)
         1    3.7514    0.0107    0.0325    0.1792 ^ u_g2_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
        23   47.5932    0.0208    0.0159    0.1951 ^ clock_local_u_g2_gate.u_icg_root/Y (BUFx24_ASAP7_75t_SL)
        33   17.2577    0.0163    0.0359    0.2310 ^ clock_local_u_g2_gate.u_icg_leaf_21/Y (BUFx12_ASAP7_75t_SL)
                        0.0166    0.0010    0.2320 ^ u_mapper.u_constants.next_k_jc[16][11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0000    0.2320 v input external delay
         1    0.6230    0.0049    0.0009    0.2330 v scan_in[2] (in)
         1    7.7149    0.0252    0.0185    0.2515 v scan_in_2__kept22965/Y (BUFx2_ASAP7_75t_R)
         1    0.4367    0.0104    0.0406    0.2921 v hold23182/Y (HB3xp67_ASAP7_75t_R)
         1    0.5810    0.0095    0.0223    0.3144 v hold23183/Y (HB2xp67_ASAP7_75t_R)
                        0.0095    0.0000    0.3144 v u_elastic_buffer.read_data_odd[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                            0.3144   data arrival time

The final stage's timing summary now lists every path group that the timer
has, the clocks, asynchronous, path delay, gated clock and unconstrained,
with the least setup and hold of the design. Its least hold in shift mode
at FF is +5.3 ps, in the same ``scan_clk`` group, on a register path; it
reads the input path above 0.3 ps higher than sign-off. The +2.2 ps of
``signoff-11`` and ``signoff-12`` lay on a layout (``final-21``) that is
not rebuilt, and was not traced.

Repeat on the release commit
----------------------------

``signoff-14`` is the same command in a clean clone of commit 1f74772, the
commit that carries ``signoff-13``'s records, with an empty build folder
(62 minutes). It rebuilt the same DEF, by SHA-256, and gave the same
verdict and figures: SIGNOFF OPEN, 27 groups passed, the mutant score open
on its pending row, setup +18.5 ps, hold +5.0 ps, power 218.2 mW; its
``--record`` left ``runs/signoff.csv`` unchanged. Of the own checks the
trunk report stayed open on its pending row (core_clk 380.5 ps), every
other passed and every bad case was refused.

The landing checks (``.ci/run``, ``make ci``) passed on a clean clone of
1f74772 with an empty HOME: 5 passed, 0 failed, in 910 s.
