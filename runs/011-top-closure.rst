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
011a, and run 011c rebuilds the top from synthesis with every fix of this
record and of run 010.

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
