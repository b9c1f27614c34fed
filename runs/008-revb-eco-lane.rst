.. ============================================================================
.. 008-revb-eco-lane.rst : revision B timing ECO of the lane
.. ============================================================================

Run 008: revision B timing ECO of the lane
==========================================

Revision B raises ``dfe_clk`` from 983.04 to 1,013.76 MHz, which takes
30.83 ps from every ``dfe_clk`` path. The lane of run 005d was taken
through one scripted ECO round on its routed database (``make
LEVEL=txeq_lane THREADS=3 revb``) and then through sign-off with the
revision B configuration. Revision A's RTL, scripts and constraints were
not changed. All runs used 3 threads.

=====  ================================================  =======================================
Run    Sources                                           Purpose
=====  ================================================  =======================================
008a   routed lane of run 005d, sign-off parasitics of   ECO round 1 and sign-off of timing and
       run 007e, commit 2a457ee                          layout (``--only timing,layout``)
008b   the same database, commit 0ee2fc8                 whole sign-off with ``--record``
008c   the same database, rebuilt by ``make revb`` at    whole sign-off with ``--record`` and
       commit a35de82, configuration of commit 0f0f95a   the pending rows
=====  ================================================  =======================================

1. Constraints and configuration
--------------------------------

``eco/sdc/txeq_lane_func.sdc`` is revision A's functional SDC with the
period alone changed, to 986.426 ps. The period is rounded down to the
femtosecond (986.4268 ps exactly), as revision A's 1,017.25 ps is, so that
the goal ``period_dfe_clk_ns`` of at most 0.986427 ns holds. The port
budgets, uncertainties and derates are those of revision A. The lane's port
budgets are absolute times given by the specification and its routes to the
farthest lane, so they are not scaled with the period. Shift mode is
revision A's own SDC, since its 10 ns period is unchanged. At the top, the
three ``set_max_delay`` bounds of one functional period (reset and both
crossing directions) move with the period in both modes.

``signoff/txeq_lane_revb.toml`` includes the locked limits and
``signoff/txeq_lane_common.toml``, which now holds all that both revisions
share (macros, port budgets, scan, feed points, allowances and coverage
exclusions). Its ``[frozen]`` table starts from revision A's
``build/txeq_lane/final.odb`` and keeps logic, pins, pin order and outline.
Two goals are added: ``period_dfe_clk_ns`` at most 0.986427 and
``touched_pct`` at most 3, the share of added, removed, resized and moved
cells of ``frozen`` over the placed cells.

2. ECO round
------------

The round times revision A's database with the sign-off parasitics of run
007e in four sessions, func and shift at SS and FF, one session each, as
sign-off does:

::

    before: func SS setup 96.8 ps 0 failing, hold 24.5 ps 0 failing
    before: func FF setup 227.5 ps 0 failing, hold 6.6 ps 0 failing
    before: shift SS setup 7438.4 ps 0 failing, hold 24.5 ps 0 failing
    before: shift FF setup 7671.7 ps 0 failing, hold 6.6 ps 0 failing
    round 1 of txeq_lane: 0 setup and 0 hold endpoints fail at SS and FF
    budget: 0 instances touched in earlier rounds, 997 of 33258 left
    round 1 of txeq_lane: no failing path, no instance touched

No path fails, so the round touched nothing. It wrote the database, DEF and
netlist back, and its touched list (``eco/touched/txeq_lane_round1.txt``) holds
only the generator's header. Revision B's ``final.odb``, ``final.def`` and
``final.v`` are byte for byte revision A's, and its views are equal to
revision A's too. The worst setup path at SS is the one of run 005d, from
``din_data[22]`` (600 ps input budget) through six hold buffers to
``u_fir/sample[22]_reg``, now with +96.8 ps. Hold does not depend on the
period and is unchanged: +6.6 ps at FF, on the same path as in run 005d
(``u_correlator/tail_im[10][8]_reg`` to ``u_fir/u_bank/write_data[17]_reg``).
Revision A's repair toward 20 ps past its period left 127.6 ps, which was
more than revision B takes.

3. Sign-off
-----------

Run 008a passed every timing and layout check but two. ``power`` failed
because the workload ran at revision A's period:

::

    fail period/dfe_clk: the workload test=workload runs dfe_clk at 1.017 ns,
         and the mode func signs it off at 0.98643 ns

The revision B configuration now passes the bench ``+period_ns=0.986426``
in ``power.workload``. The bench reads the first ``period_ns`` that it is
given, and sign-off appends revision A's after it. The workload then took
75,240 ns in place of 77,604 ns, in the ratio of the periods, and ``power``
and ``ir`` passed (``--only power,ir``).

Run 008b (``signoff run signoff/txeq_lane_revb.toml -j 3 --record --out
build/signoff/txeq_lane_revb``, the folder that the top's ``levels`` check
reads) took 34 min and ended as follows.

::

    ERROR frozen       0 of 1 items passed, 10 s
            error run: frozen.start is the final layout itself
    ERROR goals        3 of 4 items passed, 0 s
            error touched_pct: this run measured no figure cells_added; ...
    SIGNOFF FAIL txeq_lane_revb (not signed off): 27 passed; failed: frozen,
    goals; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` does not compare a database with an identical one, and the
goal ``touched_pct`` is a formula of that check's cell counts. Both stand in
``signoff/pending``, ``frozen`` with a ``tool:`` reason, and
``make eco-targets`` stands in for them: it compares the two databases cell
by cell and finds no difference. Every other check passed. Run 008c
repeated the whole run on the database rebuilt by the later round script,
whose path without edits is unchanged, in 24 min:

::

    OPEN  frozen       0 of 1 items passed, 5 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN txeq_lane_revb (not signed off): 27 passed; open: frozen,
    goals; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal those of run 008b, so ``runs/signoff.csv`` did not
change. The round script gained a stop on the SLVT share after that build
(commit 174fad6), in the repair path only. The table gives the main
figures of both revisions.

=======================  ==================  ==================
Figure                   Revision A (007e)   Revision B (008b)
=======================  ==================  ==================
period                   1,017.25 ps         986.426 ps
setup, func, SS          +127.6 ps           +96.8 ps
setup, func, FF          +258.3 ps           +227.5 ps
hold, func, FF           +6.6 ps             +6.6 ps
hold, func, SS           +24.5 ps            +24.5 ps
setup, shift, SS         +7,438.4 ps         +7,438.4 ps
port register skew       20.5 ps             20.5 ps
power (TT, workload)     27.50 mW            28.04 mW
IR drop                  0.89%               0.90%
DRC (judged)             0                   0
placed cells             33,258              33,258
touched cells            --                  0 (0.00%, limit 3%)
SLVT cells               0                   0 (limit 28%)
=======================  ==================  ==================

4. Own check
------------

``make LEVEL=txeq_lane eco-targets`` read both databases and the list of
round 1:

::

    changes       0 cells differ between the databases, 0 listed
    touched       0 of 33258 cells, 0.00% (limit 3%)
    slvt          0 of 33258 cells, 0.00% (limit 28%)
    ECO PASS txeq_lane: 0 cells touched over 1 rounds

``make eco-targets-bad`` turned every third counted cell SLVT and listed
only the first 1,100 of them. Its first run also showed that instance names
with escaped bus bits were read as Tcl lists and did not match the database
(106 of the 1,100), so the lists are now split at white space. The second
run failed on the three planted faults:

::

    MISS 9986 cells changed and not listed
    MISS touched share 3.31% above 3%
    MISS SLVT share 33.33% above 28%
    ECO FAIL txeq_lane: 3 misses

5. Repair path
--------------

The lane needed no edit, so the round's repair path was tried on two
copies of revision A's database, with revision B's SDC at shorter periods
written outside the repository. Neither is a result of the design.

At 875 ps, 5 endpoints failed at SS (worst -14.6 ps). ``repair_timing``
took 39 endpoints under the 20 ps setup margin and mended them with 53 Vt
swaps alone, all to SLVT. Swapped in place, the cells kept their
wires, so no net was rerouted:

::

    round 1 of txeq_lane: 53 instances touched, 53 of them for the first time
    round 1 of txeq_lane: 0 nets rerouted
    after: func SS setup 22.1 ps 0 failing, hold 24.5 ps 0 failing
    after: func FF setup 118.3 ps 0 failing, hold 6.6 ps 0 failing

``eco-targets`` on that copy and its list found the 53 listed cells and no
other change (0.16%, SLVT 0.16%). A sign-off run of ``frozen``,
``placement`` and ``goals`` on it, with a copy of the revision B
configuration, passed ``frozen`` and gave ``touched_pct`` = 0.159 (53
resized of 33,258 placed cells), so the goal's formula reads the check's
figures as intended. An earlier try of the same round destroyed the wires
of the swapped cells' 95 nets. Its detailed route stopped in the third
iteration with DRT-1231 on an untouched pin
(``u_fir/u_bank/g_slot[1].g_set[0].g_word[0].word[18]_reg/SI``), as ECOs on
ASAP7 are known to, so the round now routes again after destroying the
wires of such a pin's net, and keeps the wires of Vt swaps in place.

At 850 ps, 51 endpoints failed at SS (worst -39.6 ps). The repair took
111 endpoints under the margin and touched 140 cells, in 42 upsizes and
140 Vt swaps by the resizer's count, which left 138 cells SLVT (0.41%).
Legalization, with every other cell held, placed all 140 by a diamond
move, and the 50 nets of the resized cells lost their wires. The detailed route again went over the whole
block (547 violations after its first pass, 285 after its second), and
stopped with DRT-1231 on the same untouched pin as at 875 ps:

::

    [ERROR DRT-1231] Pin u_fir/u_bank/g_slot\[1\].g_set\[0\].g_word\[0\].word\[18\]_reg/SI does not have access point
    round 1 of txeq_lane: u_fir/u_bank/g_slot\[1\].g_set\[0\].g_word\[0\].word\[18\]_reg/SI has no access point, net2139 rerouted

The round then destroyed that net's wires and started the detailed route
again. The second attempt ran its 64 iterations without that error, but
ended with 284 violations: 280 M1 and M2 spacings between clock nets (the
tree's nets, several with the double-spacing rule) and the rails, and 4
shorts between signal nets. The router had rerouted clock nets that the
round did not touch, as ECOs on routed blocks are known to. On the
extracted result, setup at SS came to +19.8 ps at 850 ps and hold at FF to
+6.5 ps, and ``eco-targets`` found exactly the 140 listed cells changed
(26 resized and 114 Vt swaps, 0.42%, SLVT 0.41%).

The round now stops when its detailed route leaves a violation (commit
383d3a3), and keeps that database apart as ``unclean.odb``. A clean
reroute on this block needs more work, for example holding the clock nets'
wiring as special wires.

6. Open items
-------------

* ``txeq_lane_revb:frozen`` and ``txeq_lane_revb:goals:touched_pct`` stay
  pending while revision B's lane is revision A's.
* The top's revision B (``make LEVEL=txeq_top revb``,
  ``signoff/txeq_top_revb.toml``) waits for the routed top and its whole
  sign-off run, and was only expanded by ``make -n``.
* The round's reroute has not yet been seen to end clean on this block.
  Both trials met DRT-1231 on the same untouched SI pin, and the trial at
  850 ps ended with 284 violations around rerouted clock nets (section 5).
  The lane's revision B needs no reroute, but a top whose round edits cells
  will.
* ``make signoff`` does not yet build or judge revision B, and ``ir-sum``
  reads revision A's reports only.
