.. ============================================================================
.. 024-wait-records-signoff.rst : make signoff of the current RTL
.. ============================================================================

Run 024: make signoff of the current RTL from a clean checkout
==============================================================

1. The run
----------

``make signoff THREADS=8`` ran in a clean clone of commit 0def156 with an
empty build folder, from 00:17 to 04:27 (4 h 10 min). The commit holds the
RTL of commit b883a21: the solver's per-chain wait records for a swap and
the register file's refusals of commands to a waiting chain, correlations
included. It is the first layout of that RTL. Beside the run ran short
OpenROAD sessions of 4 threads (section 5), the hand-offs of section 6 and,
from 03:51, the trials of section 4. The steps:

======================  ============  ===================================================
Step                    Ended         Result
======================  ============  ===================================================
``build-lane``          00:41         GDS and views, byte for byte as runs 017 to 023
``lane``                00:55         ``SIGNOFF PASS txeq_lane: 28 passed``
lane checks             00:56         xcheck, scan-lane, pins-lane pass; targets-lane
                                      fails on utilization (54.31%)
``revb-lane``           01:41         ``SIGNOFF PASS txeq_lane_revb: 29 passed``
``build-top``           02:50         synthesis to GDS in 2 h 9 min
``top``                 03:24         ``SIGNOFF OPEN txeq_top: 28 passed; open: goals``
top checks              03:46         scan-top, targets-top, feed-points, ir-sum pass;
                                      revision-a, flat-timing and pins-top fail
``eco-top``             03:50         one round, 97 instances
``revb-top``            04:23         ``SIGNOFF OPEN txeq_top_revb: 28 passed; open:
                                      slack, goals``
revision B checks       04:27         eco-targets of both levels pass;
                                      flat-timing-revb fails
======================  ============  ===================================================

The ``goals`` item that is open at the top in both revisions is
``bench_update_cycles`` (6,133 cycles against 6,000), a row of
``signoff/pending`` since the update time is counted from the COMMAND write.
``revision-a`` and ``pins-top`` fail because the committed sums and pin
order were those of release 1.1's layout; both were written again from
this run (section 3).

2. Revision A
-------------

The lane's RTL did not change, and its ``final.odb`` and four views came out
as in runs 017 to 023. The lane's sign-off::

    SIGNOFF PASS txeq_lane: 28 passed
    setup +127.6 ps at SS, hold +6.6 ps at FF

The top has 41,962 cells after synthesis (41,944 in run 023, 41,455 in
release 1.1). Its three repair rounds on the extracted routes read -131.0,
-88.3 and -69.4 ps at SS, and the final report, after the third round's
lane clock shift, +1.0 ps at SS, +122.5 ps at TT and +186.9 ps at FF, with
hold +22.4 / +11.9 / +6.0 ps. The top's sign-off::

    SIGNOFF OPEN txeq_top (not signed off): 28 passed; open: goals
    setup_slack_ns=0.000971 hold_slack_ns=0.005951 power_mw=138.17

Every item of ``slack`` (42), ``corners``, ``drc``, ``lvs``, ``equiv``,
``gatesim``, ``ir`` and ``mutants`` passes. Scan shift (9 chains, 2,938
cycles), the top's targets (SLVT 833 of 46,586 cells, 1.8%), feed points
and the IR sum (VDD 0.891 + 1.561 = 2.453%, VSS 0.871 + 1.589 = 2.459%,
limit 3%) pass. Flat timing across the levels fails in func mode at SS:
setup -38.0 ps (TNS -162.1 ps) on ``din_data[88]`` into
``u_lane3/u_fir/sample[4]_reg``, and the port registers 58.9 ps (SS) and
49.1 ps (FF) from their mean against 30. Func FF and shift mode pass.

3. Revision A's references
--------------------------

The top's ``route.odb`` and ``final.odb`` are new, so ``runs/revision_a.md5``
was written again from this run's build (the lane's five sums unchanged),
and ``make revision-a`` passes on it while its bad input fails. The flow
moved 88 of the top's pins, each along its own edge and on its own layer
(87 on the south edge, ``dfe_rst_n`` on the west), so
``doc/pins/txeq_top.pins`` was written again with ``make LEVEL=txeq_top
pin-order`` from this run's top; the top's hand-off of revision A then
ended ``PINS PASS txeq_top: 489 pins``. The integration notes list the
moved pins.

4. Revision B
-------------

The lane's round came out as in runs 022 and 023: 224 instances (0.67%),
SLVT 117 cells, setup +16.8 ps at SS. ``SIGNOFF PASS txeq_lane_revb: 29
passed``.

The top's round balanced the clocks (``u_lane3`` moved from 683.4 to 640.6
ps at SS, the common mean 642.3 ps), removed 48 series buffers and swapped
and sized cells, 97 instances in all (0.21%, SLVT 1.83%). Before the round
the worst path was ``scan_out[0]`` at -5.9 ps; after it one endpoint
failed::

    after:  func SS setup -15.2 ps 1 failing, hold 22.3 ps
            func FF setup 153.1 ps, hold 6.0 ps

and the sign-off read the same endpoint::

    SIGNOFF OPEN txeq_top_revb (not signed off): 28 passed; open: slack, goals
    fail setup/func/SS: -0.015162 ns, din_data[87] to u_lane3/din_data[3];
    1 of 10464 endpoints

This is the din bus into ``u_lane3`` of release 1.1 (run 020): the
balance clocks ``u_lane3`` 43 ps earlier so that the port registers meet
their window, and the path's two lane crossings (``wire7161`` 123.0 ps,
``wire7010`` 158.2 ps, every buffer on it already SLVT) take the rest.
Flat timing of revision B passes at FF and in shift mode, with the port
registers 26.8 ps (SS) and 27.4 ps (FF) from their mean, and fails at SS
with setup -14.0 ps (TNS -14.0 ps, one endpoint) on ``din_data[87]`` into
``u_lane3/u_fir/sample[3]_reg``.

The top's second round (commits 4fc9a6c, d616053 and eec3933, after the
run's commit) ran on a copy of this run's build in a clone of eec3933, with
round 1 taken as built (``make -o build/txeq_top_revb/round1/final.odb``;
round 1's code is unchanged since 0def156). Its first two trials were
stopped: with sizing for a failing path it resized 5 cells for no gain and
began a detailed route of the whole top; with Vt swaps alone the resizer's
sequence still changed 6 cells' sizes. The third kept 2 Vt swaps, with no
net rerouted, and read -15.1 ps predicted and -15.2 ps after extraction.
The round wrote ``eco/touched/txeq_top_round2.txt`` and revision B's GDS,
and the revision B sign-off of the top on it, at 8 threads in that clone,
read::

    SIGNOFF OPEN txeq_top_revb (not signed off): 28 passed; open: slack, goals
    fail setup/func/SS: -0.015162 ns, din_data[87] to u_lane3/din_data[3]
    hold_slack_ns=0.006012 power_mw=140.94 touched_pct=0.22346

``make eco-targets`` passed (99 cells over 2 rounds, 0.21%, SLVT 853 of
46,540 cells) and flat timing of revision B read as in the run: func SS
-14.0 ps on ``din_data[87]``, func FF and shift mode pass, port registers
26.8 and 27.4 ps from their mean.

5. Cause of run 023's miss and the second round
-----------------------------------------------

Run 023's revision B missed at -10.4 ps on ``u_covacc/cap_rd_en[3]_reg`` to
``u_lane3/cap_rd_en``. On run 023's databases (rev A extraction, SS), the
path ran ``_4044_`` (INVx2, 17.5 ps) into ``place4858`` (BUFx6f, 28.9 ps)
and 22 um to ``place4857``. The round removed ``place4858`` as a series
buffer, and timed the merged net with no wire (its report read 0.00 fF of
wire): the path's data arrival fell by 35.7 ps. Routed, the INVx2 drove
the 23 um itself (33.1 ps) and ``place4857`` slowed from 73.8 to 84.7 ps on
the worse slew, so the removal gave 4.9 ps. A Vt swap, by contrast, kept
each net's extracted wire capacitance in the same session (20 swaps on run
023's top; the worst slack read +15.77 ps before and after the SPEF was
read again).

The top therefore takes a second round that starts from the first round's
extracted result and only swaps Vt. On run 023's round 1 it made 3 Vt
swaps (``place4857``, ``hold8810``, ``hold8829`` to SLVT), predicted +17.6
ps and read +17.5 ps after extraction, with hold unchanged (+21.5 ps SS,
+6.1 ps FF). That trial ran at 4 threads in a scratch clone and was not
signed off. On this run's round 1 (section 4) the failing path is the din
bus, which Vt swaps cannot mend.

6. Hand-offs
------------

``make handoff`` ran on this run's databases at 4 threads: the lane's
revision A (``HANDOFF PASS txeq_lane A: 11 views``, ``PINS PASS``) and
revision B (``HANDOFF PASS txeq_lane B: 11 views``, ``PINS PASS``,
``ARCS PASS txeq_lane B: 6 dfe_clk arcs``) in the run's clone, and the
top's revision A (``HANDOFF PASS txeq_top A: 11 views``, ``PINS PASS`` on
the new pin order) in the clone of section 4. The top's revision B was
made there on the second round's database, after ``make LEVEL=txeq_top
insertion`` (``dfe_clk`` mean 641.5 ps at SS, 477.8 at TT, 382.5 at FF):
``HANDOFF PASS txeq_top B: 11 views``, ``PINS PASS txeq_top: 489 pins``
and ``ARCS PASS txeq_top B: 6 dfe_clk arcs within -40 to +5 ps of the
reference``.

7. What was not run
-------------------

The second round and the top's revision B sign-off on it are not part of
``make signoff``: they ran on a copy of this run's build. No attempt was
made on the din miss beyond the second round's swaps. The layout picture
of the README is this run's top, drawn by ``make LEVEL=txeq_top
route-picture``.
