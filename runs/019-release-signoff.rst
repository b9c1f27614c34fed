.. ============================================================================
.. 019-release-signoff.rst : make signoff of release 1.0, clean checkout
.. ============================================================================

Run 019: make signoff of release 1.0 from a clean checkout
==========================================================

1. The run
----------

``make signoff THREADS=8`` ran in a clean clone of commit 9767bb6 with an
empty build folder and the locked limits beside it, from 05:05 to 10:38 (5 h 33 min)
with no other run on the machine (beside it ran only the reading of its
logs and reports). At that commit the top's revision B round takes series
buffers out of near-critical paths (commit 80c4c24), the top's sign-off and
own checks run beside its revision B rounds (commit e2caea8), and the top's
pin order file is the one written from run 017's routed top (commit
fbb583c). The steps, with the time each took:

======================  ============  ===================================================
Step                    Time          Result
======================  ============  ===================================================
``build-lane``          36 min        GDS and views
``build-top``           3 h 19 min    synthesis, floorplan and grid 2 min, placement 11,
                                      tree 38, routing 51, repair rounds 31, 28 and 27,
                                      finish 2, GDS 9
``lane``                16 min        ``SIGNOFF PASS txeq_lane: 28 passed``
lane checks             3 min         xcheck, scan-lane, pins-lane pass; targets-lane
                                      fails on utilization (54.31%)
``revb-lane``           24 min        ``SIGNOFF OPEN txeq_lane_revb: 27 passed; open:
                                      frozen, goals``
``top``                 38 min        ``SIGNOFF PASS txeq_top: 29 passed``
top checks              31 min        scan-top, targets-top, feed-points, ir-sum and
                                      pins-top pass; flat-timing fails
``eco-top``             58 min        rounds 1 and 2 beside the top's sign-off and checks
``revb-top``            35 min        ``SIGNOFF OPEN txeq_top_revb: 29 passed; open:
                                      levels``
revision B checks       4 min         eco-targets of both levels pass; flat-timing-revb
                                      fails
whole run               5 h 33 min    exit status 2: targets-lane, flat-timing and
                                      flat-timing-revb fail
======================  ============  ===================================================

The lane's branch (its sign-off, checks and revision B, 43 minutes) ran
beside the top's build, and the top's revision B rounds beside its
sign-off and checks. Run 017, in which the top's rounds waited for its
sign-off, took 5 h 58 min; the top's build took 15 minutes longer here
(3 h 4 min in run 017), on the same databases.

2. Revision A
-------------

Both levels were built again from the committed files and came out byte
for byte as in run 017: the lane's ``final.odb`` (md5 dfae2e18...), and the
top's synthesis netlist, floorplan, routed database (``route.odb``, md5
ef883bcb...) and ``final.odb`` (md5 594da323...). The top's repair rounds
read, after extraction at SS, -155.5, -50.3 and -52.9 ps before rounds 1
to 3, as in run 017, with 0 router violations after each.

The lane ended ``SIGNOFF PASS txeq_lane: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` and the top ``SIGNOFF
PASS txeq_top: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record``. Their figures are those of run 017, so
``runs/signoff.csv`` did not change for them:

==============================  ==========================  ==========================
Figure (sign-off)               Lane                        Top
==============================  ==========================  ==========================
setup, func SS (ps)             +127.6                      +5.9
hold, func, worst corner (ps)   +6.6 (FF)                   +5.9 (FF)
period of dfe_clk (ns)          1.0172                      1.0172
cells, synthesized              31,038                      41,455
die / core (um2)                11,482 / 11,022             96,132 / 94,716
power at the workload (mW)      27.5                        135.9
timed endpoints                 17,194                      21,016
==============================  ==========================  ==========================

3. Own checks of revision A
---------------------------

xcheck, the scan shift of both levels (lane 8 chains; top 9 chains, 2,930
shift cycles), the pin order of both levels, the top's targets (SLVT 842
of 46,065 cells, 1.8%; port registers 8.3 ps from their mean at SS and 4.9
ps at FF), feed-points and the IR sum (2.399% VDD, 2.405% VSS against 3%)
pass. **The top's pin order passes** (``PINS PASS txeq_top: 489 pins of
build/txeq_top/final.odb as in doc/pins/txeq_top.pins``): the file written
from run 017's routed top in commit fbb583c matches the layout that make
builds, which closes the miss of run 017 section 3.

The lane's targets fail on utilization alone (54.31% against 52 +- 2), as
in runs 005d, 014, 016 and 017 (``signoff/pending``, three attempts in run
013). Flat timing fails in func mode with run 017's figures, as the
databases are the same::

    func SS: setup WNS -28.2 ps, TNS -168.9 ps, hold WNS 27.7 ps
             port clocks dfe_clk: 387 registers, 611.6 / 658.8 / 710.1 ps,
             51.3 ps from the mean (limit 30)
    func FF: setup WNS 179.7 ps, hold WNS 7.1 ps, port registers 44.4 ps
             from the mean (limit 30)
    shift SS: setup 199.0 ps, hold 19.0 ps, pass
    shift FF: setup 521.4 ps, hold 5.9 ps, pass

Both misses stand in ``signoff/pending`` with their cause and three
attempts.

4. Revision B
-------------

The lane's ECO round found no path failing at 986.43 ps and touched
nothing, as in runs 016 and 017, and its sign-off ended ``SIGNOFF OPEN
txeq_lane_revb (not signed off): 27 passed; open: frozen, goals`` on the
``tool:`` rows of ``signoff/pending`` (setup +96.8 ps at SS at 986.43 ps,
hold +6.6 ps). ``make eco-targets`` on the lane ended ``ECO PASS
txeq_lane: 0 cells touched over 1 rounds``.

The top's rounds ran beside its sign-off (step ``eco-top``) on this run's
routed top and the lane's revision B views, and came out as in run 018::

    before: func SS setup -24.9 ps 22 failing, hold 19.0 ps 0 failing
    round 1 of txeq_top: 24 series buffers removed, 16 nets merged, setup -17.3 ps
    round 1 of txeq_top: setup -3.8 ps after Vt swaps
    round 1 of txeq_top: 171 instances touched, 171 of them for the first time
    round 1 of txeq_top: SLVT 891 of 46041 cells, 1.94%
    round 1 of txeq_top: 137 nets rerouted
    round 1 of txeq_top: detailed route ended with 0 violations
    after: func SS setup 12.3 ps 0 failing, hold 18.9 ps 0 failing
    after: func FF setup 183.1 ps 0 failing, hold 5.7 ps 0 failing

Round 2 found nothing to repair. The top's revision B ``final.odb`` is byte
for byte run 018's (md5 aaac108f...), and the touched lists that the rounds
wrote are those committed (``eco/touched/txeq_top_round1.txt``, 171
instances; ``round2.txt``, none).

The top's revision B sign-off ended::

    SIGNOFF OPEN txeq_top_revb (not signed off): 29 passed; open: levels;
    not applicable: antenna, rebuilt, faults, record

``levels`` is open only through the lane's ``tool:`` row. Its figures are
those of run 018: setup +12.3 ps at SS, hold +5.7 ps at FF, power 138.8 mW
at the workload, touched 0.46% by sign-off's count (``touched_pct``
0.46263). ``make eco-targets`` on the top ended ``ECO PASS txeq_top: 171
cells touched over 2 rounds`` (0.37% of 46,065; SLVT 891 of 46,041 cells,
1.94%). Revision B's flat timing fails in func mode as in run 018::

    func SS: setup WNS -14.9 ps, TNS -228.2 ps, hold WNS 27.4 ps,
             port registers 52.6 ps from the mean (limit 30)
    func FF: setup WNS 163.3 ps, hold WNS 6.4 ps, port registers 45.3 ps
             from the mean (limit 30)
    shift SS: setup 168.9 ps, hold 18.9 ps, pass
    shift FF: setup 490.7 ps, hold 5.7 ps, pass

5. Against the README
---------------------

Every verdict and figure that the run printed was compared with the
README at commit 9767bb6. The verdicts, the figures of both levels of
revision A (run 017's) and of revision B (run 018's), the own checks that
fail and their figures agree with it. Two things differ: the top's pin
order, which the README gave as not yet checked in a ``make signoff``,
passes; and the whole run took 5 h 33 min, where the README gave run 017's
5 h 58 min, in which the top's rounds still waited for its sign-off. The README was then written again on this
run.

6. Release 1.0
--------------

Release 1.0 is commit 9767bb6. It is signed off at revision A
(``SIGNOFF PASS`` of both levels in this run). It is not signed off at
revision B, and three items stay open, each in ``signoff/pending`` with its
figure, cause and attempts:

- revision B of the lane, ``SIGNOFF OPEN`` on ``tool:`` rows: the frozen
  check stops on a database that the ECO round left unchanged, because no
  lane path fails at 986.43 ps; and revision B of the top, ``SIGNOFF
  OPEN`` on ``levels``, which carries the lane's verdict up;
- flat timing across the levels at both revisions (func SS -28.2 ps at
  revision A and -14.9 ps at revision B, and the port registers' spread of
  51.3 and 52.6 ps against 30);
- the lane's utilization, 54.31% against 52 +- 2.

7. Not done
-----------

The hand-off views were not made again from this run; those of runs 017
(revision A) and 018 (revision B) were made from byte-identical
databases. ``signoff run --release`` was not run, since items stay open.
Revision B of the lane can only end ``SIGNOFF PASS`` once the frozen check
accepts an unchanged database; nothing in the project can change that.
