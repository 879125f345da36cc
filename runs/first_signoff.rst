First sign-off
==============

Run ``signoff-1``: ``signoff run signoff/oduxc.toml -j 8`` on the database
of ``final-1`` (``route-7`` extracted), every group, both modes and every
corner, in build/signoff/full. It is the first run on a routed block.

The run was stopped after 43 minutes, while its timing audits of both
modes at SS were still running, so clocks, sdc, constrained, exceptions and
record did not report. Every other group did.

Groups that pass
----------------

lock, placement, size, grid, design, crossings, equiv, parasitics,
corners, macros, power and ir passed. ir fed each supply over its 35 pin
shapes on M7, not over the chip's M8 straps, whose pitch is not given yet,
so its figure is an estimate of the block's own share. equiv compared the
netlists with scan_en at 0 and without the scan outputs.

Misses
------

::

    FAIL  slack        setup/func/SS: -0.051245 ns, u_clock_root.u_run_sync.stage[1]$_DFF_P_/QN
                       to u_clock_root.divider$_DFF_P_/D; 1 of 35871 endpoints miss
                       hold/func/FF: -0.11405 ns, u_clock_root.divider$_DFF_P_/QN to
                       u_clock_root.cfg_phase$_DFF_P_/D; 479 of 35823 endpoints miss
                       hold/shift/FF: -0.13093 ns, u_ingress_fifo.write_gray[0]$_DFFE_PP_/QN to
                       u_ingress_fifo.u_write_sync.stage[0][0]$_DFF_P_/D; 1626 of 35870 endpoints miss
    OPEN  electrical   slew/func/SS: 70 pins over; worst u_clock_root.u_line_mux.u_select/A2 0.9094 ns
                       port_buffers: 3 ports meet logic with no buffer or pad between: core_clk,
                       scan_in[1], scan_in[2]
    OPEN  lvs          shorts: 50 shorts: VDD to VSS to _001673_ to _011797_, exp_data[35] to net12446, ...
    OPEN  structure    unread_input: 23 unread inputs not listed under [[allow]]
    FAIL  bench        run/test=reset_sweep_all,seed=5: Assertion failed in oduxc_tb.dut.u_switch
    OPEN  drc          rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm'; stock blocks have none
    OPEN  routing      rules/Corner_Spacing/M4: 36 ..., VDD and _017887_ at 73.966 1.524 um, ...
                       rules/Lef58EolKeepOut/M4: 289 ...; 1,829 markers in all

The cfg_clk divider is clocked at the core_clk pin, as the RTL has it,
while the synchronizer in front of it and the cfg_phase flops behind it are
core_clk leaves at about 480 ps. With the trunk's insertion at 490 ps the
synchronizer's path to the divider misses setup by 51 ps, and the divider's
path to cfg_phase needs about 0.4 ns of hold delay, which the layout's own
repair did not see. At the fast corner most func hold misses end at the
register-file macros, so the layout's hold margin of 15 ps on estimated
wires is not enough there. In shift mode scan_clk drives all four trees,
and the crossing paths between the cli_clk and core_clk trees miss hold
because the layout repairs hold in func mode only.

The slew misses sit on the scan_mode and scan_clk nets to the line_clk mux,
which the clock script moves to the line_clk pin without buffering those
nets again, and on hold buffers that drive long wires. The lvs shorts are
where detailed routing stopped with violations left.

Next work
---------

Buffer the nets that the clock script lengthens and run the design repair
after hold repair; buffer the core_clk and scan inputs; repair hold in
shift mode as well and with a larger margin into the macros; give the
register-file macros' pins a way in that clears their supply stripes; and
take the divider's neighbours and core_clk's insertion together, since
the latter sets how far the divider's neighbours stand from it.
