.. ============================================================================
.. 023-swap-wait-signoff.rst : make signoff of the swap-wait repair
.. ============================================================================

Run 023: make signoff of the swap-wait repair from a clean checkout
===================================================================

1. The run
----------

``make signoff THREADS=8`` ran in a clean clone of commit 0d6e742 with an
empty build folder, from 19:07 to 23:27 (4 h 20 min). The commit holds the
solver's per-chain wait for a swap (the sequencer and ENGINE.busy are free
once the taps are in the lane) and the top's revision B round that moves
the lanes to a master read from revision B's LEF. The register file's
refusal of a correlation of a waiting chain (commit b883a21) came after the
run, so this layout is not that of the current RTL. Beside the run ran
testbench builds and simulations of at most 4 threads, and from 22:24 a CI
rehearsal at 3 threads.

The lane's revision B round was killed once by the kernel's out-of-memory
killer at 20:19, in the router's checker (a session of 18.9 GB beside the
round's own 12 GB, the top's routing at 16 to 20 GB and two testbench
compiles). A swap file of 24 GB was added to the machine, and the same make
target (``make signoff-revb-lane THREADS=8``, then
``signoff-eco-targets-lane``) ran again by hand in the clone at 20:21 and
wrote the step's log, verdict and result where ``make signoff`` reads them.
The rest of the run was ``make signoff``'s own. The steps:

======================  ============  ===================================================
Step                    Ended         Result
======================  ============  ===================================================
``build-lane``          19:37         GDS and views, byte for byte as release 1.1
``lane``                19:49         ``SIGNOFF PASS txeq_lane: 28 passed``
lane checks             19:52         xcheck, scan-lane, pins-lane pass; targets-lane
                                      fails on utilization (54.31%)
``revb-lane``           21:18         ``SIGNOFF PASS txeq_lane_revb: 29 passed``
                                      (second attempt, above)
``build-top``           22:10         synthesis to GDS in 2 h 33 min
``top``                 22:44         ``SIGNOFF PASS txeq_top: 29 passed``
top checks              23:05         scan-top, targets-top, feed-points, ir-sum pass;
                                      revision-a, flat-timing and pins-top fail
``eco-top``             22:57         one round, 67 instances
``revb-top``            23:26         ``SIGNOFF FAIL txeq_top_revb: 29 passed;
                                      failed: slack``
revision B checks       23:27         eco-targets of both levels pass;
                                      flat-timing-revb fails
======================  ============  ===================================================

2. Revision A
-------------

The lane's RTL did not change, and its ``final.odb`` and four views came
out as in release 1.1 (``make revision-a``: 5 of 7 files match). The top's
``route.odb`` and ``final.odb`` differ, as the changed RTL makes them, so
``revision-a`` fails until its sums are written from the layout of the
current RTL. The top has 41,944 cells after synthesis (41,455 in release
1.1). The three repair rounds read -85.2, -90.8 and -43.4 ps at SS after
extraction, and the final report +5.6 ps. The top's sign-off::

    SIGNOFF PASS txeq_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    setup +5.6 ps at SS, hold +6.0 ps at FF, power 135.26 mW

Scan shift (9 chains, 2,938 cycles), the top's targets (SLVT 853 of 46,384
cells, 1.8%), feed points and the IR sum pass. Two own checks fail:

- Flat timing in func mode, as in every release: setup -14.4 ps at SS
  (TNS -60.2 ps), the port registers 53.1 ps (SS) and 45.3 ps (FF) from
  their mean against 30. Shift mode and hold pass.
- The top's pin order: 88 pins of ``final.odb`` lie elsewhere than in
  ``doc/pins/txeq_top.pins``. The flow places the top's pins after a first
  placement, so the new solver logic moved them. Placing the pins from the
  committed file would hold them; not done.

3. Revision B
-------------

The lane's round came out as in run 022's trial: 224 instances (105 hold
buffers removed, 17 resized, 102 Vt swaps, 0.67%), SLVT 117 cells (0.35%),
setup +16.8 ps at SS, and the router's 283 leftover violations no more than
the checker finds at the start. ``SIGNOFF PASS txeq_lane_revb: 29 passed``.

The top's round printed ``lane master: read from
build/txeq_lane_revb/views/txeq_lane.lef``, and ``macros``, which failed in
run 022's trial on the lane's SLVT implant obstructions, passes. The round
balanced the clocks (1 delay buffer removed, 3 added, 7 swapped), removed
26 series buffers and swapped Vt, 67 instances in all (0.14%, SLVT 1.89%),
and ended with one endpoint failing in its own timing::

    before: func SS setup -6.7 ps 1 failing, func FF hold -10.9 ps 9 failing
    after:  func SS setup -10.4 ps 1 failing, hold 21.5 ps
            func FF setup 168.2 ps, hold 6.1 ps

The sign-off read the same endpoint::

    SIGNOFF FAIL txeq_top_revb (not signed off): 29 passed; failed: slack
    fail setup/func/SS: -0.010407 ns, u_covacc/cap_rd_en[3]_reg/QN to
    u_lane3/cap_rd_en; 1 of 10464 endpoints

The path runs from the accumulator's capture-read enable to ``u_lane3``
through four buffers and some 400 ps of wire, against the lane's 300 ps
budget for inputs from the top's logic. The round predicted +15.2 ps after
its Vt swaps, and the routed result was 25.6 ps worse. Flat timing of
revision B passes at FF and in shift mode, with the port registers 25.8 ps
(SS) and 26.8 ps (FF) from their mean, and fails at SS with setup -26.1 ps
(TNS -167.4 ps).

4. What the run shows
---------------------

The solver's repair costs 489 cells at synthesis and no timing at
revision A. The top's round now takes the lane's master from revision B's
LEF, which closes run 022's ``macros`` fault. The layout of the current RTL
still has to be made, and on it the top's revision B may again miss on the
top's long routes into ``u_lane3``. Neither the hand-off views nor the
layout picture were made from this run, and ``runs/signoff.csv`` and the
touched lists keep release 1.1's, since the layout is not the current
RTL's.

5. Pins from the committed order
--------------------------------

After the run, a scratch build of the current RTL (commit 0cd85c1 with a
change of ``flow/place.tcl`` that places each of the top's pins with
``place_pin`` at its position in ``doc/pins/txeq_top.pins``) was taken to
placement at 4 threads. Its pins matched the committed order (``PINS PASS
txeq_top: 489 pins of build/txeq_top/place.odb``), but placement came out
worse than run 023's with the flow's own pins:

===================  ==========  =====================
Figure               Run 023     pins from the order
===================  ==========  =====================
setup WNS (ps)       -163.4      -192.4
setup TNS (ps)       -2,650.8    -3,593.6
global route usage   17.88%      18.38%
overflow             238         720
===================  ==========  =====================

The change was not committed. The committed order comes from the layout of
release 1.0's RTL, and the new solver logic wants some pins elsewhere, so
the pin order of the next layout will still differ from the file unless the
file is written again from it (a change of the top's pins that chip
integration must be told of).
