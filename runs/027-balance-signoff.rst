.. ============================================================================
.. 027-balance-signoff.rst : make signoff with the top's balance round
.. ============================================================================

Run 027: make signoff with the top's revision A balance round
=============================================================

1. The run
----------

``make signoff THREADS=8`` ran in a clean clone of commit 3c03571 with an
empty build folder, from 19:44 to 01:10 (5 h 26 min). The commit holds the
RTL of run 024, the top's revision A balance round (run 025) and the
testbench's placed updates of the capture's first miss. Beside the run
ran, at 4 threads or at low priority, the hand-offs of section 5 and one
flat timing session of 2 threads on the balance round's own extraction
(section 3). The steps:

======================  ============  ===================================================
Step                    Ended         Result
======================  ============  ===================================================
``build-lane``          20:12         GDS and views, byte for byte as runs 017 to 026
``lane``                20:25         ``SIGNOFF PASS txeq_lane: 28 passed``
lane checks             20:28         xcheck, scan-lane, pins-lane pass; targets-lane
                                      fails on utilization (54.31%, listed)
``revb-lane``           21:25         ``SIGNOFF PASS txeq_lane_revb: 29 passed``
``eco-targets-lane``    21:25         pass, 224 instances (0.67%)
``build-top``           23:43         routed at 21:33, repair rounds at 22:18, 22:40
                                      and 23:04, balance round at 23:31
``top``                 00:16         ``SIGNOFF OPEN txeq_top: 28 passed; open: goals``
top checks              00:41         scan-top, targets-top, feed-points, ir-sum,
                                      pins-top pass; revision-a and flat-timing fail
``eco-top``             00:35         two rounds, 57 and 0 instances
``revb-top``            01:06         ``SIGNOFF FAIL txeq_top_revb: 28 passed;
                                      failed: slack; open: goals`` (section 4)
``eco-targets-top``     01:06         pass, 57 instances (0.12%), SLVT 1.82%
``flat-timing-revb``    01:09         fails at func SS (-1.6 ps); FF and shift pass
======================  ============  ===================================================

2. Revision A
-------------

The lane's ``final.odb`` came out byte for byte as in run 024 (md5), and
its sign-off read as there::

    SIGNOFF PASS txeq_lane: 28 passed
    setup +127.6 ps at SS, hold +6.6 ps at FF, bench_update_cycles=6136

The top's synthesis, floorplan, power grid and placement came out byte for
byte as run 024's. Its tree database differs from run 024's in the
orientation of the same two cells as in run 026
(``u_covacc/g_unit[0].u_cmac/g_mult[1].u_booth/_2594_`` MX for R180,
``hold7284`` MY for R0), so runs 026 and 027 agree with each other and
not with run 024; from there the routes differ from run 024's. The three
repair rounds on the extracted routes started from -63.7, -47.7 and -52.1
ps at SS (run 026's first round also read -63.7 ps), and the third ended
at -1.9 ps after its lane clock shift.

The balance round (``eco/round.tcl``, ``ECO_REVISION=A``) read the
lanes' late register means at SS as 645.3 (``u_lane0``), 615.0, 605.2 and
684.7 ps (``u_lane3``), the top's 595.2 ps (run 024: 645.7, 615.6, 602.1,
683.4 and 595), removed one delay buffer of ``u_lane3`` and swapped two
(``u_lane3`` to 671.5 ps, ``u_lane2`` to 617.0 ps predicted), took 9
series buffers off, resized 10 cells and swapped Vt: 32 instances, SLVT 1.79%, 27 nets
rerouted, 0 router violations. Its own timing after extraction: setup
+8.8 ps at SS, hold +6.0 ps at FF, shift mode passing. The list is
``eco/touched/txeq_top_balance.txt``, written by this run.

The finish, GDS and sign-off of revision A::

    SIGNOFF OPEN txeq_top (not signed off): 28 passed; open: goals
    setup_slack_ns=0.008796 hold_slack_ns=0.005986 power_mw=138.38

Setup +8.8 ps at SS (``u_lane0/dout_data[20]`` to ``dout_data[20]``;
internal paths +23.2 ps on ``din_data[88]`` to ``u_lane3/din_data[4]``),
+127.7 ps at TT and +198.8 ps at FF; hold +21.5 / +11.9 / +6.0 ps. Every
item of ``slack``, ``corners``, ``electrical`` (slew at the lanes' pins at
most 57.74 ps, ``u_lane2/din_data[7]``), ``clocks`` (``dfe_clk`` port skew
21.7 ps at SS), ``drc`` (258 rules), ``lvs``, ``equiv``, ``gatesim``,
``ir`` (1.57% VDD, 1.59% VSS), ``coverage`` (99.9% lines, 99.4% branches)
and ``mutants`` (28 of 30, 17 of 20) passes. The open item is
``bench_update_cycles`` (6,136 against 6,000), a row of ``signoff/pending``.
The top's own checks: scan shift (9 chains, 2,938 cycles), targets (SLVT
833 of 46,588 cells, 1.8%), feed points, the IR sum (VDD 0.891 + 1.567 =
2.459%, VSS 0.871 + 1.595 = 2.465%, limit 3%) and the pin order (489 pins
as committed) pass; ``revision-a`` fails, since the committed sums were
run 024's (section 5).

3. Flat timing of revision A
----------------------------

``make LEVEL=txeq_top flat-timing`` in the run, on the sign-off views of
both levels:

=====================================  ==================  ==========  ====================
Item                                   Releases 1.0, 1.1   Run 024     Run 027
=====================================  ==================  ==========  ====================
func SS setup                          -28.2 ps            -38.0 ps    -12.6 ps (TNS -39.3)
port registers from their mean, SS     51.3 ps             58.9 ps     50.0 ps
port registers from their mean, FF     44.4 ps             49.1 ps     40.2 ps
func FF hold                           --                  6.8 ps      6.3 ps
shift SS / FF                          pass                pass        pass (hold 21.5 / 6.0)
=====================================  ==================  ==========  ====================

The worst path is ``din_data[88]`` into ``u_lane3/u_fir/sample[4]_reg``,
the next ``obs_data[110]`` into ``u_lane3/obs_data_q[26]_reg``. The
``dfe_clk`` port registers span 592.9 ps (``u_solver/coef_data[24]_reg``,
with ``u_covacc``'s next) to 691.7 ps (``u_lane3/obs_data_q[11]_reg``)
about a mean of 642.8 ps at SS. Every figure is within those listed for
releases 1.0 and 1.1, and the flat-timing check still fails against the
specification's limits (a row of ``signoff/pending``).

A session of ``scripts/flat_timing.tcl`` on the balance round's own
extraction (its ``final.v`` and ``SS.spef``, with the lane's sign-off
views), run beside the finish, read the same -12.6 ps and 50.0 ps at SS.

4. Revision B
-------------

The lane's round came out as in runs 022 to 024: 224 instances (0.67%),
SLVT 117 cells, setup +16.8 ps at SS, ``SIGNOFF PASS txeq_lane_revb: 29
passed``.

The top's first round read the balanced revision A at -3.4 ps at SS and
-9.3 ps of hold at FF (8 endpoints, the new lane views' ``din``). Its clock
balance put the top's registers from 594.9 to 656.7 ps at SS, the common
mean at 657.0 ps (run 024: 642.3), ``u_lane3`` at 666.2 ps; with 5 buffers
added, 28 series buffers removed, 3 cells resized and 21 Vt swaps (57
instances) it read +12.1 ps at SS and +6.0 ps of hold at FF after
extraction. The second round found no failing path and touched nothing.
``make eco-targets``: 57 of 46,588 cells (0.12%), SLVT 848 of 46,565
(1.82%).

The revision B sign-off of the run::

    SIGNOFF FAIL txeq_top_revb (not signed off): 28 passed; failed: slack; open: goals
    fail pending/setup/func/SS: nothing fails under the pending row
    txeq_top_revb:slack:setup/func/SS: remove the row
    setup_slack_ns=0.012069 hold_slack_ns=0.005977 power_mw=141.17 touched_pct=0.12456

Every timing item passes: setup +12.1 ps at SS (``u_covacc/cap_rd_en[3]_reg``
to ``u_lane3/cap_rd_en``), +129.7 ps at TT, +191.2 ps at FF; hold +21.5 /
+12.1 / +6.0 ps. The failed item is the pending row of run 024's miss,
which the run's commit still listed; the row was removed (commit 57699ea)
and the same configuration run again on this run's build at 6 threads in a
clean clone of that commit: from 00:41 to 01:21::

    SIGNOFF OPEN txeq_top_revb (not signed off): 29 passed; open: goals
    setup_slack_ns=0.012069 hold_slack_ns=0.005977 power_mw=141.17 touched_pct=0.12456

with ``slack`` 42 of 42 items passed and ``goals`` open on
``bench_update_cycles`` (6,136 against 6,000), a row of
``signoff/pending``. Its figures in ``runs/signoff.csv`` equal the run's.

Flat timing of revision B (``make LEVEL=txeq_top flat-timing-revb`` in the
run) fails at func SS by -1.6 ps (TNS -1.6 ps, one endpoint) from
``u_covacc/cap_rd_en[3]_reg`` into ``u_lane3/u_capture/obs_count[5]_reg``,
the top's own worst path, which its own timing passes at +12.1 ps; func FF
and shift mode pass, with the port registers 24.8 ps (SS) and 26.9 ps
(FF) from their mean (run 024: -14.0 ps on the din bus, 26.8 / 27.4 ps).
The din bus into ``u_lane3`` no longer binds in revision B.

5. Hand-offs and references
---------------------------

``runs/revision_a.md5`` was written again from this run's build: the
lane's five sums are unchanged, the top's ``route.odb`` and ``final.odb``
are new. ``make revision-a`` then passed in the run's clone (``REVISION A
PASS: 7 files as released``) and ``make revision-a-bad`` failed as it
must. The top's pins came out as committed (``PINS PASS txeq_top: 489
pins``).

``make handoff`` ran on this run's databases beside the run, the lane's at
4 threads after its sign-off, the top's at 2 threads at low priority: the
lane's revision A and B (``HANDOFF PASS txeq_lane A/B: 11 views``, ``PINS
PASS``, ``ARCS PASS txeq_lane B: 6 dfe_clk arcs``), the top's revision A
(``HANDOFF PASS txeq_top A: 11 views``, ``PINS PASS``), and, after ``make
LEVEL=txeq_top insertion`` (``dfe_clk`` at the top's registers 653.4 ps
at SS, 484.4 at TT, 386.0 at FF), the top's revision B (``HANDOFF PASS
txeq_top B: 11 views``, ``PINS PASS txeq_top: 489 pins``, ``ARCS PASS
txeq_top B: 6 dfe_clk arcs within -40 to +5 ps of the reference``, the
worst -16.5 ps). The route picture of the README is drawn from this run's
GDS (``make LEVEL=txeq_top route-picture``).

6. What was not run
-------------------

- No ``make signoff`` ran from the commit with the revision B pending row
  removed; the revision B sign-off of section 4 ran again on this run's
  build instead.
- The cause of the tree's two flipped cells against run 024 was not
  traced; runs 026 and 027 agree.
- The top's build took 3 h 31 min against run 024's 2 h 9 min (routing 45
  against 34 minutes, the first repair round 44 against 20); the cause was
  not traced.
