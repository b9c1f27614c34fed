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
were registered at the top. Run 006b used the RTL with the registered lane
commands and the engine time-out, and views of the routed lane of run 005.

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

TBD floorplan change figures.

3. Clock trees
--------------

TBD

4. Figures per stage
--------------------

TBD

5. Sign-off
-----------

TBD

6. Open items
-------------

TBD
