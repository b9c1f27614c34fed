.. ============================================================================
.. 018-revb-series-buffers.rst : revision B round with series buffers removed
.. ============================================================================

Run 018: the top's revision B round with series buffers taken out
=================================================================

Run 018 repeats the top's revision B rounds on run 017's databases with one
change to ``eco/round.tcl`` (commit 80c4c24), and runs revision B's sign-off
of the top, ``eco-targets``, ``flat-timing-revb`` and the hand-off of
revision B of both levels on the result. It was made in a scratch clone
whose tree was that of commit 80c4c24 (the change made in that clone and
then committed) and whose build folder held copies of run 017's revision A
databases of both levels, run 017's revision B of the lane (which its round
left unchanged) and run 017's sign-off parasitics and reports, with ``make
LEVEL=txeq_top THREADS=8 -o build/txeq_lane_revb/views/txeq_lane.lef
build/txeq_top_revb/round2/final.odb``, then ``make LEVEL=txeq_top THREADS=8
-o build/txeq_lane_revb/views/txeq_lane.lef revb`` and ``signoff run
signoff/txeq_top_revb.toml -j 8 --record``. The ``-o`` kept make from
building the lane's revision B again, since ``eco/round.tcl`` is among its
prerequisites and the lane's round ends before the changed section (no lane
path fails). It is not a ``make signoff`` from a clean checkout.

1. The miss it answers
----------------------

Run 017 section 4: after two rounds of sizing and Vt swaps the top's
revision B ended at -15.3 ps at SS on ``din_data[86]`` into ``u_lane3``.
The path crosses ``u_lane1`` and ``u_lane2``, where no buffer can stand,
and in the channel between them three BUFx6f buffers in series, each the
single load of the one before and within 10 um of each other, ran back
19 um and added about 54 ps. The report of the top's round 2 shows the same
shape on the five worst inputs into ``u_lane3`` (``din_data[86]``,
``[109]``, ``[93]``, ``[89]``, ``[104]``): three ``place`` buffers within a
few micrometres of each other at x = 124 to 139 um on every one. Sizing
and Vt swaps cannot take out a stage.

2. Change
---------

A round now takes out series buffers before it sizes (``eco/round.tcl``,
section Series buffers). On each path within the setup margin (20 ps at
the top), a buffer that is the single load of its input net and drives a
single load is removed when the cell that would then drive its load stands
within 30 um of that load, so that the wire left behind stays short. A
buffer at a port is kept. A buffer is also kept where the hold slack of the
paths through it, less its own delay and that of the buffers removed before
it on the same path, would fall below the larger of the hold and input hold
margins of ``flow/settings.tcl`` (30 ps at the top): the hold buffers that
the flow put on the inputs stay unless that margin holds without them.

The resizer's ``remove_buffers`` refused every one of these buffers in a
trial (RSZ-0097, "constrained"), and with a list that matches nothing it
removes every buffer of the design (seen in a trial: 6,209 buffers). The
round therefore moves the load onto the buffer's input net and destroys the
buffer and its output net in the database, ahead of the incremental global
route, whose callback stopped on a removed buffer (GRT-0703). The merged
nets lose their wires and are routed with the others. Removed cells are
listed with the action ``remove`` and count against the 3% as before.

3. Result
---------

Round 1 (45 minutes at 8 threads, most of it in detailed routing)::

    before: func SS setup -24.9 ps 22 failing, hold 19.0 ps 0 failing
    round 1 of txeq_top: 24 series buffers removed, 16 nets merged
    round 1 of txeq_top: setup -3.8 ps after Vt swaps
    round 1 of txeq_top: 171 instances touched, 171 of them for the first time
    round 1 of txeq_top: SLVT 891 of 46041 cells, 1.94%
    round 1 of txeq_top: 137 nets rerouted
    round 1 of txeq_top: detailed route ended with 0 violations
    after: func SS setup 12.3 ps 0 failing, hold 18.9 ps 0 failing
    after: func FF setup 183.1 ps 0 failing, hold 5.7 ps 0 failing
    after: shift SS setup 204.4 ps 0 failing, hold 18.9 ps 0 failing
    after: shift FF setup 520.9 ps 0 failing, hold 5.7 ps 0 failing

Of the 24 removed buffers, 15 are the ``place`` buffers of the chains on
seven din inputs into ``u_lane3`` (``din_data[86]``: three; ``[89]``,
``[91]``, ``[93]``, ``[101]``, ``[104]``, ``[109]``: two each), two more
``place`` buffers sit on other input paths (one driven by the port buffer
``input132``), two are in the accumulator's logic and five are hold buffers
on input paths that carry five to seven of them in series, one taken from
each path (65 to 70 ps of hold slack before; ``hold8697`` is the one on
``obs_data[109]`` into ``u_lane3``, the worst path at the round's start).
The log names each one with its delay, its hold slack and its driver. The
touched list ``eco/touched/txeq_top_round1.txt`` has 171 rows: 24
``remove``, 86 ``resize``, 61 ``vt_swap``. Round 2 found no failing path and
touched nothing (5 minutes).

The worst path after the round is ``u_lane0`` to ``dout_valid[0]`` at
+12.3 ps (SS, extracted by the round); ``din_data[86]`` no longer limits.

Revision B's sign-off of the top (``signoff run signoff/txeq_top_revb.toml
-j 8 --record``, 39 minutes, beside the checks and hand-offs below)::

    SIGNOFF OPEN txeq_top_revb (not signed off): 29 passed; open: levels;
    not applicable: antenna, rebuilt, faults, record

Every check of the top's own passes. ``levels`` stays open because the
lane's revision B sign-off is ``OPEN`` on its ``tool:`` row (frozen stops
on a database that the lane's round left unchanged, ``signoff/pending``).
The figures:

==========================  ===============================================
Setup, func                 +12.3 ps SS (``u_lane0`` to ``dout_valid[0]``),
                            +121.2 ps TT, +183.1 ps FF; shift +204.4 SS
Worst register input, SS    +19.6 ps, ``din_data[72]`` into
                            ``u_lane2/din_data[16]``
Hold                        +18.9 ps SS, +12.1 ps TT, +5.7 ps FF
Frozen                      logic, pins, pin order and outline: 0 changes;
                            24 cells removed, 147 resized, 42 moved,
                            293 nets rerouted
touched_pct                 0.463% (limit 3%)
Slew at the lanes' pins     52.22 ps at ``u_lane2/obs_data[21]`` (limit 60)
Port skew, SS               8.1 ps dfe_clk (limit 49.3), 1.2 ps hclk
IR drop                     1.538% VDD, 1.565% VSS (limit 2%)
Power at the workload       138.8 mW (TT)
DRC, LVS, routing           258 rules, 0 violations; LVS pass; 0 router
                            violations
Bench                       12 runs pass, among them revision B traffic
                            (``test=revb``); latency 9, spread 0
Mutants, coverage           27 of 30 and 17 of 20; 100% lines, 99.5%
                            branches
==========================  ===============================================

The rows of ``txeq_top_revb`` in ``runs/signoff.csv`` are this run's
(``--record``); the other rows stay those of run 017.

4. Checks and hand-off on this run
----------------------------------

* ``make LEVEL=txeq_top eco-targets``: ``ECO PASS txeq_top: 171 cells
  touched over 2 rounds``; 171 of 46,065 cells differ between revision A
  and B and all are listed, 0.37% (limit 3%); SLVT 891 of 46,041 cells,
  1.94% (limit 28%).
* ``make LEVEL=txeq_top flat-timing-revb``: func SS setup -14.9 ps (TNS
  -228.2 ps), worst ``din_data[82]`` into ``u_lane2/u_fir/sample[26]_reg``
  (run 017: -51.2 ps); hold +27.4 ps; the port registers lie 52.6 ps (SS)
  and 45.3 ps (FF) from their mean, as in run 017, since no round touches
  a clock. Shift mode passes at SS and FF. Still a miss, listed in
  ``signoff/pending``.
* ``make LEVEL=txeq_lane REVISION=B THREADS=4 handoff``: ``HANDOFF PASS
  txeq_lane B: 11 views``, ``PINS PASS txeq_lane: 243 pins`` (7 minutes).
* ``make LEVEL=txeq_top REVISION=B THREADS=4 handoff``: ``HANDOFF PASS
  txeq_top B: 11 views``, ``PINS PASS txeq_top: 489 pins of
  build/txeq_top_revb/final.odb as in doc/pins/txeq_top.pins`` (12
  minutes).

5. The top's rounds beside its sign-off
---------------------------------------

``make signoff`` ran the top's revision B only after the top's whole
sign-off (29 minutes in run 017), because the first round read that run's
parasitics. Two trials on the same copies:

* ``signoff run signoff/txeq_top.toml --only parasitics --out ...`` took
  2 min 35 s and gave SPEF files equal to run 017's sign-off run's but for
  the ``*DATE`` line, at SS, TT and FF; the same for the lane. A second one
  beside a whole sign-off run of the top gave the same.
* Round 1 was made again while ``signoff run signoff/txeq_top.toml -j 8``
  ran beside it (``SIGNOFF PASS txeq_top: 30 passed``; its figures matched
  ``runs/signoff.csv``, so ``record`` passed). The round's database, DEF and
  touched list came out byte for byte those of the round above, and its
  SPEF too but for the date line.
  Memory in use peaked at 36.7 GB of 47 GB (sampled every 10 s), with the
  round's detailed route at 20.5 GB.

* With the rule of ``flow/eco.mk`` that makes those parasitics (commit
  c276d47), ``make LEVEL=txeq_lane THREADS=8 revb`` on the same copies ran
  the parasitics step (2 min 23 s at 4 threads, alone), a round that found
  no failing path, and the views and GDS (10 minutes): the database and the
  LEF and three Liberty views came out byte for byte run 017's, and the GDS
  of the same size with 880 bytes apart, in its date stamps.

So the rounds now read parasitics of their own, from such a run into
``build/signoff/LEVEL_eco`` (``flow/eco.mk``), and ``make signoff`` starts
the top's rounds as soon as the top is built, beside its sign-off and own
checks. The top's revision B sign-off waits for the top's to end, since
both write ``runs/signoff.csv``. Run 017's order would have taken about
5 h 50 min with this round (an estimate from the step times); section 6
measures the steps after the top's build in the new order.

6. The back half of the new order
---------------------------------

The steps of ``make signoff`` after ``build-top`` were run by a script
that calls the Makefile's own step targets in the new order
(``make signoff-STEP THREADS=8``), in a clone of commit e6a93f9 on the same
copies, with the lane's verdict files of run 017. Nothing else ran beside
it.

=====================  ==========  =========================================
Step                   Time        Result
=====================  ==========  =========================================
``top``                37 min      ``SIGNOFF PASS txeq_top: 29 passed``,
                                   beside ``eco-top``
``eco-top``            55 min      parasitics, rounds 1 and 2 and GDS; round
                                   1's database byte for byte that above
top checks             29 min      after ``top``: scan-top, targets-top,
                                   feed-points, ir-sum and pins-top pass
                                   (``PINS PASS`` against the committed pin
                                   file on run 017's top); flat-timing fails
                                   as listed
``revb-top``           36 min      ``SIGNOFF FAIL txeq_top_revb: 29 passed;
                                   failed: levels``, setup +12.3 ps,
                                   hold +5.7 ps, touched_pct 0.463%
revision B checks      --          eco-targets-top passes (171 cells,
                                   0.37%); flat-timing-revb fails at once
=====================  ==========  =========================================

Memory in use peaked at 32.1 GB (sampled every 10 s). The back half took 1 h
31 min (03:14 to 04:45), against 2 h 18 min for the same steps in run 017.
Both failures of revision B here come from this trial's setup, not from the
order: the lane's revision B had been made again in the same build folder
(section 5), which wrote its GDS with new date stamps and its database anew,
so ``levels`` found no lane run that judged that GDS ("no run of its own has
judged this GDS") and flat-timing-revb found the lane's database newer than
its parasitics. In ``make signoff`` the lane's revision B sign-off runs
after its build. Setup, hold and touched_pct equal those of section 3.

7. What this run does not show
------------------------------

The figures above come from make on copies of run 017's databases, not from
a ``make signoff`` of a clean checkout. The ECO flow reads only revision A's
databases and their extracted parasitics. The lane's routed database came
out byte for byte in runs 016 and 017, and the top's placement and tree in
run 017 byte for byte those of a preview made before it, so a clean run is
expected to give the same rounds; that is to be shown by the next ``make
signoff``. The new order of ``make signoff`` was tried with stub steps
only (each step an echo and a sleep): ``eco-top`` ran beside ``top``, and
``revb-top`` began after both had ended.
