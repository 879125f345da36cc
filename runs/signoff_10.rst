Sign-off of release 1.0
=======================

Run ``signoff-10``: ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_RUN=signoff-10`` in a clean clone of commit 0415178 with an empty
build folder. It rebuilt the layout of ``final-14`` from synthesis to GDS,
ran the whole sign-off with its timing audits, built the hand-off folder and
ran the project's own checks with their bad cases.

SIGNOFF_RESULT

Why the timing audits ran out of time
-------------------------------------

In ``signoff-8`` and ``signoff-9`` the timing audits behind the groups sdc,
exceptions, constrained and clocks stopped at the 60-minute limit in shift
mode at SS. Run ``audit-1`` (``--only sdc`` on ``final-8``, with the
machine shared with layout runs of four threads) timed them alone. Each mode
and corner first takes about five minutes for the timer's own session. The
audit session then reads the constraints, and traces the paths from or to
every port twice, before and after the exceptions take effect, about 1,000
searches of the whole design, each taking 2 s in func mode and about 3 s in
shift mode. In shift mode every register is on scan_clk, so each input's
search runs through its whole fan-out in one clock, where in func mode it
stops at the asynchronous clocks' boundaries::

    PASS  sdc          25 of 25 items passed, 3837 s

The func audit at SS took 35 minutes and the shift audit at SS 53 minutes.
With the rest of a whole run on the same cores (eight tools at a time) the
shift audit passed 60 minutes. The searches follow the design's size and its
port count, which the specification fixes, so the time-out was doubled
(``patience = 6`` in ``signoff/oduxc.toml``, 120 minutes a tool) and not
worked round.
