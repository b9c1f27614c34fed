.. ============================================================================
.. 021-release-signoff.rst : make signoff of release 1.1, clean checkout
.. ============================================================================

Run 021: make signoff of release 1.1 from a clean checkout
==========================================================

1. The run
----------

``make signoff THREADS=8`` ran in a clean clone of commit 130c890 with an
empty build folder and the locked limits beside it, from 22:01 to
02:23 (4 h 21 min) with no other run on the machine (beside it ran only
the reading of its logs and reports, and a trial of the insertion report of
section 5 on run 020g's round, 1 thread for under two minutes a corner,
while the lane was being built). At that commit the top's revision B takes
one ECO round, which first balances the clocks of the top and the lanes
(``eco/balance.tcl``, run 020) and then takes series buffers out and swaps
Vt on the paths within the setup margin (commit 8648e56). The steps, with
the time each took:

======================  ============  ===================================================
Step                    Time          Result
======================  ============  ===================================================
``build-lane``          36 min        GDS and views
``build-top``           2 h 26 min    synthesis, floorplan and grid 2 min, placement 9,
                                      tree 28, routing 35, repair rounds 21, 23 and 20,
                                      finish 2, GDS 6
``lane``                14 min        ``SIGNOFF PASS txeq_lane: 28 passed``
lane checks             2 min         xcheck, scan-lane, pins-lane pass; targets-lane
                                      fails on utilization (54.31%)
``revb-lane``           19 min        ``SIGNOFF OPEN txeq_lane_revb: 27 passed; open:
                                      frozen, goals``
``top``                 32 min        ``SIGNOFF PASS txeq_top: 29 passed``
top checks              22 min        scan-top, targets-top, feed-points, ir-sum and
                                      pins-top pass; flat-timing fails
``eco-top``             48 min        round 1 with the clock balance, beside the top's
                                      sign-off and checks
``revb-top``            28 min        ``SIGNOFF OPEN txeq_top_revb: 28 passed; open:
                                      slack, levels``
revision B checks       4 min         eco-targets of both levels pass; flat-timing-revb
                                      fails
whole run               4 h 21 min    exit status 2: targets-lane, flat-timing and
                                      flat-timing-revb fail
======================  ============  ===================================================

The lane's branch (its sign-off, checks and revision B, 35 minutes) ran
beside the top's build, and the top's revision B round beside its sign-off
and checks. The top's build took 2 h 26 min, against 3 h 19 min in run 019
and 3 h 4 min in run 017 on the same databases; every stage was shorter
(routing 35 minutes against 51, the three repair rounds 64 minutes against
86). The cause was not traced; the machine had no other run in either.

2. Revision A
-------------

Both levels were built again from the committed files and came out byte
for byte as in runs 017 and 019: the lane's ``final.odb`` (md5
dfae2e18...), and the top's synthesis netlist, floorplan, tree database,
routed database (``route.odb``, md5 ef883bcb...) and ``final.odb`` (md5
594da323...). Revision A's RTL, scripts and databases are those of release
1.0.

The lane ended ``SIGNOFF PASS txeq_lane: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` and the top ``SIGNOFF
PASS txeq_top: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record``, with run 019's figures (lane setup +127.6 ps at SS and
hold +6.6 ps at FF; top setup +5.9 ps at SS and hold +5.9 ps at FF, power
135.9 mW at the workload). ``runs/signoff.csv`` did not change for them.

3. Own checks of revision A
---------------------------

xcheck, the scan shift of both levels (top: 9 chains, 2,930 shift
cycles), the pin order of both levels (243 and 489 pins), the top's targets
(SLVT 842 of 46,065 cells, 1.8%), feed-points and the IR sum (2.399% VDD,
2.405% VSS against 3%) pass. The lane's targets fail on utilization alone
(54.31% against 52 +- 2), and flat timing of revision A fails in func mode
with run 019's figures::

    func SS: setup WNS -28.2 ps, TNS -168.9 ps, hold WNS 27.7 ps,
             port registers 611.6 / 658.8 / 710.1 ps, 51.3 ps from the mean
    func FF: setup WNS 179.7 ps, hold WNS 7.1 ps, port registers 44.4 ps
             from the mean (limit 30)
    shift SS and FF: pass (setup 199.0 / 521.4 ps, hold 19.0 / 5.9 ps)

4. Revision B
-------------

The lane's ECO round found no path failing at 986.43 ps and touched
nothing, as in runs 016 to 019. Its sign-off ended ``SIGNOFF OPEN
txeq_lane_revb (not signed off): 27 passed; open: frozen, goals``: signoff
1.6d's frozen check still stops with "frozen.start is the final layout
itself" on the unchanged database, so the two ``tool:`` rows of
``signoff/pending`` stay, tried again in this run. ``make eco-targets`` on
the lane ended ``ECO PASS txeq_lane: 0 cells touched over 1 rounds``.

The top's one round ran on this run's routed top and the lane's revision B
views, and came out as attempt 020g of run 020, whose scripts it ran; its
``final.odb`` is byte for byte 020g's round (md5 a9273b5d..., made there at
7 threads)::

    before: func SS setup -24.9 ps 22 failing, hold 19.0 ps 0 failing
    clock balance before SS: top 614.7, u_lane0 655.1, u_lane1 625.8,
                             u_lane2 641.6, u_lane3 692.9 ps
    clock balance predicted SS: top 652.0, u_lane0 648.6, u_lane1 643.8,
                                u_lane2 649.2, u_lane3 661.2 ps
    clock balance: 1 delay buffers removed, 2 added, 5 swapped
    after the clock balance, setup -83.6 ps, 57 setup endpoints fail
    79 series buffers removed, 62 nets merged, setup -46.0 ps
    setup -21.6 ps after Vt swaps
    232 instances touched; SLVT 920 of 45987 cells, 2.00%
    121 nets rerouted; detailed route ended with 0 violations
    after: func SS setup -28.8 ps 16 failing, hold 18.8 ps 0 failing
    after: func FF setup 170.1 ps 0 failing, hold 5.7 ps 0 failing

The touched list that the round wrote is committed
(``eco/touched/txeq_top_round1.txt``, 232 instances: 2 buffers added, 80
removed, 37 resized and 113 swapped in Vt). ``make eco-targets`` on the
top ended ``ECO PASS txeq_top: 232 cells touched over 1 rounds`` (0.50% of
46,065; SLVT 920 of 45,987 cells, 2.00%).

The top's revision B sign-off ended::

    SIGNOFF OPEN txeq_top_revb (not signed off): 28 passed; open: slack,
    levels; not applicable: antenna, rebuilt, faults, record

``slack`` is open on one item, setup in func mode at SS: -28.8 ps on
``din_data[86]`` to ``u_lane3/din_data[2]``, 16 of 10,338 endpoints, -246.9
ps in all. It is the pending row that run 020 wrote from the round's own
timing, which this sign-off confirms to 0.1 ps. The other 41 slack items
pass: setup +98.5 ps at TT and +170.1 ps at FF, hold +18.8 ps at SS, +12.1
ps at TT and +5.7 ps at FF, and the outputs of the samples out +17.0 ps at
SS. ``levels`` is open through the lane's ``tool:`` row. Power is 138.7 mW
at the workload, the slew at the lanes' data pins at most 52.2 ps
(``u_lane2/obs_data[21]``, limit 60), the skew of the top's dfe_clk port
registers 8.0 ps, the IR drop 1.54% VDD and 1.56% VSS, and sign-off's
touched share 0.53% (``touched_pct`` 0.534934); DRC, LVS, routing and every
other check pass.

Revision B's flat timing passes at FF and in shift mode, and every port
register lies within 30 ps of their mean; it fails at SS, on the din bus
into ``u_lane3``::

    func SS: setup WNS -36.1 ps, TNS -352.0 ps, hold WNS 27.4 ps,
             port registers 634.6 / 659.1 / 680.8 ps, 24.5 ps from the mean
    func FF: setup WNS 157.6 ps, hold WNS 6.3 ps, port registers 377.3 /
             398.7 / 426.2 ps, 27.5 ps from the mean (limit 30)
    shift SS: setup 163.3 ps, hold 18.8 ps, pass
    shift FF: setup 487.3 ps, hold 5.7 ps, pass

These are the figures of attempt 020g. Release 1.0 read -14.9 ps there,
with the port registers 52.6 ps (SS) and 45.3 ps (FF) from their mean: its
top counted the budgets from its own registers, 38 ps ahead of the lanes',
and so passed its own sign-off on paths that flat timing failed. The miss
is the floorplan bound of run 020 section 2, with seven attempts in run 020
section 4; a register stage on the din bus at the west edge would remove
it (run 020 section 5), and is an RTL change, not a revision B means.

5. Clock insertion of revision B
--------------------------------

After the run, ``make LEVEL=txeq_top THREADS=2 insertion`` (the target and
``eco/insertion.tcl`` added after the run's commit; they read the
databases and change none) wrote the late rising arrival of each clock at
revision B from the round's database and its extraction at each corner,
one corner a session, in 2 min 49 s::

    ps                          SS      TT      FF
    dfe_clk, top registers      615.0 / 651.5 / 694.8   (min / mean / max)
                                        452.9 / 479.8 / 511.2 (TT)
                                                358.7 / 380.5 / 405.7 (FF)
    dfe_clk at u_lane0 pin      370.3   272.1   216.0
    dfe_clk at u_lane1 pin      365.9   270.2   214.9
    dfe_clk at u_lane2 pin      370.9   278.7   225.9
    dfe_clk at u_lane3 pin      382.5   293.8   243.5
    lane, pin to mean flop      291.4   213.3   170.8   (lane's final report)
    hclk, top registers (mean)  75.9    55.5    44.2

The same session on attempt 020g's round gave the same figures. Named with
a round that has no extraction (``ECO_ROUNDS=2``), the target stopped with
"insertion: build/txeq_top_revb/round2/SS.spef is missing" and exit status
2.

6. Hand-off of revision B
-------------------------

After the run, on its databases and in its clone, ``make LEVEL=txeq_lane
REVISION=B THREADS=8 handoff`` ended ``HANDOFF PASS txeq_lane B: 11 views``
and ``PINS PASS txeq_lane: 243 pins of build/txeq_lane_revb/final.odb as in
doc/pins/txeq_lane.pins`` in 5 minutes, and then ``make LEVEL=txeq_top
REVISION=B THREADS=8 handoff`` ended ``HANDOFF PASS txeq_top B: 11 views``
and ``PINS PASS txeq_top: 489 pins of build/txeq_top_revb/final.odb as in
doc/pins/txeq_top.pins`` in 9 minutes. The views are not committed.

The clock arcs on ``dfe_clk`` of the top's Liberty views, rising (falling)
in ps, read off the views::

    corner  min_clock_tree_path   max_clock_tree_path
    SS      320.0 (357.7)         638.0 (732.2)
    TT      239.7 (256.9)         265.3 (510.4)
    FF      192.5 (199.6)         222.2 (236.5)

At TT and FF the rising ``max_clock_tree_path`` lies some 190 and 140 ps
before the top's earliest register (452.9 and 358.7 ps, section 5), and at
TT it is half the falling arc; at SS it lies 13 ps before the registers'
mean. The cause was not traced. Revision A's views, made again from this
run's databases for the comparison (``make LEVEL=txeq_lane REVISION=A
THREADS=6 handoff`` and then ``LEVEL=txeq_top``, both ``HANDOFF PASS`` with
11 views and the pin order check passing, beside the CI rehearsal), read
302.4 / 370.3 ps at SS, 225.4 / 287.1 at TT and 180.3 / 238.5 at FF (min /
max, rising), near the lane pins' arrival (329 to 416 ps at SS in
section 2.3 of the integration notes) and far before the top's registers,
so the arcs did not give the registers' insertion in release 1.0 either.
The integration notes give the registers' arrivals of section 5 as the
block's insertion and name the arcs as not to be used for it. The lane's views carry the arcs of section 2.2 of the integration
notes, as in release 1.0.

7. Release 1.1
--------------

Release 1.1 is commit 130c890. Revision A is release 1.0's, byte for
byte, with ``SIGNOFF PASS`` at both levels. Revision B's top now balances
the clocks of its registers and the lanes', so its own sign-off and flat
timing agree, and both read the same miss on the din bus into ``u_lane3``.
The design is not signed off by the specification's rule. Open, each in
``signoff/pending`` with its figure, cause and attempts:

- revision B of the lane, ``SIGNOFF OPEN`` on its ``tool:`` rows, and so
  revision B of the top on ``levels``;
- revision B of the top, setup at SS -28.8 ps (its own sign-off) and -36.1
  ps (flat timing), a floorplan bound;
- flat timing of revision A (func SS -28.2 ps, port registers 51.3 / 44.4
  ps from their mean);
- the lane's utilization, 54.31% against 52 +- 2.

8. Not done
-----------

``signoff run --release`` was not run, since items stay open. No further
round was tried on this run's databases: the second round of run 020 lost
10 ps, and the bound needs an RTL change. The trial of the insertion report
beside the lane's build (section 1) used one thread and changed no file of
the run.
