.. ============================================================================
.. 026-balance-signoff-partial.rst : make signoff of 350a0cc, stopped
.. ============================================================================

Run 026: make signoff with the balance round, stopped before the top's end
==========================================================================

1. The run
----------

``make signoff THREADS=8`` started at 16:08 in a clean clone of commit
350a0cc with an empty build folder. The commit holds the top's revision A
balance round (run 025) and the testbench's six added placed updates. A CI
rehearsal at 6 threads ran beside it from 16:53 to 17:12. The run was
stopped at 19:22, in the top's second repair round, so that the work could
land. What it reached:

======================  ============  ===================================================
Step                    Ended         Result
======================  ============  ===================================================
``build-lane``          16:36         ``final.odb`` byte for byte as run 024 (md5)
``lane``                --            ``SIGNOFF PASS txeq_lane: 28 passed``
lane checks             --            xcheck, scan-lane, pins-lane pass; targets-lane
                                      fails on utilization (listed)
``revb-lane``           --            ``SIGNOFF PASS txeq_lane_revb: 29 passed``,
                                      ``final.odb`` byte for byte as run 024
``eco-targets-lane``    --            pass
``build-top``           stopped       routed at 18:12, first repair round at 19:01
======================  ============  ===================================================

The lane's bench read ``bench_update_cycles=6136``, the figure of the new
placed updates.

2. The top's tree
-----------------

Synthesis, floorplan, power grid and placement of the top came out byte for
byte as run 024's. The tree stage did not: its log and reports are equal to
run 024's, but two cells of its database have another orientation
(``u_covacc/g_unit[0].u_cmac/g_mult[1].u_booth/_2594_`` MX for R180 and
``hold7284`` MY for R0). Global routing then took another path (usage
15.14% against 15.09%, setup -52.6 against -52.5 ps at SS), and the routed
database differs from run 024's. The first repair round read -63.7 ps at
SS after extraction. The trials of run 025 started from run 024's routes,
so this run's top would not have repeated them exactly. The cause of the
flipped cells, which runs 019 and 021 did not show at the same thread
count, was not traced.

3. Not done
-----------

The top's revision A and B, their sign-off, flat timing, ``revision-a``,
the hand-offs and the README's figures wait for a complete run.
