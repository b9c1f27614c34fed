.. ============================================================================
.. 016-clean-signoff-revb.rst : make signoff with revision B, clean checkout
.. ============================================================================

Run 016: make signoff with revision B from a clean checkout
===========================================================

1. The run
----------

``make signoff THREADS=8`` ran in a clean clone of commit 2ace454 with an
empty build folder and the locked limits beside it. At that commit ``make
signoff`` builds both levels, judges revision A, builds revision B of both
levels by ECO and judges it, and runs the own checks. The lane's sign-off,
checks and revision B ran beside the top's build, and the top's checks
beside its revision B. The machine carried other runs for most of it (a
CI run and a top preview at lower priority, section 6).

The steps, with the times at which each ended:

======================  ============  ===================================================
Step                    Time          Result
======================  ============  ===================================================
``build-lane``          31 min        GDS and views
``build-top``           2 h 52 min    synthesis, floorplan and grid 2 min, placement 8,
                                      tree 21, routing 37, repair rounds 48, 26 and 23,
                                      finish and GDS 7
``lane``                14 min        ``SIGNOFF PASS txeq_lane: 28 passed``
lane checks             3 min         xcheck, scan-lane, pins-lane pass; targets-lane
                                      fails on utilization (54.31%)
``revb-lane``           18 min        ``SIGNOFF OPEN txeq_lane_revb: 27 passed; open:
                                      frozen, goals``
``top``                 29 min        ``SIGNOFF PASS txeq_top: 29 passed``
top checks              26 min        scan-top, targets-top, feed-points, ir-sum,
                                      pins-top pass; flat-timing fails
``revb-top``            1 h 11 min    round 1 with its detailed route, round 2, GDS and
                                      sign-off: ``SIGNOFF OPEN txeq_top_revb: 29
                                      passed; open: levels``
revision B checks       4 min         eco-targets of both levels pass; flat-timing-revb
                                      fails
whole run               5 h 8 min     exit status 2: targets-lane, flat-timing and
                                      flat-timing-revb fail, each in ``signoff/pending``
======================  ============  ===================================================


2. Revision A
-------------

The lane came out as in runs 005d, 012a and 014 (the same figures in its
sign-off report) and ended ``SIGNOFF PASS txeq_lane: 28 passed``.

The top's placement was byte for byte that of run 014, but its tree
database was not, although the tree stage's report lines were the same,
and the routing stage then gave a slightly different route (global route
usage 14.07% against 14.12%, setup at global route -33.3 ps against -33.4
ps). The cause was not traced. The repair rounds, with commit 0d1bbcd's
stop on long-wire buffering of routed nets in all three, read after
extraction at SS:

=======================  ==================  ==================
Extracted at SS          Run 014 (ps)        Run 016 (ps)
=======================  ==================  ==================
before round 1           -107.6              -119.7
before round 2           -27.9               -17.9
before round 3           -32.6               -26.8
final report             -3.1                +3.1
=======================  ==================  ==================

The final report gave setup +3.1 ps at SS, +129.0 at TT and +198.5 at FF,
and hold +15.4, +9.9 and +6.0 ps.

The top's sign-off ended ``SIGNOFF PASS txeq_top: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record`` (29 minutes). The
worst setup path is ``obs_data[106]`` into ``u_lane3`` at +3.1 ps at SS,
one of the inputs that cross the lane row from the west edge (run 014
section 3). The worst hold is +6.0 ps at FF, between two of the solver's
scan flops. Its figures (``runs/signoff.csv``):

==============================  ==========================================
Figure (sign-off)               Run 016
==============================  ==========================================
setup, func SS / TT / FF (ps)   +3.1 / +129.0 / +198.5
hold, func SS / TT / FF (ps)    +15.4 / +9.9 / +6.0
slew at the lanes' pins, SS     59.83 ps at ``u_lane0/cap_rd_addr[1]`` (limit 60)
port skew, dfe_clk / hclk, SS   19.7 / 1.6 ps
IR drop, VDD / VSS              1.508% / 1.534%
power at the workload, TT       135.8 mW
placed cells                    45,781
mutants, all / control          27 of 30 / 17 of 20
coverage, lines / branches      100% / 99.5%
DRC, LVS, routing               pass (258 rules), pass, 0 violations
==============================  ==========================================

3. Revision B
-------------

The lane's ECO round found no path failing at 986.43 ps and touched
nothing, so revision B's lane is revision A's database. Its sign-off ended
``SIGNOFF OPEN txeq_lane_revb (not signed off): 27 passed; open: frozen,
goals`` on the ``tool:`` row of ``signoff/pending``, which was tried again
in this run with signoff 1.6d and stops as before. ``make eco-targets``
gave ``ECO PASS txeq_lane: 0 cells touched over 1 rounds``.

The top's revision B rounds ran on this run's routed top and the lane's
revision B views (``make LEVEL=txeq_top revb``). Round 1 read 26 endpoints
short at 986.43 ps, with the worst at -27.8 ps at SS. It swapped Vt first,
then sized where the swaps left a path short of the setup margin::

    before: func SS setup -27.8 ps 26 failing, hold 15.4 ps 0 failing
    round 1 of txeq_top: setup 4.3 ps after Vt swaps
    round 1 of txeq_top: 152 instances touched, 152 of them for the first time
    round 1 of txeq_top: SLVT 904 of 45781 cells, 1.97%
    round 1 of txeq_top: 81 nets rerouted
    round 1 of txeq_top: detailed route ended with 0 violations
    after: func SS setup 1.1 ps 0 failing, hold 15.3 ps 0 failing
    after: func FF setup 171.0 ps 0 failing, hold 6.0 ps 0 failing
    round 2 of txeq_top: no failing path, no instance touched

The touched list of round 1 (``eco/touched/txeq_top_round1.txt``, written
by the round) has 152 instances, 54 resized and 98 swapped in Vt, 0.33% of
the top's 45,781 placed cells. Round 2's list has its header only.

=============================  ==================  ==================
Figure                         Run 015 (on 012d)   Run 016
=============================  ==================  ==================
endpoints short at 986.43 ps   17                  26
setup, func SS, after (ps)     +6.8                +1.1
hold, func FF, after (ps)      +4.0                +6.0
instances touched              144 (0.31%)         152 (0.33%)
SLVT cells                     944 (2.05%)         904 (1.97%)
=============================  ==================  ==================

The top's revision B sign-off ended::

    SIGNOFF OPEN txeq_top_revb (not signed off): 29 passed; open: levels;
    not applicable: antenna, rebuilt, faults, record

    fail txeq_lane: .../signoff/txeq_lane_revb/report.json says OPEN

Every check of the top's own passed at 986.43 ps. The only open item is
the lane's own OPEN, which the top's levels check carries up.

==============================  ==========================================
Figure (revision B sign-off)    Run 016
==============================  ==========================================
setup, func SS / TT / FF (ps)   +1.1 / +110.6 / +171.0
worst setup path, SS            ``u_lane0/dout_data[20]`` to ``dout_data[20]``
worst input path, SS            ``din_data[106]`` into ``u_lane3``, +5.1 ps
hold, func SS / TT / FF (ps)    +15.4 / +9.9 / +6.0
touched (sign-off's count)      0.374% (152 resized, 19 moved, of 45,781)
port skew, dfe_clk, SS          19.8 ps (limit 49.3)
IR drop, VDD / VSS              1.538% / 1.565%
power at the workload, TT       138.7 mW
frozen logic, pins, outline     0 changes
==============================  ==========================================

``make eco-targets`` on the top found 152 cells that differ between the
databases, all 152 listed, and SLVT at 904 of 45,781 cells (1.97%), and
passed. Flat timing of revision B fails as revision A's does (func SS
-39.2 ps on ``din_data[106]`` into ``u_lane3``, port registers 77.6 ps at
SS and 62.2 ps at FF from their mean), since the rounds touch no clock
cell, and shift mode passes at both corners. It is listed in
``signoff/pending``.

4. Own checks
-------------

Of the own checks, the lane's scan shift (8 chains, 776 shift cycles), the
top's (9 chains, 2,930 shift cycles), xcheck (5,233 ``dfe_clk`` cycles after
reset with no unknown output), the top's targets (SLVT 805 of 45,781 cells,
1.8%; port registers 10.1 ps from their mean at SS and 4.8 ps at FF),
feed-points, the IR sum and the pin order of both levels (243 and 489 pins)
pass. The IR sum per rail:

=====  ========  ========  ========  =========
Rail   Lane %    Top %     Sum %     Limit %
=====  ========  ========  ========  =========
VDD    0.891     1.508     2.399     3.0
VSS    0.870     1.534     2.405     3.0
=====  ========  ========  ========  =========

The lane's targets fail on utilization alone (54.31%, as in runs 005d and
014). Flat timing fails in func mode as before::

    setup WNS -35.8 ps, TNS -402.3 ps, hold WNS 26.1 ps
    port clocks dfe_clk: 387 registers, insertion 593.5 / 648.4 / 726.0 ps
      (min, mean, max), 77.6 ps from the mean (limit 30)
    FLAT FAIL txeq_top func SS: 2 misses

The worst path is ``obs_data[105]`` into ``u_lane3/obs_data_q[21]_reg``.
At FF the port registers lie 62.2 ps from their mean. Shift mode passes at
both corners. Both misses stay in ``signoff/pending``, now with this run's
figures.

5. Hand-off views of revision B
-------------------------------

``make LEVEL=txeq_lane REVISION=B THREADS=4 handoff`` on this run's lane
ended ``HANDOFF PASS txeq_lane B: 11 views`` and ``PINS PASS txeq_lane:
243 pins of build/txeq_lane_revb/final.odb`` in 6 minutes.

``make LEVEL=txeq_top REVISION=B THREADS=4 handoff`` on the top's revision B
database then ended ``HANDOFF PASS txeq_top B: 11 views`` and ``PINS PASS
txeq_top: 489 pins of build/txeq_top_revb/final.odb`` in 10 minutes,
beside the top's revision B sign-off. The views are not committed.

6. The solver fix and the routing stage
---------------------------------------

While this run went on, a check of the interface document against the RTL
found a fault in the solver's centre-tap check, and the bench's quiet run
was given open returns on chains 10 and 12 that reach it (commit 9d4edd5).
That run failed on the RTL of this run and passed once the check negated
each part at 10 bits (commit 6339ca4). This run's top therefore carries
the fault, and its figures stand for the flow, not for the release. The
lane does not contain the solver.

The top of commit 6339ca4 was built by make at 8 threads, at low priority
beside this run, on this run's lane. Its placement and tree differ from
this run's::

    place:  setup_wns_ps -137.2   grt_usage_pct 17.47   grt_overflow 648
    cts:    setup_wns_SS_ps -52.2   hold_wns_FF_ps -1.3

and its routing stage stopped::

    M4   758658   98876   13.03%   1 / 0 / 2
    M6   541809   38538    7.11%   1 / 0 / 1
    [ERROR GRT-0116] Global routing finished with congestion.

All three overflows lie in one spot, at (301, 108) um in the margin above
the lane row, where the margin meets the channel between ``u_lane2`` and
``u_lane3``. The nets there are ``cap_rd_data`` bits, accumulator and
register nets with their long-wire buffers, and the clock nets of
``u_lane2`` and ``u_lane3``. The same spot held the last overflows of runs
009f and 012a. With up to 100 rounds of rip-up in place of 30, the same
database routed globally with no overflow after 35 rounds (usage 14.48%,
setup -51.8 ps at SS). Commit ad66030 allows 100 rounds in the routing
stage and the repair rounds. The router stops once no overflow is left,
so a level that cleared within 30 rounds is routed as before.

The routing stage of the fixed RTL then ran to its end in a separate work
tree at 4 threads, with the 100 rounds given on the make command line
(``GLOBAL_ROUTE_ARGS``), which the committed flow now has built in:

============================  ==================  ==================
Routing stage                 Run 016             Fixed RTL
============================  ==================  ==================
global route usage            14.07%              14.48%
global route overflow         0                   0 (after 35 rounds)
setup at global route, SS     -33.3 ps            -51.8 ps
hold at global route, FF      -3.4 ps             -2.9 ps
detailed route violations     0                   0
============================  ==================  ==================

The fixed RTL's top starts its repair rounds 18.5 ps further behind at
global route than this run's top did. Its first repair round ran at 4
threads at low priority, and the second round's extraction was read before
that round was stopped:

=======================  ==================  ==================
Extracted at SS          Run 016 (ps)        Fixed RTL (ps)
=======================  ==================  ==================
before round 1           -119.7              -155.5
before round 2           -17.9               -50.3
=======================  ==================  ==================

The worst endpoints of the first round are the same kind as in this run,
``din_data`` into ``u_lane3`` and ``obs_data`` into ``u_lane0``. Whether
two more rounds close the fixed top was not seen.

7. Not done
-----------

The fixed RTL has not been through ``make signoff``, and its top has no
sign-off run. The route of the lane was not compared with a rerun under
100 rounds of rip-up, so that it routes as before rests on the router
stopping at no overflow. The cause of the tree database differing from
run 014's at the same commit of the flow and thread count was not traced.
Flat timing still prints about 1,800 "Warning 101: object 'NULL' not
found" lines, not traced.
