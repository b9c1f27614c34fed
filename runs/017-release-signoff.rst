.. ============================================================================
.. 017-release-signoff.rst : make signoff of the fixed RTL, clean checkout
.. ============================================================================

Run 017: make signoff of the fixed RTL from a clean checkout
============================================================

1. The run
----------

``make signoff THREADS=8`` ran in a clean clone of commit 27823b8 with an
empty build folder and the locked limits beside it, from 16:29 to its end
with no other run on the machine (beside it ran only the 14-second
generator of the bench's expected results, the 3-second writing of the
top's pin order from its routed database and the reading of its
reports). At that commit
the solver carries the centre-tap fix (commit 6339ca4) and the routing stage
allows 100 rounds of rip-up (commit ad66030). The steps, with the time each
took:

======================  ============  ===================================================
Step                    Time          Result
======================  ============  ===================================================
``build-lane``          37 min        GDS and views
``build-top``           3 h 4 min     synthesis, floorplan and grid 2 min, placement 8,
                                      tree 29, routing 50, repair rounds 28, 29 and 29,
                                      finish 3, GDS 6
``lane``                14 min        ``SIGNOFF PASS txeq_lane: 28 passed``
lane checks             3 min         xcheck, scan-lane, pins-lane pass; targets-lane
                                      fails on utilization (54.31%)
``revb-lane``           18 min        ``SIGNOFF OPEN txeq_lane_revb: 27 passed; open:
                                      frozen, goals``
``top``                 29 min        ``SIGNOFF PASS txeq_top: 29 passed``
top checks              23 min        scan-top, targets-top, feed-points, ir-sum pass;
                                      flat-timing and pins-top fail
``revb-top``            1 h 45 min    rounds 1 and 2, each with its detailed route, GDS and
                                      sign-off: ``SIGNOFF FAIL txeq_top_revb: 28 passed;
                                      failed: slack; open: levels``
revision B checks       4 min         eco-targets of both levels pass; flat-timing-revb
                                      fails
whole run               5 h 58 min    exit status 2: targets-lane, flat-timing, pins-top,
                                      revb-top and flat-timing-revb fail
======================  ============  ===================================================

2. Revision A
-------------

The lane does not contain the solver. Its routed and final databases are
byte for byte those of run 016 (``route.odb`` and ``final.odb``), so the
100 rounds of rip-up left its route as it was, and it ended ``SIGNOFF PASS
txeq_lane: 28 passed`` with the same figures (setup +127.6 ps at SS, hold
+6.6 ps at FF).

The top's placement and tree databases are byte for byte those of the
preview of the fixed RTL in run 016 section 6, and its global route gave the
same figures (usage 14.48%, no overflow, setup -51.8 ps at SS, hold -2.9 ps
at FF). Detailed routing ended with 0 violations. The repair rounds read
after extraction at SS:

=======================  ==================  ==================
Extracted at SS          Run 016 (ps)        Run 017 (ps)
=======================  ==================  ==================
before round 1           -119.7              -155.5
before round 2           -17.9               -50.3
before round 3           -26.8               -52.9
final report             +3.1                +5.9
=======================  ==================  ==================

Round 2 left 8 endpoints short, all ``din_data`` into ``u_lane3`` (worst
``u_lane3/din_data[7]``), which resizing could not mend. Round 3 delayed the
clock pins of ``u_lane0`` (321.7 to 372.6 ps at SS) and ``u_lane3`` (346.7
to 410.9 ps) by two buffers each, as it is written to do for the inputs that
cross the lane row, then met its setup target and inserted 171 hold buffers
for the lanes' inputs that the later clock made short of hold. The final
report gave setup +5.9 ps at SS, +128.5 at TT and +193.4 at FF, and hold
+19.0, +11.9 and +5.9 ps.

The top's sign-off ended ``SIGNOFF PASS txeq_top: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record``. Its figures
(``runs/signoff.csv``):

==============================  ==========================================
Figure (sign-off)               Run 017
==============================  ==========================================
setup, func SS / TT / FF (ps)   +5.9 / +128.5 / +193.4
worst setup path, SS            ``obs_data[109]`` into ``u_lane3/obs_data[25]``
hold, func SS / TT / FF (ps)    +19.0 / +11.9 / +5.9
slew at the lanes' pins, SS     52.25 ps at ``u_lane2/obs_data[21]`` (limit 60)
port skew, dfe_clk / hclk, SS   8.3 / 1.2 ps
IR drop, VDD / VSS              1.508% / 1.534%
power at the workload, TT       135.9 mW
cells, synthesized / placed     41,455 / 46,065
mutants, all / control          27 of 30 / 17 of 20
coverage, lines / branches      100% (1,580) / 99.5% (627 of 630)
DRC, LVS, routing               pass (258 rules), pass, 0 violations
==============================  ==========================================

3. Own checks of revision A
---------------------------

xcheck, the scan shift of both levels (lane 8 chains; top 9 chains, 2,930
shift cycles), the lane's pin order, the top's targets (SLVT 842 of 46,065
cells, 1.8%; port registers 8.3 ps from their mean at SS and 4.9 ps at FF),
feed-points and the IR sum (2.399% VDD, 2.405% VSS against 3%) pass. The
lane's targets fail on utilization alone (54.31%), as in runs 005d, 014
and 016.

Flat timing fails in func mode, as in runs 014 and 016, but by less::

    func SS: setup WNS -28.2 ps, TNS -168.9 ps, hold WNS 27.7 ps
             port clocks dfe_clk: 387 registers, 611.6 / 658.8 / 710.1 ps,
             51.3 ps from the mean (limit 30)
    func FF: setup WNS 179.7 ps, hold WNS 7.1 ps, port registers 44.4 ps
             from the mean (limit 30)
    shift SS and FF: pass

The worst path is ``obs_data[109]`` into ``u_lane3/obs_data_q[25]_reg``.

**The top's pin order fails.** ``make pin-check`` found 88 of the top's
489 pins at other positions than in the committed pin order file, which
was written from the routed top of run 011c. ``dfe_rst_n`` moved 0.38 um
along the west edge, ``scan_out[8]`` 5.76 um along the south edge, and the
host interface's pins on the south edge (``hclk``, ``ahb_*``) changed order
within their span of 166.0 to 183.9 um. The flow places the top's pins next
to the logic that serves them after a first placement (``flow/place.tcl``),
so the solver fix, which changed the placement, moved them. The lane's pins
did not move. Section 6 gives what was done about it.

4. Revision B
-------------

The lane's ECO round found no path failing at 986.43 ps and touched
nothing, as in run 016, and its sign-off ended ``SIGNOFF OPEN
txeq_lane_revb (not signed off): 27 passed; open: frozen, goals`` on the
``tool:`` rows of ``signoff/pending``, tried again with signoff 1.6d. ``make
eco-targets`` gave 0 cells touched.

The top's rounds ran on this run's routed top and the lane's revision B
views::

    before: func SS setup -24.9 ps 22 failing, hold 19.0 ps 0 failing
    round 1 of txeq_top: setup -16.3 ps after Vt swaps
    round 1 of txeq_top: 189 instances touched, 189 of them for the first time
    round 1 of txeq_top: SLVT 927 of 46065 cells, 2.01%
    after: func SS setup -16.6 ps 3 failing, hold 18.9 ps 0 failing
    round 2 of txeq_top: setup -16.6 ps after Vt swaps
    round 2 of txeq_top: 22 instances touched, 12 of them for the first time
    round 2 of txeq_top: SLVT 928 of 46065 cells, 2.01%
    after: func SS setup -15.3 ps 2 failing, hold 19.0 ps 0 failing
    after: func FF setup 161.5 ps 0 failing, hold 5.8 ps 0 failing

Round 1 touched 189 instances (107 resized, 82 swapped in Vt) and round 2
touched 22 (21 resized, 1 swapped), 12 of them new: 201 instances, 0.44% of
the top's 46,065 placed cells, with SLVT at 928 cells (2.01%). The touched
lists are ``eco/touched/txeq_top_round1.txt`` and ``round2.txt``, written by
the rounds.

Both rounds stopped on the same path, ``din_data[86]`` into
``u_lane3/din_data[2]``, which sizing and Vt swaps cannot mend. Its 359 ps
from the port to the lane pin at SS (round 1's report after the round,
with the positions in revision A's final database) are::

    22.5   input148        BUFx16f  x =   1.6 um, west edge
   100.5   wire7063        BUFx16f  x = 122.9 um, across u_lane1
    20.1   place5609       BUFx6f   x = 139.4 um
    16.3   place5608       BUFx6f   x = 131.7 um
    17.3   place5607       BUFx6f   x = 129.9 um
    19.8   wire6908        BUFx12f  x = 146.1 um
    26.1   wire6907        BUFx16f  x = 188.9 um
   130.9   wire6906        BUFx16f  x = 310.2 um, across u_lane2
     0.4   u_lane3/din_data[2]      x = 318.0 um

The two crossings of the lanes ``u_lane1`` (x = 5.0 to 120.6 um) and
``u_lane2`` (192.4 to 307.9 um) take 231 ps and cannot be buffered, since
no cell can stand over a lane. In the channel between them, three BUFx6f
buffers in series, each with one load, run back from 139.4 to 129.9 um
before the path goes on east, and add about 54 ps of cell delay and a
detour of some 19 um. Removing two or three of them is the fix that a third
round can make; it is not written yet. ``u_lane3``'s clock already comes
two buffers late from revision A's third repair round.

The top's revision B sign-off ended::

    SIGNOFF FAIL txeq_top_revb (not signed off): 28 passed; failed: slack;
    open: levels; not applicable: antenna, rebuilt, faults, record

    fail setup/func/SS: -0.015327 ns (at least 0), din_data[86] to
    u_lane3/din_data[2]; 2 of 10338 endpoints miss, by 0.02058 ns in all

Every other check of the top's own passed at 986.43 ps: the frozen logic,
pins, pin order and outline (0 changes) and the goals (touched 0.57% by
sign-off's count: 201 resized and 63 moved of 46,065), and the levels
check carries the lane's OPEN up as in run 016.

==============================  ==========================================
Figure (revision B sign-off)    Run 017
==============================  ==========================================
setup, func SS / TT / FF (ps)   -15.3 / +105.6 / +161.5
hold, func SS / TT / FF (ps)    +19.0 / +11.8 / +5.8
port skew, dfe_clk, SS          8.2 ps (limit 49.3)
IR drop, VDD / VSS              1.538% / 1.565%
power at the workload, TT       138.8 mW
==============================  ==========================================

``make eco-targets`` on the top found 201 cells that differ between the
databases, all listed, and SLVT at 928 of 46,065 cells (2.01%), and passed.
Flat timing of revision B fails in func mode (SS setup -51.2 ps, TNS
-418.4 ps, on ``din_data[86]`` into ``u_lane3/u_fir/sample[2]_reg``; port
registers 52.6 ps at SS and 45.3 ps at FF from their mean), and shift mode
passes at both corners.

5. Hand-off views of revision A
-------------------------------

After the run, ``make LEVEL=txeq_lane REVISION=A THREADS=8 handoff`` on
this run's lane ended ``HANDOFF PASS txeq_lane A: 11 views`` and ``PINS
PASS txeq_lane: 243 pins of build/txeq_lane/final.odb`` in 6 minutes.
``make LEVEL=txeq_top REVISION=A THREADS=8 handoff`` on this run's top,
with the top's pin order file of section 6, then ended ``HANDOFF PASS
txeq_top A: 11 views`` and ``PINS PASS txeq_top: 489 pins of
build/txeq_top/final.odb`` in 11 minutes, beside a CI run. The views are
not committed. Revision B's views were not made, since its top fails.

6. The top's pin order
----------------------

The pin order file of the top was written from the routed top of run 011c
and checked against each later build. Runs 014 and 016 built the same pins
from the RTL before the solver fix. The fixed solver changed the top's
first placement, and with it the positions that the flow gives the pins.
The file is therefore written again from this run's routed top with its
generator (``make pin-order LEVEL=txeq_top``, ``scripts/pin_order.tcl``)
in commit fbb583c, and ``make pin-check LEVEL=txeq_top`` then ended
``PINS PASS txeq_top: 489 pins of build/txeq_top/final.odb as in doc/pins/txeq_top.pins`` on this run's database. The file is read by the pin check
only, not by the flow, so the layout of a build at that commit is this
run's. ``make signoff`` has not been run at a commit with the new file.

The pins stay where the placement puts them as long as the RTL is frozen.
A later change of the top's RTL would move them again; placing the top's
pins from the committed file would prevent that, and is not done.

7. Not done
-----------

Revision B's hand-off views were not made. ``make signoff`` has not run at a commit with the new pin
order file. Revision B's round that removes the buffer chain on the
crossing inputs (section 4) is not written. The layout picture in the
README is still run 016's. Flat timing still prints about 1,800 "Warning
101: object 'NULL' not found" lines, not traced.
