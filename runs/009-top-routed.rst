.. ============================================================================
.. 009-top-routed.rst : routed top, its sign-off run and the first fixes
.. ============================================================================

Run 009: routed top, its sign-off run and the first fixes
=========================================================

The final top (frozen RTL, lane of run 005d) was routed to GDS for the
first time in run 009a, from the clock tree database of run 006c, and a
whole ``signoff run signoff/txeq_top.toml --record`` was made on it. Its
failures were traced to their causes, and the fixes went into the flow and
the configuration. Runs 009b to 009e tried the repair after routing and a
repeater plan for the samples out. Run 009f rebuilt the top from synthesis
with every fix, and run 009g is 009f with its timing repaired on the
extracted routes, the top as the committed flow now builds it.

1. Routing without repair before detailed routing (009a)
--------------------------------------------------------

Electrical repair on the global route estimate stalled three times in run
006. A stack of the stalled process showed the cause:

::

    #1  grt::FastRouteCore::getOverflow2D(int*)
    #4  grt::GlobalRouter::updateDirtyRoutes(bool)
    #5  est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
    #6  rsz::Resizer::resizeToTargetSlew(sta::Pin const*)
    #7  rsz::RepairDesign::makeRepeater(...)

With global routing parasitics active, each inserted buffer reroutes its
nets and scans the whole routing grid, with or without
``global_route -start_incremental``. A separate repair stage on the
estimate (tried first) stalled the same way after 8 minutes and was
stopped. The top therefore routes without that repair
(``ROUTE_REPAIR = postroute``), and timing is repaired on the extracted
routes in a stage of its own (section 4).

=====================================  ================================
Figure (run 009a, 8 threads)           Value
=====================================  ================================
global route overflow, 15% reserved    0 (usage 15.0%, 8 min 25 s)
global route estimate, setup SS        -75.3 ps
global route estimate, hold FF         -3.9 ps
detailed route violations              0
routing stage                          45 min 36 s
extracted setup SS / TT / FF           -271.6 / -168.2 / -101.9 ps
extracted setup TNS, SS                -2,452.8 ps
extracted hold SS / TT / FF            +4.3 / -2.0 / -6.4 ps
GDS                                    four lanes merged, 148 MB
=====================================  ================================

The global route estimate was 196 ps too kind at SS. The worst path after
extraction ran from ``u_lane0`` to ``dout_data[26]``, and on the path from
``u_lane2`` to ``dout_data[66]`` the port's own buffer had been placed next
to the lane and drove the whole route:

::

     1   82.10  274.17   55.70  818.93 ^ output419/Y (BUFx4_ASAP7_75t_L)
     1   26.85   71.46  362.85 1181.78 ^ wire4675/Y (BUFx12_ASAP7_75t_R)

2. Whole sign-off run of the routed top (009a)
----------------------------------------------

``signoff run signoff/txeq_top.toml -j 4 --record`` took 45 min 37 s and
ended ``SIGNOFF FAIL txeq_top (not signed off): 22 passed; failed: rtl,
structure, crossings, ir, slack, electrical, levels``. DRC passed on 207 of
1,035 windows (59,010 markers in 15 rules that stock blocks break too, not
judged), LVS passed, and so did the bench (16 of 16), gate-level runs (24 of
24), coverage, mutants, equivalence, routing, clocks (port skew 28.7 ps at
SS against 50.9 ps), power (25.9 mW) and the goals (die 96,132 um2). The
failures:

::

    FAIL  structure  10 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ...
    FAIL  crossings  101 crossings with no [[crossing]] entry: u_ahb.host_addr[7]_reg (hclk) to ...
    FAIL  electrical slew/func/SS: 50 pins over; worst wire4561/A 1.401 ns (at most 0.32)
    FAIL  slack      setup/func/SS: -0.13819 ns, u_lane3/cap_rd_data[16] to u_covacc/read_word_q[16]_reg/D
                     output_setup/func/SS: -0.27159 ns, u_lane0/dout_data[26] to dout_data[26]; 19 of 168 miss
                     hold/func/FF: -0.00643 ns, u_regs/store_wdata[62]_reg/QN to u_regs/store_wdata[53]_reg/SI
    FAIL  ir         drop/VDD: 4.1786 % (at most 2), 29.2 mV at u_covacc/g_bank[0].u_sram/u_macro
                     drop/VSS: 4.929 % (at most 2), 34.5 mV at u_covacc/g_bank[1].u_sram/u_macro
    FAIL  rtl        57 of 4985 registers' next states differ from the RTL: u_ahb.ahb_hreadyout, ...
                     21 registers of the final netlist have no partner: u_ahb._785_, u_ahb._786_, ...
    FAIL  levels     txeq_lane: no run of its own has judged this GDS

3. Causes and fixes
-------------------

=============  ==============================================  ==============================================  ==========================
Check          Cause                                           Fix                                             Result
=============  ==============================================  ==============================================  ==========================
structure      HADDR[1:0], HTRANS[0], HBURST and HPROT are     listed under ``[[allow]]`` with the reason      pass on 009a
               not read by a word-only AHB-Lite slave
crossings      entries named output nets, which the final      entries by instance (``u_ahb.host_req_reg``);   pass on 009a (9 of 9)
               netlist does not keep; the lane ties four       the four bits listed as static
               status bits low, so its views give them no
               timing arc and they reach the top unclocked
levels         the build folder of 009a held no lane run       the lane's run of 007e beside it                pass on 009a
rtl            Yosys recoded the state machines of u_ahb,      ``synth -nofsm`` (the lane's netlist is         57 -> 38 registers on the
               u_regs, u_covacc and u_solver                   byte-identical with it)                         synthesized top
ir             one M5 strap of each supply crossed each        M5 straps of the SRAM grid at 2.7 um at the     not yet measured (009f)
               6 um wide covariance SRAM                       top (1.62 um with M6 straps of its own left
                                                               the VSS pins unconnected)
slack,         port buffers beside the lanes, straight-line    port buffers at their ports, held repeaters     009e below; extracted in
electrical     estimates across the lanes                      every 60 um along each dout path, repair on     009f
                                                               extracted routes
=============  ==============================================  ==============================================  ==========================

The 38 registers that the rtl check still cannot pair are the solver's
``state``, ``queue_p1_entry``, ``queue_p2_entry`` and ``queue_dest_entry``
(enumerated and packed types), whose flops leave synthesis as
``u_solver._16840_`` and the like, and the 26 bits of ``pivot_q`` behind
them. Listing those registers under ``[[retimed]]`` made 1,477 registers
unprovable (``u_covacc.cap_rd_en`` lost its partner as well), so the entry
was dropped. These checks ran ``signoff run --only`` on 009a (structure,
crossings, levels) and on the synthesized top over a floorplan database
(rtl), not on a final layout.

4. Repair on the extracted routes (009b)
----------------------------------------

``flow/postroute.tcl`` extracts the routed top in a session of its own, reads
the SPEF for SS and FF, repairs design and timing against the margins of
``flow/settings.tcl``, legalizes with every unchanged cell locked, and takes
the wires off each net whose pins or cells changed.

::

    extracted SS: setup WNS -266.4 ps, hold WNS 4.3 ps
    extracted FF: setup WNS -100.7 ps, hold WNS -6.4 ps
    [INFO RSZ-0038] Inserted 249 buffers in 239 nets.
    [INFO RSZ-0032] Inserted 258 hold buffers.
    postroute: 514 cells new or resized, 996 nets rerouted

New nets are estimated as ideal wires there (EST-0027), so the repair's own
end figure of +20.3 ps is not a result. The incremental global route of the
996 nets then ran for over 45 minutes in maze routing and was stopped. The
stage now routes the whole level globally again and lets the detailed
router keep the remaining wires; that version first runs in 009f.

5. Repeaters on the samples out (009c to 009e)
----------------------------------------------

Each dout net of ``u_lane0`` to ``u_lane2`` must leave the lane row through
a margin, since only M7 is free over a lane, and placement estimates it in
a straight line across the lanes. Each attempt below changed the placement
stage only, started from the same power grid database, and was judged on
the placement stage's global route (25% reserved).

======  ===============================================  =========  =========  ==========  ==========  ========
Run     Plan                                             Repeaters  Placed     Global      TNS         Overflow
                                                                    WNS (ps)   route (ps)  (ps)
======  ===============================================  =========  =========  ==========  ==========  ========
006c    none                                             0          -36.0      -589.7      -17,829     3
009c    repeaters up to the port buffer where            130        -35.9      -614.5      -21,162     9
        placement left it
009d1   port buffers at their ports, the placer's own    415        +13.1      -509.6      -13,775     1,298
        buffers taken off, margin above or below by
        the port's height
009d2   every net below the lane row                     609        -150.4     --          --          --
009e    ports in bands of the east edge by lane,         489        +3.5       -255.1      -1,325      122
        u_lane0 above the row, u_lane1 and u_lane2
        below
======  ===============================================  =========  =========  ==========  ==========  ========

Timing-driven placement keeps the buffers of its trial repair, spaced by
the straight distance, so 009c found the lane behind them only for
``u_lane2``. In 009d1 half the nets ran in the margin above the lane row,
which also carries ``u_lane3``'s bus, and the global route overflowed at
the inner corner of the L (first marker at 222.9, 107.7 um). In 009d2 the
nets of ``u_lane0`` ran 180 um down the top logic before turning east and
could not meet the budget; it was stopped before its global route. 009e
keeps the margin above the row for ``u_lane0`` alone and orders the ports
on the edge to match; its 122 overflows at 25% remain to be seen at the
routing stage's 15%.

6. The top rebuilt with the fixes (009f)
----------------------------------------

Run 009f builds the top from synthesis with every fix above, from the
committed flow, at 8 threads (10 for routing). Its first SRAM grid, with M6
straps of the SRAM grid's own, stopped at pdngen's connectivity check with
the covariance SRAMs' VSS pins unconnected, over the pins alone as over the
macro's boundary; the grid with M5 straps at 2.7 um passed. Its routing
stage left 6 overflows at 15% reserved, all in the margin above the lane row
at x = 303 to 307 um, and routed with none at 12%, as the global router
proposed (GRT-0704).

==================================  ==========  ==========
Figure                              006c/009a   009f
==================================  ==========  ==========
cells after placement               42,933      43,063
repeaters on the samples out        0           489
setup after placement (ps)          -36.0       +3.2
placement global route, setup (ps)  -589.7      -167.1
placement global route, TNS (ps)    -17,829     -697.6
placement global route, overflow    3           71 (25% reserved)
hold buffers at the tree            1,204       1,517
setup after the tree, SS (ps)       -2.1        -17.3
hold after the tree, FF (ps)        +5.2        +3.8
routing stage overflow              0 at 15%    0 at 12%
routing stage estimate, setup SS    -75.3       -42.8
routing stage estimate, hold FF     -3.9        -6.5
router markers                      0           2 (1 in sign-off)
extracted setup SS / TT / FF        -271.6 /    -117.0 /
                                    -168.2 /    +31.9 /
                                    -101.9      +134.8
extracted setup TNS, SS             -2,452.8    -628.7
extracted hold FF                   -6.4        -4.8
outputs missing setup at SS         19 of 168   24 of 168, worst -32.1
slew over 320 ps at SS (pins)       50          77
IR drop VDD / VSS                   4.18 /      3.28 /
                                    4.93%       3.97%
rtl, registers unpaired             57          38
==================================  ==========  ==========

The extracted figures of 009f come from its final report, and the last five
rows from ``signoff run --only`` of the checks rtl, ir, power, slack,
electrical, clocks, routing, placement, grid, levels, structure, crossings,
parasitics and corners on its GDS (the routed database without the repair
of section 4). Structure, crossings, placement, grid, parasitics, corners,
power, clocks (port skew 6.6 ps at SS) and levels passed. The samples out
are no longer the worst paths: ``u_lane2``'s capture read now is, since
``cap_rd_data[27]`` drives 83.4 fF of wire to ``u_covacc`` straight from the
lane's pin (755 ps to the first buffer), and the same nets carry the worst
slew. The one router marker left is an M2 spacing to the ceded quarter's
obstruction at (219.233, 115.065) um, on ``net4377``. The denser SRAM grid
lowered the drop at the covariance SRAMs by about a fifth, not below 2%.

On 009f the project's checks gave: ``ir-sum`` FAIL, 4.171% on VDD and
4.843% on VSS; ``targets`` FAIL, the port registers of ``dfe_clk`` 34.6 ps
from the mean arrival at SS and 34.7 ps at FF (limit 30); ``flat-timing``
FAIL, func SS setup -159.5 ps (TNS -1,881 ps) and hold -4.8 ps at FF;
``pin-check`` PASS against the pin order file written from it (489 pins).
The worst flat setup path at SS is not the top's own: it is the scan link
from ``u_lane1``'s chain end to the SI pins of ``u_lane2``, which flat
timing times at ``dfe_clk`` in functional mode, while the top's run times
it against the lane view's input budget. Both hold misses at FF lie in the
top logic (``u_covacc`` to ``u_solver``), and no endpoint inside a lane
fails, so the lane's hold margin stands (fault 6 of the first full pass).
``ir_sum.py`` first refused the top's report, since sign-off lists an ir
check under the pending list as open rather than failed; it now reads an
open check too, and its bad twin still fails on both bad inputs.

Run 009g is 009f's routed database through the repair on extracted routes
(section 4), now with a fresh global route, then the finish and stream-out,
all from the committed flow:

::

    extracted SS: setup WNS -117.0 ps, hold WNS 6.1 ps
    extracted FF: setup WNS 134.8 ps, hold WNS -4.8 ps
    [INFO RSZ-0038] Inserted 159 buffers in 219 nets.
    [INFO RSZ-0051] Resized 55 instances: 19 up, 0 up match, 0 down, 36 VT
    [INFO RSZ-0032] Inserted 74 hold buffers.
    postroute: 497 cells new or resized, 980 nets rerouted

==================================  ==========  ==========
Figure, final report                009f        009g
==================================  ==========  ==========
setup SS / TT / FF (ps)             -117.0 /    -35.8 /
                                    +31.9 /     +101.6 /
                                    +134.8      +181.7
setup TNS, SS (ps)                  -628.7      -91.3
hold SS / TT / FF (ps)              +6.1 /      +21.9 /
                                    +0.9 /      +11.3 /
                                    -4.8        +2.9
router markers                      2           2
endpoints under +30.8 ps at SS      --          53
==================================  ==========  ==========

The repair and its reroute took 28 minutes at 8 threads, with the detailed
route keeping the wires of every net that was not changed. The remaining
setup misses at SS are all samples out of ``u_lane1``, whose nets run
furthest, down the top logic and along the margin below the lane row
(worst ``dout_data[36]``). The slews over the limit stay on long wires into
``u_covacc``, since the repair estimates each new net as an ideal wire
(EST-0027) and so does not see them.

``signoff run --only`` on 009g (ir, power, slack, electrical, clocks,
routing, placement, grid, levels, structure, crossings, parasitics,
corners, constrained, sdc, exceptions, goals) passed 12 and failed
routing, ir, slack, electrical and goals; goals failed only for the bench
figures that a run without the bench does not measure. Slack failed on one
item:

::

    fail output_setup/func/SS: -0.035779 ns (at least 0), u_lane1/dout_data[8] to dout_data[36]; 9 of 168 endpoints miss
    fail slew/func/SS: 52 pins over; worst u_covacc/_5089_/B2 1.311 ns (at most 0.32)
    fail drop/VDD: 3.2801 % (at most 2), 23 mV at u_covacc/g_bank[0].u_sram/u_macro (213.088, 121.056)

7. Project checks on 009a
-------------------------

=================  ==============================================================
Check              Result on run 009a
=================  ==============================================================
``feed-points``    FEED PASS: 610 top points a rail and 180 lane points a rail on
                   the final top's straps
``ir-sum``         IRSUM FAIL: VDD 0.891 + 4.179 = 5.070%, VSS 0.870 + 4.929 =
                   5.799% (limit 3.0%)
``targets``        FAIL at SS: the port registers of ``dfe_clk`` lie 30.1 ps from
                   the mean arrival (limit 30); FF passes (19.5 ps); channels
                   2.25 to 10.94 um
``flat-timing``    FLAT FAIL across the levels: func SS setup -264.9 ps (TNS
                   -3,232.7 ps), func FF setup -84.1 ps and hold -6.4 ps, shift
                   FF hold -6.4 ps; shift SS passes. The lane alone passes.
``scan-sim``       SCAN PASS: 9 chains, 2,933 shift cycles; chains 0 to 7 of 2,673 to
                   2,677 flops through the four lanes, chain 8 of 95 on hclk
=================  ==============================================================

8. Open items
-------------

* Setup at SS on nine samples out of ``u_lane1`` (-35.8 ps) and slew on 52
  pins (run 009g); the repair on extracted routes sees no slew on its new
  nets.
* IR drop at the covariance SRAMs, 3.28% and 3.97% against 2%.
* rtl: 38 solver registers without their names (section 3).
* One router marker at the ceded quarter's corner.
* The whole sign-off run of 009g (DRC, LVS, bench, gate-level runs,
  mutants, equivalence and rtl were not rerun on it) and ``make signoff``
  from a clean checkout.
