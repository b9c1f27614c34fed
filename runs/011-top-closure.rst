.. ============================================================================
.. 011-top-closure.rst : closure rounds of the routed top
.. ============================================================================

Run 011: closure rounds of the routed top
=========================================

Run 009g left the top with nine samples out of ``u_lane1`` short of setup
at SS, 52 pins over the slew limit, static IR drop at the covariance banks
over 2%, one router marker, the port registers spread 34.6 ps about their
mean (limit 30) and flat timing failing on a scan link. Run 011a is a
second repair round on 009g's routed database, run 011b a third round on
011a, run 011c rebuilds the top from synthesis with every fix of this
record and of run 010, and run 011d is the top's revision B round on 011c.

1. Second repair round on the routed top (011a)
-----------------------------------------------

The repeaters on the samples out were held through placement, so the repair
on extracted routes could neither resize nor swap them, and the nine misses
of 009g ran through six of them each. The repair stage now releases them,
and a second round (``POSTROUTE_ROUNDS = 2``) repairs on the extracted
routes of the first. It also routes again every net that the first round's
router left with a marker.

::

    extracted SS: setup WNS -23.5 ps, hold WNS 21.9 ps
    extracted FF: setup WNS 188.9 ps, hold WNS 2.9 ps
    [INFO RSZ-0034] Found 52 slew violations.
    [INFO RSZ-0051] Resized 51 instances: 3 up, 0 up match, 0 down, 48 VT
    [INFO RSZ-0032] Inserted 4 hold buffers.
    postroute: 68 cells new or resized, 123 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

``signoff run --only`` of 16 checks on 011a (10 min 13 s at ``-j 4``)
passed 12. Routing failed only because nothing failed under its pending
row any more: the marker at the notch corner was routed away. Slack
failed on one sample out by 0.74 ps and electrical on the same 52 pins as
in 009g:

::

    fail output_setup/func/SS: -0.000744 ns (at least 0), u_lane1/dout_data[19] to dout_data[47]; 1 of 168 endpoints miss
    fail slew/func/SS: 52 pins over; worst u_covacc/_5089_/B2 1.322 ns (at most 0.32), u_covacc/wire5322/A 1.107 ns (at most 0.32)

2. Slew on routes round the lanes
---------------------------------

Each of the 52 nets has one load, and the router took it far round the
lanes: ``u_covacc/net5567`` runs 410 um (111 um of M2, 221 um of M3, 78 um
of M4) between pins 71 um apart, down the channel between ``u_lane2`` and
``u_lane3``, along the south margin and up the channel west of ``u_lane2``,
since the margin above the lane row is full. Repair estimates each net in
a straight line, found the 52 violations in 011a's second round and saw
nothing to mend. The repair stage now reads the extracted slew violators
itself, follows each one-load net's routed path from driver to load
through its segments, vias and junctions, and puts a repeater every
``REPEATER_PITCH`` um along it. In a trial session on 011a this gave 297
repeaters on the 52 nets (352 to 425 um routed each).

A third round on 011a with these repeaters (011b, 4 threads) inserted 297
repeaters, changed 303 cells, rerouted 361 nets and ended with no router
violation. ``signoff run --only slack,electrical,routing,clocks`` on it
(6 min 49 s) passed clocks, and electrical and routing failed only because
nothing failed under their pending rows. Slack failed on one sample out:

::

    fail output_setup/func/SS: -0.012864 ns (at least 0), u_lane1/dout_data[20] to dout_data[48]; 1 of 168 endpoints miss

Each repair round had left the samples out of ``u_lane1`` short after its
reroute (-35.8, -0.7 and -12.9 ps in 009g, 011a and 011b), since the repair
estimates its changed nets from their placement, and the reroute of up to
a thousand nets round them moves their neighbours. The path of 011b ran
through four LVT and two SLVT repeaters. In a session on 011b's final
database, the swap of its 463 LVT repeaters to SLVT, which keeps each
cell's footprint and wires, took the worst sample out from -12.9 to
+17.9 ps and the level's worst setup path to +8.2 ps, for 1% of the cells
in SLVT. The repair stage now swaps every repeater on the samples out to
SLVT once routed.

===============================  =========  =========  =========
Figure, final report at SS       009g       011a       011b
===============================  =========  =========  =========
setup WNS (ps)                   -35.8      -0.7       -12.9
samples out missing setup        9          1          1
hold WNS at FF (ps)              +2.9       +2.9       +2.7
pins over the slew limit         52         52         0
router markers in sign-off       1          0          0
===============================  =========  =========  =========

3. Port register clocks
-----------------------

The ten port registers of ``dfe_clk`` include the reset synchronizer's two
flops, which the placer pulls to ``dfe_rst_n`` on the west edge. The tree
reached them through a 136 um leaf wire, 40 ps after the mean of the port
registers on 009g (``clkbuf_leaf_147_dfe_clk_regs``, 102.9 ps of delay).
The synchronizer is now moved to the middle of the top's registers after
global placement, since the reset has over 400 ps of recovery slack. Beside
the tree's root it then led the mean by 38.5 ps, so the tree stage gives
each port register that leads the mean at SS by more than 15 ps a delay
buffer for each 26 ps of lead. On the tree of run 011c three registers
were delayed and the ten ended between 651.5 and 660.1 ps at SS on the
stage's estimate. A first trial found the port registers with ``scan_en``
released and took all 4,777 scan flops for them. It was stopped, and the
stage now finds them with ``scan_en`` held at 0 and stops on a count over
100.

4. Flat timing of the scan links
--------------------------------

The worst flat path of 009f was the scan link from ``u_lane1``'s chain end
to the SI pins of ``u_lane2``, timed at ``dfe_clk`` in functional mode. In
that mode ``scan_en`` holds every scan flop's SE pin at 0, so no SI pin is
observed, and the links are timed in shift mode. The flat timing script
now confirms the constant at each SE pin (4,154 in the lane) before it sets
the SI pins false in functional mode. Its bad twin frees one SE pin, and
the functional runs then report ``MISS 1 of 4154 scan flops without SE
held at 0``. The lane's flat timing passes in both modes with the change.

5. Grid at the covariance banks
-------------------------------

Each covariance bank was fed from one M7 strap of each supply beside its
west edge, through the two core M6 straps that crossed it. An own psm
script (not sign-off), set to the 4.27 mW of each bank and calibrated on
009g's final database (22.8 and 27.7 mV against sign-off's 23.0 and
27.8 mV), traced the drop along that path:

===========  =====  =====  =====  =====  =====  =======  =====
Rail (mV)    M7     V6     M6     V5     M5     V4, M4   Sum
===========  =====  =====  =====  =====  =====  =======  =====
VDD          4.1    3.6    6.2    1.5    6.4    0.9      22.8
VSS          2.5    4.0    12.7   1.6    6.7    1.0      28.5
===========  =====  =====  =====  =====  =====  =======  =====

The banks now get a grid of their own: M6 straps at 0.9 um and M5 straps
at 1.35 um in the core grid's widths and vias, and a ring 2.3 um out that
carries the M6 straps past the VSS strap west of the banks, which is why
the bank grid with own M6 straps of run 009f left the VSS pins
unconnected. ``check_supplies`` reports both nets connected. On the pdn
stage's database the own script reads 6.8 mV (0.97%) on VDD and 8.2 mV
(1.17%) on VSS at the banks, against 24.3 and 29.5 mV for 009g's grid
rebuilt the same way. Over the banks and their rings the grid takes 13% of
the M5 tracks (4% before) and 55% of the M6 tracks (7% before), where the
rows end at the banks' east halo. Sign-off's drop is measured on 011c.

6. Revision B trial on 011a
---------------------------

The top's revision B round ran for the first time on 011a, to learn early
whether the 3% of instances suffices. It is a trial only: 011a is not
revision A's final database, and its touched list is not committed.

At 986.43 ps, 40 endpoints failed setup at SS before the round (worst
-31.6 ps, TNS -539.3 ps), the same 40 that lie under +30.8 ps at 1,017.25
ps: 32 samples out of ``u_lane0`` and ``u_lane1`` through their repeaters,
and eight inputs of ``u_lane3`` through their long-wire buffers. The round
as committed before sized and swapped 241 cells, 84 of them upsizes, which
took 173 nets into a detailed route of the whole die. It reached 20 GB and
was stopped after 29 minutes. The round now swaps Vt first and sizes only
where a path still fails. Since the resizer takes the wires off each cell's
nets when it swaps it, a round of swaps alone repeats them on a copy of the
start database, which keeps every wire and the fill, and the round stops on
a signal net left without wires.

::

    func SS: setup +3.0 ps, hold +21.9 ps; func FF: setup +183.8 ps, hold +2.9 ps
    ECO PASS: 248 cells touched of 46,036 (0.54%, limit 3%), SLVT 0.92% (limit 28%)

``signoff run signoff/txeq_top_revb.toml --only slack,electrical`` passed
slack (setup +2.97 ps, hold +2.89 ps) and failed electrical on 011a's 52
slew pins. The 248 swaps were 191 repeaters on the samples out, 47
long-wire buffers and 10 others. Since the repair stage now swaps those
repeaters to SLVT in revision A already (section 2), revision B will need
sizing there, and with it a detailed route of the changed nets.

7. The rebuilt top (011c)
-------------------------

Run 011c builds the top from synthesis with the committed flow at commit
f1e00a2, 8 threads: the synthesis of run 010, the banks' grid, the moved
reset synchronizer and the port registers' delay buffers, and two repair
rounds on extracted routes with repeaters along long routes and the
samples out's repeaters in SLVT. Its first repair round inserted 138
repeaters on 33 long routes. Its detailed route stopped twice on a pin
without an access point (DRT-1231 on the SE pin of
``u_covacc/g_unit[1].u_cmac/carry_q[0][22]_reg``, whose net had not
changed). The stage routed that net again and ran once more, and ended with
339 markers, mostly on M1 and M2 round gated clock nets of the solver and
the clock root's delay buffers. The second round routed every net with a
marker again, and its detailed route ended clean.

::

    extracted SS: setup WNS -150.2 ps, hold WNS 6.8 ps        (round 1, before repair)
    long routes: 33 nets, 138 repeaters
    postroute: 482 cells new or resized, 859 nets rerouted
    extracted SS: setup WNS 12.4 ps, hold WNS 18.2 ps         (round 2, before repair)
    extracted FF: setup WNS 205.4 ps, hold WNS 6.0 ps
    postroute: 83 cells new or resized, 386 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

================================  ==========  ==========
Figure                            009g        011c
================================  ==========  ==========
cells after placement             43,063      42,488
placement global route, setup     -167.1      -292.3
hold buffers at the tree          1,517       1,200
setup after the tree, SS (ps)     -17.3       -5.9
routing stage estimate, setup SS  -42.8       -75.2
setup SS / TT / FF (ps)           -35.8 /     +26.2 /
                                  +101.6 /    +142.3 /
                                  +181.7      +203.6
hold SS / TT / FF (ps)            +21.9 /     +18.2 /
                                  +11.3 /     +10.3 /
                                  +2.9        +4.5
endpoints under +30.8 ps at SS    53          1
router markers                    2           0
================================  ==========  ==========

The figures of 011c come from its stage reports and its final report. The
placement stage's global route estimate is worse than 009f's, since it
routes the banks' denser grid and the long routes round the lanes without
the repeaters that the repair stage adds later.

8. Sign-off of 011c
-------------------

``signoff run signoff/txeq_top.toml -j 8 --record`` on 011c, with the lane
run of 007e beside it, at commit c6a1d01, took 22 min 7 s:

::

    PASS  slack        42 of 42 items passed, 95 s
    PASS  electrical   13 of 13 items passed, 94 s
    PASS  ir           2 of 2 items passed, 569 s
    PASS  rtl          7 of 7 items passed, 565 s
    PASS  drc          3 of 3 items passed, 1282 s
    SIGNOFF PASS txeq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ====================================
Figure (sign-off run of 011c)       Value
==================================  ====================================
worst setup, SS                     +26.2 ps, ``din_data[96]`` into
                                    ``u_lane3``
worst hold, FF                      +4.5 ps
slew, worst pin at SS               300.3 ps (limit 320), 0 pins over
port skew, ``dfe_clk`` at SS        22.4 ps (limit 50.9)
static IR drop                      1.51% VDD, 1.53% VSS, over the lanes
routing                             0 violations, 0 of 45,780 nets open
DRC, LVS                            258 rules pass; LVS passes
mutants                             27 of 30 and 17 of 20 caught
power at the workload, TT           135.5 mW, lanes at 27.5 mW each
==================================  ====================================

The project's checks on 011c, run one by one in its build folder:

=================  ==============================================================
Check              Result on run 011c
=================  ==============================================================
``targets``        TARGETS PASS at SS and FF: port registers of ``dfe_clk``
                   9.0 ps from the mean at SS, 5.7 ps at FF; SLVT 1.3%
``ir-sum``         IRSUM PASS: VDD 0.891 + 1.508 = 2.399%, VSS 0.870 + 1.534 =
                   2.405% (limit 3.0%)
``pin-check``      PINS PASS with the pin order file written again from 011c;
                   against the file of 009f it failed, since the pins move
                   within their bands with the placement
``scan-sim``       SCAN PASS: 9 chains, 2,930 shift cycles
``xcheck``         XCHECK PASS: 5,233 ``dfe_clk`` cycles after reset, no unknown
                   output
``feed-points``    FEED PASS
``flat-timing``    FLAT FAIL in func mode: setup -38.9 ps at SS (TNS -273.4 ps)
                   on five ``din`` inputs of ``u_lane3``, and the port registers
                   across the levels 48.6 ps from their mean at SS and 40.5 ps
                   at FF (limit 30); hold +31.7 ps at SS and +8.7 ps at FF;
                   shift mode passes at SS and FF
=================  ==============================================================

The worst setup path of sign-off, ``din_data[96]`` into ``u_lane3``, is
also the worst of flat timing, where it misses. The top times it against
the lane view's setup arc. Flat timing follows it into the lane, where the
lane's input path holds five hold buffers and the first is driven through
the lane pin's wire at 92 ps, and reads it 65 ps worse. The lane's flops
are also clocked about 40 ps ahead of the top's, as the tree's lane balance
sets, so the port registers across the levels lie 48.6 ps from their mean
at SS, while the check allows 30. Both remain open.

9. Revision B of the top on 011c
--------------------------------

The top's round ran on 011c, revision A's signed-off database, with the
parasitics of its sign-off run and the lane views of revision B (the
lane's unchanged database), by ``make LEVEL=txeq_top eco`` at 8 threads in
6 min 46 s. One endpoint failed at 986.43 ps, and Vt swaps alone met it,
so no net was rerouted:

::

    before: func SS setup -4.6 ps 1 failing, hold 18.2 ps 0 failing
    round 1 of txeq_top: setup 7.2 ps after Vt swaps
    round 1 of txeq_top: 45 instances touched, 45 of them for the first time
    round 1 of txeq_top: SLVT 646 of 45197 cells, 1.43%
    after: func SS setup 7.0 ps 0 failing, hold 18.2 ps 0 failing
    after: func FF setup 176.3 ps 0 failing, hold 4.5 ps 0 failing

The 45 swaps are long-wire buffers (21), output and input port buffers
(21), two repeaters along long routes and one placement buffer, all to
SLVT. ``make LEVEL=txeq_top eco-targets`` passed: 45 of 45,197 cells
touched (0.10%, limit 3%) and SLVT 1.43% (limit 28%). The list of the
round is ``eco/touched/txeq_top_round1.txt``. ``make LEVEL=txeq_top
handoff`` built the 11 views of revision A from 011c and passed its check.

``signoff run signoff/txeq_top_revb.toml -j 8 --record``, with the lane's
revision B run beside it, took 22 min 26 s. Frozen, slack (setup +7.0 ps
at SS, hold +4.5 ps at FF), DRC, LVS, bench, mutants and the goals passed
(touched 0.0996%), and it ended ``SIGNOFF OPEN txeq_top_revb (not signed
off): 29 passed; open: levels``. Levels is open only because the lane's
revision B run is OPEN on its tool row.
