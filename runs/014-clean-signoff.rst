.. ============================================================================
.. 014-clean-signoff.rst : make signoff from a clean checkout, and the flat miss
.. ============================================================================

Run 014: make signoff from a clean checkout, and the bound on flat timing
=========================================================================

1. The run
----------

``make signoff THREADS=8`` ran in a clean clone of commit 372ac99 with an
empty build folder and the locked limits beside it. At that commit ``make
signoff`` builds and judges revision A only, one step after another. Other
runs shared the machine for most of it.

===================  ============  ==========================================================
Step                 Time          Result
===================  ============  ==========================================================
``build-lane``       35 min        GDS and views, the same layout as runs 005d and 012a
``build-top``        3 h 4 min     synthesis to the tree 32 min, routing 41 min, repair
                                   rounds 53, 28 and 24 min, finish and GDS 7 min
``lane``             15 min        ``SIGNOFF PASS txeq_lane: 28 passed``
``top``              27 min        ``SIGNOFF FAIL txeq_top (not signed off): 28 passed;
                                   failed: slack``
===================  ============  ==========================================================

The top's sign-off fails on one endpoint::

    fail setup/func/SS: -0.00307 ns (at least 0), obs_data[19] to u_lane0/obs_data[19];
         1 of 10338 endpoints miss, by 0.00307 ns in all

Its final report agrees (setup -3.1 ps at SS, +126.0 TT, +201.7 FF; hold
+16.2 SS, +10.5 TT, +5.7 FF), and every other check of the top passes:
slew, capacitance, clocks, port skew, routing, DRC, LVS, IR drop and the
function and logic groups. The own checks that followed are in section 5.

The repair rounds read, after extraction at SS, -107.6 ps before the
first round, -27.9 ps before the second and -32.6 ps before the third.
The first round's detailed route ended with 356 markers, mostly on M1 and
M2 between clock nets and the rails, and the second round routed those
nets again to none. The third round delayed ``u_lane0`` by 2 buffers (301.0
to 351.9 ps at SS) and ``u_lane3`` by 2 (363.5 to 427.9 ps), as in run
012d, and then inserted 134 hold buffers, most of them on the inputs of
the two shifted lanes at FF.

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

4. Run 014a: a fourth repair round
----------------------------------

A fourth repair round on the third round's extraction was tried from run
014's third round, by make in a separate work tree and build folder
(commit d343477, 6 threads). It made the miss worse::

    extracted SS: setup WNS -7.5 ps, hold WNS 16.2 ps
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
       0* | ... |    0.415 | ... | u_covacc/read_word_q\[14\]_reg/D
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    final report: setup_wns_func_SS_ps -16.0

The path is the same in both, and reads as follows in the final reports:

==================================  ===============  ===============
Stage of ``obs_data[19]`` path      Run 014 (ps)     Run 014a (ps)
==================================  ===============  ===============
``input198`` (BUFx4)                52.5             52.5
first wire buffer (BUFx6f)          107.6            104.2
wire buffers after it               63.3 (3)         78.2 (4)
``place5291`` (BUFx2) to the pin    37.7             37.6
slack at SS                         -3.1             -16.0
==================================  ===============  ===============

Between its extraction and its repair each round runs ``repair_design``,
which found 4 long wires and put a buffer on each. On this path the new
buffer (``wire8811``) joined the chain of earlier ones (``wire8674``,
``wire8627``, ``wire8237``, ``wire6699``, one a round), while the segment
from the input buffer to the first of them, 38 fF and about 104 ps, stayed
whole. The resizer then timed the new nets on placement estimates, read
+0.4 ps where extraction had just given -7.5 ps, and did not work on the
path. The round was reverted (commit 5868187). The cause is the long first
segment, which the repeaters along long routes (``REPEATER_PITCH``) do not
take, because they look only for nets over the slew limit, and that
segment's slew (103 ps) is under the top's 320 ps. Run 014b keeps
``repair_design`` from adding long-wire buffers to nets that are already
routed and extracted. Splitting the segment along its routed path was not
tried.

5. Run 014b: no long-wire buffering of routed nets
--------------------------------------------------

Commit 0d1bbcd calls ``repair_design`` in the repair rounds with a maximum
wire length of 10,000 um, so that nets that are already routed and
extracted get no long-wire buffers; slew, capacitance and fanout are still
repaired. The third round was run again with it on run 014's second round
(separate work tree and build folder, 8 threads)::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
          12* | ... |   20.723 | ... | u_lane0/obs_data[19]
    [INFO RSZ-0051] Resized 6 instances: 1 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 134 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

The resizer now sees ``obs_data[19]`` into ``u_lane0`` among the failing
endpoints and mends it. The final report:

============================  =====================  =====================
Figure (final report)         Run 014                Run 014b
============================  =====================  =====================
setup, func SS (ps)           -3.1                   +4.5
setup, func TT (ps)           +126.0                 +139.0
setup, func FF (ps)           +201.7                 +205.9
hold, func SS / TT / FF (ps)  +16.2 / +10.5 / +5.7   +16.2 / +10.5 / +5.8
============================  =====================  =====================

The worst path is now ``u_lane3`` to ``u_covacc/read_word_q[14]_reg``
(+4.5 ps), then ``obs_data[105]`` into ``u_lane3`` (+8.3 ps). The change
also applies to the first two rounds, which were not run again, so a clean
build of commit 0d1bbcd will not give this layout exactly.

``signoff run signoff/txeq_top.toml -j 12 --record`` on it (27 minutes,
with the lane's sign-off run of run 014 beside it in the build folder)
ended ``SIGNOFF PASS txeq_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``, with ``setup_slack_ns=0.004476`` and
``hold_slack_ns=0.005757``. Its figures replace run 012d's top rows in
``runs/signoff.csv``. The routed picture in the README is of this run.
``make LEVEL=txeq_top flat-timing`` on it fails as on run 014: func SS
setup -31.3 ps (TNS -250.3 ps), port registers 79.4 ps (SS) and 63.3 ps
(FF) from their mean; shift mode passes. ``make LEVEL=txeq_lane handoff``
and then ``make LEVEL=txeq_top handoff`` on run 014's lane and this top
ended ``HANDOFF PASS txeq_lane A: 11 views`` and ``HANDOFF PASS txeq_top A:
11 views``, with ``PINS PASS`` for 243 and 489 pins (14 minutes, 8
threads).

6. The own checks
-----------------

The own checks ran after the top's sign-off, from 09:13 to 09:35 (22
minutes, 15 of them the top's scan shift in Icarus). The whole run took
4 h 43 min and ended with ``make: *** [Makefile:172: signoff] Error 1``
on three failed steps (top, flat-timing, targets-lane).

================  ======  ========================================================
Step              Result  Figures
================  ======  ========================================================
xcheck            pass    both levels
scan-lane         pass    ``SCAN PASS txeq_lane: 8 chains, 776 shift cycles``
scan-top          pass    ``SCAN PASS txeq_top: 9 chains, 2930 shift cycles``
flat-timing       fail    func SS setup -46.3 ps (TNS -293.3 ps); port registers
                          across the levels 80.5 ps (SS) and 64.2 ps (FF) from
                          their mean (limit 30); hold and shift mode pass
targets-lane      fail    utilization 54.31% (band 52 +- 2), the rest passes
targets-top       pass    SLVT 838 of 46,018 cells (1.8%), port registers 9.2 ps
                          (SS) and 5.1 ps (FF) from their mean
feed-points       pass
ir-sum            pass    2.399% on VDD, 2.405% on VSS (limit 3%)
pins-lane         pass
pins-top          pass
================  ======  ========================================================

At SS the lanes' pins arrived at 354.9, 329.6, 345.2 and 433.7 ps
(``u_lane0`` to ``u_lane3``), which spread the port registers across the
levels further than in run 012d (``u_lane3`` at 416.4 ps there). The flat
setup miss is the same kind as in run 012d: a top input into a lane
register, counted from a lane register as the reference.
