.. ============================================================================
.. 003-top-placement.rst : top synthesis, floorplan and placement trial
.. ============================================================================

Run 003: top synthesis, floorplan and placement trial
=====================================================

The top was synthesized with the lane as a black box and placed with the
placed lane's abstract (``make LEVEL=txeq_top place``, commit f7e7a4c).
Timing is at SS in functional mode with ideal clocks.

Synthesis and the accumulator
-----------------------------

The first synthesis at four taps gave 59,009 cells, over the size bar of
54,000 (1.5 times the planned ceiling of 36,000). The accumulator held
39,111 of them in four multiply-accumulate units. It was changed to sum only
row 0 of R and the vector p and to derive the other rows at the window's end
(review row R14), which left the bank words unchanged.

=========================  ===========  ===========
Figure                     Before R14   After R14
=========================  ===========  ===========
top cells                  59,009       41,562
logic cells (no buffers)   56,441       39,432
flops                      5,816        4,704
accumulator cells          39,111       21,629
=========================  ===========  ===========

Floorplan
---------

The outline is an L in a 438.5 x 219.2 um box, with its northeast quarter
ceded. Its height is two lanes (99.4 um each), the 10 um channel between
them and the edge margins, and its width twice that. Three lanes in a row
need only 377 um of the lower leg, so ``u_lane3`` stands at the east end
under the notch and the 72 um between ``u_lane2`` and ``u_lane3`` is top
logic, as is the arm east of ``u_lane0`` (about 87 x 104 um). The top's own
logic, about 5,500 um2 with its SRAMs, does not fit the arm alone at a
workable density. This departs from the plan, whose estimate of the top
logic was 2,700 um2.

Placement
---------

The placement gives the following figures. The first timing is with
placement parasitics; the second is after the congestion estimate by global
routing, which the stage runs but does not keep.

=========================================  ============
Figure                                     Value
=========================================  ============
placed cells                               42,132
scan                                       4,702 flops, chains 0 to 7 of 575 or 576 top flops, chain 8 of 95
setup WNS, placement parasitics            -32.4 ps
hold WNS, placement parasitics             +31.9 ps
setup WNS after the global route estimate  -1,318 ps
global route overflow                      55,365 (usage 22.3%)
=========================================  ============

The worst path with placement parasitics runs from the accumulator's
``index_q`` counter through 24 cells to ``cmd_valid[3]``, the command
strobe toward ``u_lane3``:

::

    Startpoint: u_covacc/index_q[0]_reg
    Endpoint: u_covacc/cmd_valid[3]_reg
         1   16.65   36.84   63.71  967.43 v place3408/Y (BUFx6f_ASAP7_75t_R)
                                    -32.43   slack (VIOLATED)

The overflow lay mostly in the ceded quarter (x 240 to 300 um, y 120 to
180 um of the congestion report, entries such as ``capacity:0 usage:1``).
The router gives that area no capacity, yet it routed nets between the arm
and the column straight across it, because the only legal way between them
is the 10 um horizontal channel, which also carries ``din``, ``dout`` and
``u_lane3``'s top bus. One multiply-accumulate unit was also split between
the arm and the column. The floorplan now obstructs every routing layer over
the ceded quarter, so that detailed routing can never use it, but a rerun
gave the same global route resources, so the obstruction alone does not
remove the overflow. A trial with two placement fences (accumulator and AHB
slave in the column, the rest in the arm) stopped in global placement with
GPL-0305 (divergence), so the fences were not kept. The accumulator and the
solver exchange the covariance banks, so they belong in one region, and the
next floorplan must give the top logic one connected region.

Second floorplan
----------------

``u_lane2`` was moved to the east end beside ``u_lane3``, so that the space
left in the lower leg lies between ``u_lane1`` and ``u_lane2``, right below
the arm, and the two parts of the top logic join across the horizontal
channel. The placement then had no overflow. Its worst paths ran from the
last flop of a scan chain, at the north end of the top logic, to its
``scan_out`` pin on the south edge (-75.0 ps against the 400 ps that the
functional SDC gives the scan ports). The stitching was changed to end every
chain at the end of its stripe nearest its ``scan_out`` pin (the lane's
order is unchanged, since its pins are on the north edge), and the third
run met setup at placement.

================================  ============  ============  ============
Figure                            First         Second        Third
================================  ============  ============  ============
``u_lane2`` at x (um)             130.56        192.38        192.38
chain ends                        north         north         nearest pin
setup WNS, placement parasitics   -32.4 ps      -75.0 ps      +3.0 ps
worst path                        accumulator   scan_out[5]   scan_out[5]
worst path not to a scan port     -32.4 ps      +79.5 ps      +71.6 ps
hold WNS                          +31.9 ps      +29.5 ps      +31.4 ps
setup WNS after global route      -1,318 ps     -467.8 ps     -120.1 ps
global route overflow             55,365        0             0
global route usage                22.3%         17.4%         17.6%
================================  ============  ============  ============

The first run used commit f7e7a4c, the second the floorplan of commit
e42d82c with the earlier stitching, and the third commit e42d82c. Not run: timing repair, clock tree,
routing. The -120.1 ps after the global route estimate (TNS -1,698 ps) is
what timing repair has to recover in the next pass.
