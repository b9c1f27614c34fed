.. ============================================================================
.. 002-lane-placement.rst : lane placement and the din port fix
.. ============================================================================

Run 002: lane placement and the din port fix
============================================

The lane was taken through floorplan, power grid and placement with scan
(``make LEVEL=txeq_lane place``), first at five taps and then at four.
Timing is at SS in functional mode with ideal clocks and placement
parasitics, from ``build/txeq_lane/place_setup.rpt``.

Cause
-----

At five taps every failing endpoint started at ``din_slot`` or
``din_valid``. The first lines of the worst path show the lane's input
budget (600 ps of the 1,017 ps period, derived from the top's 420 ps and
the route to the farthest lane) followed by logic before the first flop:

::

    Startpoint: din_slot[0] (input port clocked by dfe_clk)
    Endpoint: u_fir/u_bank/bank[3]_reg
                            600.00  600.00 ^ input external delay
         2    6.96   30.13   35.94  638.13 ^ input78/Y (BUFx4_ASAP7_75t_L)

The equalizer decoded the slot check, the frame boundary and the bank
select from ``din`` ahead of its stage-1 register, so the lane's timing
view asked for 386 ps of setup on ``din_slot``. At the top, ``u_lane3``'s
``din`` path, which runs about 350 um from the west edge, missed by 234 ps
before repair.

Fix
---

Stage 1 became a plain register of ``din`` and of the ``coef_`` port, and
the slot, frame and bank logic moved one stage later, with the latency
kept at 9 cycles (commit 81070c8, review row R13). The tap count was set
to four at the same time (run 001).

Figures
-------

The table compares the runs. The aspect is the core's height over its
width.

=====================  =============  =============  =============
Figure                 5 taps, 0.68   5 taps, 0.86   4 taps, 0.86
=====================  =============  =============  =============
placed cells           36,261         36,219         30,796
core (um)              140.5 x 95.6   120.3 x 103.7  113.4 x 97.2
utilization            51.9%          51.7%          51.9%
setup WNS (ps)         -4.9           -22.3          +174.5
setup TNS (ps)         -26.6          -700           0
hold WNS (ps)          +18.2          +21.8          +20.1
global route overflow  --             --             0 (17.6% used)
din_slot setup (ps)    --             386            66
=====================  =============  =============  =============

The four-tap run uses commit b75eb02. Its scan chains hold 519 or 520 flops
each, the floorplan check passes, and ``signoff run --early`` on the placed
database passes its checks. No clock tree, routing or timing repair has
been run on the lane, so the figures are estimates of what placement
allows, not sign-off results.
