.. ============================================================================
.. 014-clean-signoff.rst : make signoff from a clean checkout, and the flat miss
.. ============================================================================

Run 014: make signoff from a clean checkout, and the bound on flat timing
=========================================================================

1. The run
----------

``make signoff THREADS=8`` ran in a clean clone of commit 372ac99 with an
empty build folder, from 04:52 UTC. At that commit ``make signoff`` builds
and judges revision A only; revision B was built afterwards from the same
build folder at commit 453346c and later (section 4).

RESULTS

2. What differs from runs 012c and 012d
---------------------------------------

The lane, the top's synthesis and the top's netlist came out byte for byte
as in run 012a. The top's placement did not: commit 5b7c7e6 lowered the
global route's reserve from 12% to 10% of each layer, and the placement
stage's own global route and repair read that setting too, so the
statement in the README of 97e6c9c that those commits leave the stages up
to the tree unchanged was wrong. The placement stage's report of run 012a
and of this run::

    run 012a:  setup_wns_ps -243.6   grt_usage_pct 17.02   grt_overflow 71
    run 014:   setup_wns_ps -187.8   grt_usage_pct 17.04   grt_overflow 90

Runs 012c and 012d were built by make on 012a's tree database, so their
layout is not the one that the committed flow gives from a clean checkout.
This run is.

3. The bound on flat timing
---------------------------

Flat timing across the levels judges each port register of the whole
design, most of them inside the lanes, within 30 ps of their mean clock
arrival (``scripts/flat_timing.tcl``, the clock's setup uncertainty). On
run 012d the port registers of each lane lie at its ``dfe_clk`` pin
arrival plus 287 ps at SS, within a span of 29 ps (read from
``flat_func_SS_port_clocks.tsv``)::

    lane      pin (SS)   port registers, min / mean / max (ps)
    u_lane0   354.8      624.8 / 641.6 / 653.6
    u_lane1   329.1      598.8 / 616.2 / 627.6
    u_lane2   345.1      614.9 / 632.3 / 643.6
    u_lane3   416.4      686.1 / 703.5 / 714.8
    top       --         598.2 / 606.6 / 616.5   (10 registers)

For every port register to lie within 30 ps of the mean, all of them must
fit in 60 ps, so the lanes' pins may lie at most 60 - 29 = 31 ps apart at
SS. The top's own setup bounds each lane's pin arrival from both sides:
paths into a lane gain what its clock is delayed, paths out of it lose the
same. From the worst slacks into and out of each lane on run 012c (before
the third round moved any lane clock; run 012 section 6) and its pin
arrivals:

=========  ==========  =============  ==============  =====================
Lane       pin (SS)    into, setup    out, setup      pin window (SS)
=========  ==========  =============  ==============  =====================
u_lane0    300.9       -30.8          +55.9           331.7 to 356.8
u_lane1    329.1       +131.6         +11.0           197.5 to 340.1
u_lane2    345.1       +12.3          +84.4           332.8 to 429.5
u_lane3    345.8       -30.1          +96.8           375.9 to 442.6
=========  ==========  =============  ==============  =====================

``u_lane3``'s inputs (the ``din`` bus from the west edge, across the other
three lanes) need its pin at 375.9 ps or later, and ``u_lane1``'s outputs
(the samples out to the east edge of the lower leg, across the other three)
need its pin at 340.1 ps or earlier: at least 35.8 ps apart, more than the
31 ps that the flat limit allows, before any margin and before the fast
corner, where the lanes drift about 30 ps against the top (run 012b). No
choice of lane clock arrivals meets both the top's own setup and the flat
limit on this floorplan; the two buses would each need about 5 ps more
than the repair gave them, and more for margin. The pin sides of both
buses are the specification's (interfaces table and floorplan section).

Under sign-off's own rule for port registers at one level (within 5% of
the period of the mean, 50.9 ps) the bound would leave room, but the
spread of run 012d (67.6 ps at SS, 53.3 ps at FF) would still fail it.
The flat check keeps its 30 ps.

The attempts at the flat miss, each recorded: the lanes' 40 ps lead of the
tree stage (run 011c, port registers 48.6 / 40.5 ps from their mean); the
trunk's buffers at 50 um in place of 100 um, so that the lanes track the
top across the corners (run 012b, no better); and the third round's lane
clock shifts (run 012d, 67.6 / 53.3 ps), which met the top's own setup at
the cost of the flat spread.
