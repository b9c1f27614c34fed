.. ============================================================================
.. 006-top-backend.rst : top clock trees, routing and GDS
.. ============================================================================

Run 006: top clock trees, routing and GDS
=========================================

The top was taken from synthesis through placement, clock trees, routing,
fill and stream-out (``make LEVEL=txeq_top synth floorplan pdn place cts
route finish gds``) at 6 threads. It is built on views of a routed lane:
LEF abstract and one Liberty view for each of SS, TT and FF, each written
in a session with one corner, from the routed database and its SPEF, with
propagated clocks and without the driving cell on the ports. Run 006a used
views of the routed lane of run 004b and the RTL before the lane commands
were registered at the top, and went to GDS with the earlier floorplan.
Runs 006b and 006c used the RTL with the registered lane commands and the
engine time-out (commit 7bd495c) and the routed lane of run 005 (commit
7da7339, unchanged as the final lane). Run 006b moved the lane row onto the
core's south edge and was stopped after placement. Run 006c, the final
RTL on the final lane, reached the clock tree and stopped in the routing
stage, so the final top is not routed.

1. Flow
-------

The stages ran with the settings below. Settings that differ from the
lane's are set for the top alone.

=====================  ======================================================
Stage                  Settings
=====================  ======================================================
Placement              timing-driven global placement, long wires buffered
                       every 100 um, setup repaired against a 20 ps margin
                       on placement parasitics, then judged on a
                       resistance-aware global route (30% critical nets)
Clock trees            top tree of BUFx12_ASAP7_75t_L with the lanes and
                       SRAMs taken off the net, trunk of its own to the four
                       lane pins, delay buffers to balance them, SRAMs one
                       tree level ahead of their register leaf
Timing repair          SS and FF in one session, SDC read again after the
                       tree, setup margin 20 ps, hold margin 6 ps, input
                       hold margin 30 ps (15 ps in run 006a), SRAM hold
                       margin 20 ps, SLVT admitted
Global route           M2 to M7 (clock M4 to M7), adjustment 0.25,
                       resistance-aware, one incremental round of repair
Detailed route         default iterations, 6 threads
Finish                 fill, DEF and database before extraction, one timing
                       session for each mode and corner
Stream-out             top streamed with the lanes empty, the lane's GDS
                       merged in after, SRAM cells left empty
=====================  ======================================================

2. Samples out and the global route
-----------------------------------

With the lane views of the routed lane in place, the placed top met setup
with placement parasitics within 145 ps, but the global route estimate of
the placement stage read -1,161 ps. Every failing path ran from a lane's
``dout`` to the east edge or from the top logic to ``u_lane2`` and
``u_lane3``. Over a lane only M7 is free, and it runs north and south, so
these nets run east between the lane row and the ceded quarter. The router
put them on M2 and M3, and one wire of ``dout`` carried 109 fF between two
buffers 205 um apart:

::

     1  109.49   53.23   37.89  279.26 v wire4376/Y (BUFx6f_ASAP7_75t_L)
     1   18.67   60.72  513.69  792.96 v wire4375/Y (BUFx12f_ASAP7_75t_L)

A resistance-aware global route that gives the worst 30% of the nets the
layers of least resistance took the same placement from -1,418 to
-213.7 ps. Repair on the global route estimate with incremental routing
had not finished its electrical repair after 12 minutes and was stopped;
the placement stage now repairs setup on placement parasitics against the
setup margin, with long wires buffered every 100 um, and is judged on the
global route.

Run 006b moved the lane row onto the core's south edge, which widens the
margin above it from 5.3 to 9.2 um, to give these nets room. The margin
below the row then vanished, and the nets that had run there went over the
lanes and into the ceded quarter: the global route at placement ended with
3,135 overflows (usage 18.5%, 24 minutes), against 0 in run 006a. The row
went back to the edge margin for run 006c.

The pin of ``dout_data[10]`` was placed at the very corner of the east edge
and the ceded quarter, and the detailed route of run 006a ended with three
markers there (metal spacing on M3 and cut spacing on V3 against the
quarter's obstruction), unchanged through 57 iterations. The east pins now
keep 1 um from that corner.


3. Clock trees
--------------

The tree builder reads a hardened block's insertion delay from the
``max_clock_tree_path`` arc of its view, and its latency balancer delays
the other trees to meet it (``-no_insertion_delay`` turns this off). Left
on the net, the lanes went onto one macro tree with the 26 clock gates,
their pins were reached at 355 ps at SS, and the balancer put 80 delay
buffers ahead of the register tree:

::

    lane pins         355 ps      top flops  601 to 818 ps at SS, skew 216 ps
    before repair:    setup WNS -170.1 ps, hold WNS -173.1 ps
    [INFO RSZ-0032] Inserted 2592 hold buffers.

With a buffer at the port driving the lane net before the tree, the
balancer inserted 149 delay buffers and the top's mean flop came at
1,073 ps. A second ``clock_tree_synthesis -clk_nets`` for the lane net after
the first stopped with CTS-0065. The lanes were therefore taken off the net
and given a trunk of their own, balanced by delay buffers (section 7.6 of
the specification). Tapped behind the top's root buffer, the trunk reached
the lane pins at 295 to 421 ps; tapped at the port, at 155 to 406 ps.
Delay buffers in front of the top's root buffer alone delayed only the
clock gates' branch of the tree, not the register branch beside it, and
hold repair needed 5,272 buffers; they now go on the root wire ahead of the
whole tree. The lines below are run 006c's.

::

    lane balance: top flops 383.3 ps, lane insertion 261.5 ps, skew u_lane0 +111.1 u_lane1 +64.9 u_lane2 +172.4 u_lane3 +239.0
    lane balance: top flops 638.0 ps, lane insertion 261.5 ps, skew u_lane0 -46.7 u_lane1 -41.9 u_lane2 -36.2 u_lane3 -33.6

Run 006a was balanced to no lead at SS. Extracted, its lanes then ran
118 ps behind the top's flops at FF, since the trunk is mostly wire and
slows less from FF to SS than the top's delay buffers, and hold at the
``obs`` inputs of ``u_lane3`` missed by 29.8 ps at FF:

::

     286.20 ^ u_lane3/dfe_clk (txeq_lane)
     118.66  412.86   library hold time
                     -29.80   slack (VIOLATED)

Run 006c gives the lanes a lead of 40 ps at SS and repairs input hold
against 30 ps in place of 15.


4. Figures per stage
--------------------

The table gives each stage's own figures. Placement slack is with ideal
clocks, first with placement parasitics after repair and then on the
stage's global route estimate. The clock tree stage uses placement
parasitics, the routing stage its global route, and the routed column the
extracted parasitics of ``finish.tcl``, one session for each mode and
corner. Setup is at SS and hold at FF unless marked.

========================  ===========  ===========  ===========
Figure                    006a         006b         006c
========================  ===========  ===========  ===========
lane row                  5 um         on core      5 um
cells after placement     42,241       43,108       42,933
setup, placement (ps)     -4.4         +11.7        -36.0
setup, global route (ps)  -315.6       -417.9       -589.7
TNS, global route (ps)    -4,050       -14,514      -17,829
overflow at placement     0            3,135        3
top flops, SS (ps)        699.5        --           638.0
lane skew at SS (ps)      -0.5 to +10  --           -46.7 to -33.6
hold buffers, tree        981          --           1,204
setup after tree (ps)     -11.5        --           -2.1
hold after tree SS/FF     +18.6/+4.6   --           +17.7/+5.2
SLVT after tree           0.4%         --           0.2%
overflow, routing stage   0            --           41 at 25%, 0 at 15%
setup, global route       -193.5       --           -75.3
hold, global route FF     +2.0         --           -3.9
setup after its repair    -249.7       --           --
router markers            3            --           --
setup, extracted SS       -340.2       --           --
hold, extracted FF        -29.8        --           --
========================  ===========  ===========  ===========

In run 006a every failing setup path after extraction ended at a ``dout``
pin, led by ``u_lane1`` to ``dout_data[48]`` (-340.2 ps), whose route to the
east edge took 685 ps against the 345 ps that the budget leaves, with one
wire of 80 fF between two buffers. Hold failed at FF at the ``obs`` inputs
of ``u_lane3`` (section 3), and by 31.3 ps on the same inputs in shift
mode. The detailed route took 31.5 minutes, 57 iterations of it on the
three markers at the notch corner. The merged GDS held the four lanes
(``[INFO] block txeq_lane from build/txeq_lane/final.gds: 4 copies in
txeq_top``, 155 MB).

In run 006c the routing stage's global route left 41 overflows on M2, M4
and M6 at an adjustment of 25%, mostly in the margins beside the lanes, and
stopped with GRT-0116. Rerun with 15% reserved, it routed with no overflow
(usage 15.0%), and the 40 ps lead of the lanes took the global route
estimate at SS to -75.3 ps, against -193.5 ps in run 006a. The electrical
repair that follows, under incremental global routing, then stopped after
ten minutes:

::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: route.tcl, 42 GRT-0232


A further attempt on the same clock tree database (run 006d, 8 threads)
let the incremental reroute of that repair pass through congestion
(``global_route -start_incremental -allow_congestion``). Its global route
gave the same figures as run 006c (overflow 0, setup -75.3 ps at SS, hold
-3.9 ps at FF), and ``repair_design`` under incremental routing then
printed no progress beyond its first line for 12 minutes. The run was
stopped after 20 min 47 s in all, and the change was not kept. Electrical
repair under incremental routing on this top has now stalled three times
(placement of run 006a, runs 006c and 006d), so the next attempt repairs on
the global route estimate without incremental routing and routes again.

5. Sign-off
-----------

Not run. The final top did not reach a routed database, and the routed
database of run 006a is of the earlier RTL and lane, so neither was given
to ``signoff run --only timing,layout``.

6. Open items
-------------

* The final top is not routed. The repair after the routing stage's global
  route must run without incremental routing, or with the 15% reserve
  also set for it, before detailed routing can start.
* The samples out are the top's longest paths: -36.0 ps with placement
  parasitics and -589.7 ps on the global route estimate of the final
  placement, so setup is not met before the tree. The nets from
  ``u_lane0`` and ``u_lane1`` to the east edge must pass the 5 um margins
  beside the lanes on the horizontal layers.
* The top's flops are clocked about 640 ps after the port at SS, of which
  about 255 ps are delay buffers that hold the top back for the lanes'
  trunk.
* ``drc``, ``lvs``, the routed picture of the top and the top's own checks
  (targets, flat timing) were not run on a final top.
