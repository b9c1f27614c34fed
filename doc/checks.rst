.. ============================================================================
.. checks.rst : own checks beside sign-off and the sign-off run
.. ============================================================================

===========================
TXEQ checks beside sign-off
===========================

The ``signoff`` command judges each level of TXEQ on its own. Seven checks
written for the project cover what it leaves out: a four-state simulation of
the reset, the targets of *TXEQ specification* that it does not measure, a
shift through every scan chain, timing of the top with its four lanes flat,
the feed points of both levels' IR runs, the sum of the static IR drops of
the two levels, and the pin order of each level against its committed
file. They are run by make from the repository root, read what the
flow and the last sign-off run of each level have built, and write their
logs and scratch files to ``build/checks/``. ``make signoff`` runs them after
the sign-off runs of both levels (section 7).

The checks and their make targets are listed below. ``LEVEL`` selects
``txeq_lane`` or ``txeq_top`` as for the flow.

===============  ============  ================================================  ==========================
Target           Tool          Reads                                             Verdict line
===============  ============  ================================================  ==========================
``xcheck``       Icarus        RTL of both levels, models in ``sim/``            ``XCHECK PASS`` or ``FAIL``
``targets``      OpenROAD      newest database of ``LEVEL``                      ``TARGETS PASS`` or ``FAIL``
``scan-sim``     OpenROAD,     newest stitched database of ``LEVEL``             ``SCAN PASS`` or ``FAIL``
                 Yosys,
                 Icarus
``flat-timing``  OpenROAD,     netlist and parasitics of ``LEVEL`` and its       ``FLAT PASS`` or ``FAIL``
                 sta           lanes
``feed-points``  OpenROAD,     newest top database, ``[power]`` of both          ``FEED PASS`` or ``FAIL``
                 Python        configurations
``ir-sum``       Python        ``report.json`` of both levels' sign-off runs     ``IRSUM PASS`` or ``FAIL``
``pin-check``    OpenROAD      routed database of ``LEVEL``, its pin order file  ``PINS PASS`` or ``FAIL``
``eco-targets``  OpenROAD      revision A's and B's databases of ``LEVEL``,      ``ECO PASS`` or ``FAIL``
                               touched lists in ``eco/touched/``
===============  ============  ================================================  ==========================

A check passes only when its log holds its PASS line and no FAIL line. A
missing input, a tool error, a time-out or a log without the line fails in
the same way as a miss. The newest database is ``final.odb``, else
``route.odb``, ``cts.odb`` or ``place.odb`` of ``build/LEVEL/``.
``CHECK_ODB`` names another one. The last sign-off run of a level is read
from ``build/signoff/LEVEL/``, or from the folders that ``LANE_SIGNOFF`` and
``TOP_SIGNOFF`` name. A routed level is always timed with extracted
parasitics, never with placement estimates.


1. Four-state reset simulation
==============================

1.1 Stimulus
------------

``xcheck`` simulates ``txeq_lane`` (``tb/xcheck_lane_tb.sv``) and
``txeq_top`` (``tb/xcheck_top_tb.sv``) in Icarus from an all-X start. The
RTL is that of ``designs/LEVEL.json``, or every file of ``rtl/`` with
``rtl/txeq_pkg.sv`` first when the file does not exist. Every flop, SRAM word
and clock gate latch starts unknown. The resets are asserted from time zero
for their minimum lengths of *TXEQ interface: ports, registers, formats*,
sections 2.1 and 2.2: ``dfe_rst_n`` for 16 ``dfe_clk`` cycles and at least
4 ``hclk`` cycles, and ``ahb_hresetn`` for 2 ``hclk`` cycles, released just
after a rising edge of ``hclk``. The lane alone gets 16 cycles of its
``dfe_rst_n``.

Every data input is X while its strobe is low (``din_data`` while
``din_valid`` is low, ``ahb_haddr`` outside an address phase and so on), and
``ahb_hburst`` and ``ahb_hprot`` are X throughout, so that idle data that
reaches a control output shows. After the reset the lane runs 8,000 cycles
of samples with about one idle cycle in 16, tap writes and a swap, a capture,
a correlation, a refused capture, a clear, an abort of the capture and the
correlation in progress, a second capture and correlation that run to their
end, a read of the capture port every fourth cycle and one sample out of
slot rotation. The top runs samples on
all four lanes and AHB-Lite transfers: a read in the first cycle after
``ahb_hresetn`` rises, STATUS until ``dfe_ready``, register reads and
writes, a byte read that must end with ERROR, a refused rollback that raises
the interrupt, and an update of chain 0 followed to its end.

1.2 Pass rule
-------------

Outputs are sampled at the falling edge of their clock. The table gives the
rule for each output.

==================================  ==========================================================
Output                              Rule
==================================  ==========================================================
``dout_valid``                      low from the second rising edge of ``dfe_clk`` in reset,
                                    known in every cycle after the release
``dout_slot``, ``dout_data``        zero while ``dout_valid`` is low, known while it is high
``sts_*`` (lane)                    known in every cycle after the release
``cap_rd_data`` (lane)              zero in every cycle that returns no sample
``scan_out``                        known in every cycle after the release
``ahb_hreadyout``, ``ahb_hresp``    high and OKAY from the first ``hclk`` edge in reset,
                                    known in every cycle after the release
``ahb_irq``, ``ahb_hrdata``         known in every ``hclk`` cycle after the release
==================================  ==========================================================

A run also fails if it did not reach the logic that it is meant to
exercise: no sample on ``dout``, no capture completed with both counts at
512 or no completed correlation in the lane, fewer than ten AHB transfers,
``dfe_ready`` never read as 1, or an update that never made the engine busy
or never ended. Each kind of fault is
printed when first seen and counted.

Icarus judges ``$isunknown`` wrongly on a concatenation of variable
part-selects, so the top bench copies each lane's slice of the output buses
into its own variables before testing them.


2. Targets beside sign-off
==========================

2.1 Measures
------------

``targets`` reads one database in one OpenROAD session for each of the SS
and FF corners. The table lists the measures and their limits.

======================  =======================  ===========  ===================================
Measure                 Limit                    Level        From
======================  =======================  ===========  ===================================
SLVT share of cells     at most 28%              every level  placement on
utilization             52% within 2 points      lane         placement on
channel width           at most 12 um            top          placement on
macro orientation       R0 or MY                 every level  placement on
port register clocks    within the setup         every level  clock tree on
                        uncertainty of the mean
======================  =======================  ===========  ===================================

The SLVT share counts every standard cell that carries logic, flops, clock
buffers, clock gates and ties included. Taps and end caps, fill and decap
(LEF class SPACER) and macros are left out. A cell is SLVT when its name ends
in ``_ASAP7_75t_SL``. Each level is counted on its own.

Utilization is the area of cells, taps and macros over the core area, with
fill and decap left out, as in the planning estimate of *TXEQ
specification*, section 9.3.

Every block instance is held to R0 or MY: the SRAMs at both levels and the
lanes at the top.

2.2 Utilization band
--------------------

The lane's core is fixed once, from the synthesized netlist with every flop
counted at the size of its scan twin, and is rounded to an even number of
rows (0.54 um) and to 0.108 um in width. On the present core of about
135 x 92 um that rounding moves utilization by less than 0.2 points. Every
later step only adds cells: port buffers, repair buffers, the clock tree and
hold buffers. The band of 2 points either way is ten times the rounding, and
takes 250 um2 of such cells on the lane's 12,470 um2 core, which is 4% of
the area occupied at placement.
On the routed lane of run 004b those cells took 2.2 points (51.9% at
placement, 54.1% routed), mostly the 1,255 hold buffers of the clock tree
stage, so the routed lane misses the band (section 9).

2.3 Channels
------------

Each side of each lane instance faces, across the span of that side, the
nearest other lane, SRAM, top logic cell or floorplan region (``dbRegion``).
The gap to it is a channel and must be at most 12 um. Top logic cells are
the placed standard cells that are not buffers, inverters, ties, taps or
fill, because repair buffers are placed in the channels. A side that faces
only the core edge has a margin and is not judged. A lane pair is printed
from both sides.

2.4 Port register clocks
------------------------

Once the database has a clock tree (``cts``, ``route`` or ``final``, or
``CLOCK_TREE=1``), the clocks of the level's functional SDC are propagated.
A routed database is read with the extracted SPEF of the corner from the
level's last sign-off run, else the flow's ``final.spef``, each only when it
is newer than the database, and the check fails without one. A database
from the clock tree stage has placement-estimated wires. The port
registers are the flops that a non-clock input reaches, or that reach an
output, through logic alone. For each clock and corner the script prints
the smallest, mean and largest insertion delay at their clock pins, and
fails if any lies further from the mean than the clock's setup uncertainty
(*TXEQ specification*, section 7.1): 30 ps for ``dfe_clk`` and 120 ps for
``hclk``. SRAMs and lanes on such paths are printed with their arrival and
not judged, because the lane's SRAMs are clocked ahead of the flops on
purpose and are left out of the mean (*TXEQ specification*, section 7.5).
The port budgets of *TXEQ integration notes*, section 1, count from that
mean, so a larger spread is taken from a budget that the analyses do not
see. The mean insertion delay is the figure that the integration notes
give for each clock. At the top the lanes are abstracts here, so the same
measure across the levels is part of the flat timing (section 4.3).

2.5 Revision B touched instances
--------------------------------

Revision B is built by ECO rounds on revision A's routed database
(``eco/round.tcl``, ``make LEVEL=... revb``), and each round writes the
instances that it touched to ``eco/touched/LEVEL_roundN.txt``, one row each
with the master before, the master after and the action (``resize``,
``vt_swap``, ``buffer``, ``move`` or ``remove``). ``eco-targets`` reads
revision A's ``build/LEVEL/final.odb``, revision B's
``build/LEVEL_revb/final.odb`` and every round's list, and fails when:

* a list is missing, lacks the generator's header or has a row it cannot
  read;
* a cell differs between the two databases in master or origin, or exists
  in only one of them, and no list names it;
* a listed cell holds another master in revision B than its last row gives;
* the listed cells exceed 3% of revision A's cells;
* SLVT cells exceed 28% of revision B's cells.

Cells are counted as for the SLVT share (section 2.1), ties included. The
same 3% is the goal ``touched_pct`` of the revision B sign-off
configurations, from the figures of the ``frozen`` check.


3. Scan shift simulation
========================

3.1 Netlist and chains
----------------------

``scan-sim`` writes the Verilog netlist of the newest stitched database and
traces every chain in it, from ``scan_in[k]`` through SI and QN to
``scan_out[k]``. Buffers and inverters on the way are passed, and each
inverter is counted, as is each flop, because the QN output of SDFH inverts.
At the top the trace passes each lane through the lane's own traced chain
of the same index, so chain k runs ``u_lane0`` to ``u_lane3`` and then the
top's own flops, and chain 8 holds the ``hclk`` flops. The lengths are those
of this trace and not of the flow's report. The trace fails when a net
reaches no scan load or more than one, or a chain ends elsewhere than its
``scan_out``.

3.2 Simulation
--------------

The netlist is simulated in Icarus with cell models that Yosys builds from
the kit's SS Liberty (``scripts/cell_models.tcl``), the clock gate and SRAM
models of ``sim/``, and empty modules for taps. ``scan_en`` is high, both
clocks run at 10 ns on the same edges, the resets are inactive and every
other input is 0. Each chain gets its own random pattern, and the bit that
enters ``scan_in[k]`` before rising edge n must stand at ``scan_out[k]``
after edge n + L - 1, where L is the chain's length, inverted when the
chain's inversion count is odd. At least 256 bits are compared on every
chain. Since every flop starts unknown, an X in the window is a mismatch.
The check passes when no chain has a mismatch.


4. Flat timing
==============

4.1 Views
---------

``flat-timing`` times ``LEVEL`` with the lanes inside it, each lane copy
read from the lane's own netlist and SPEF. For each level and corner it
takes the first of the following views that exists and is newer than the
level's newest database.

=================================================  ===================================
Netlist and parasitics                             Kind
=================================================  ===================================
``layout/final.v`` and ``parasitics/CORNER.spef``  extracted, the level's last sign-off
of the level's sign-off folder                     run
``build/LEVEL/final.v``, ``final.spef``            extracted, the flow's finishing stage
``build/checks/LEVEL/flat.v``,                     placement estimates, only while the
``flat_estimate.spef``                             level is not routed
=================================================  ===================================

A level with a ``route.odb`` or ``final.odb`` and no extracted views fails
the check. The estimated views are written by ``scripts/flat_views.tcl``
from the newest placed or clock tree database with ``estimate_parasitics
-placement``, and it writes none for a routed level. Figures from them rest
on estimated wires, and each run then prints a note saying so. While a level
has no clock tree, clocks stay ideal and a second note says so.
``FLAT_VIEWS`` names a folder whose views (``LEVEL/flat.v`` and
``flat_CORNER.spef``) are taken as they stand, which the bad input uses.

With ``REVISION=B`` (``make flat-timing-revb``) each level is read from the
sign-off folder of its revision B configuration alone, with revision B's
SDC in ``func`` and the top's in ``shift``, and the reports are named
``flat_revb_*``. A missing view or an unknown revision fails the run.

4.2 Runs
--------

Each mode (``func``, ``shift``) and corner (SS, FF) has a session of its own
in sta, so that no corner's latency is mixed into another's. The session
reads the corner's Liberty, the lane netlist and then the top's, links the
level, reads the top's SPEF and the lane's SPEF once for each of
``u_lane0`` to ``u_lane3`` with ``read_spef -path``, and reads the level's
SDC of the mode. OpenSTA passes no rising edge through an ICG whose SE is
held at 1, so in ``shift`` the constant is put on the SE pins of the scan
flops, and the clock gates' SE follows ``scan_en`` as data.

In ``func``, ``scan_en`` holds every scan flop's SE pin at 0, so no SI
pin is observed and the scan links are timed in ``shift`` alone. The
session confirms the constant at each SE pin and then sets the SI pins
false. A scan flop whose SE pin is not held at 0 is a miss.

A run passes when ``check_setup`` reports nothing, every net with a load
carries parasitics, the worst setup and hold slacks are not negative, and
in ``func`` the port register clocks of section 4.3 are within their limit.
Drivers without a load, such as unused SRAM outputs, need no parasitics.

4.3 Port register clocks across the levels
------------------------------------------

At the top most port registers lie inside the lanes (the ``din``, ``dout``
and ``obs`` registers), behind the top's clock tree and the lane's own. In
``func`` with every clock tree built, each run finds the flops that a
non-clock input of the level reaches, or that reach an output, through
logic alone in the flat netlist, and prints the SRAMs among them apart. It prints the smallest,
mean and largest insertion delay of each clock at their clock pins and
fails if any lies further from the mean than the clock's setup uncertainty,
as in section 2.4. The pins and their arrivals are written to
``flat_func_CORNER_port_clocks.tsv``.


5. IR feed points
=================

The lane's IR run is fed only where the top's M7 straps cross the lane's M6
supply pins (*TXEQ specification*, section 10). ``scripts/feed_points.tcl``
reads the newest top database, takes every M7 strap of each supply net, and
lists for each lane copy the crossings where a strap covers the whole width
of one of the lane's M6 pin shapes, in lane coordinates. The four copies sit
at three phases of the 10.8 um strap pitch, as the table shows for the
placed top of run 003d.

==========================  ==================  ==================  ==========  ==========
Copies                      VDD straps, x (um)  VSS straps, x (um)  VDD points  VSS points
==========================  ==================  ==================  ==========  ==========
``u_lane0``, ``u_lane1``    10.384 + 10.8 k     8.840 + 10.8 k      180         180
``u_lane2``                 6.640 + 10.8 k      5.096 + 10.8 k      180         198
``u_lane3``                 10.672 + 10.8 k     9.128 + 10.8 k      180         180
==========================  ==================  ==================  ==========  ==========

The lane's sign-off configuration takes for each rail the crossings of the
copy with the worst drop (``u_lane2`` for VDD, ``u_lane3`` for VSS, run
007).

The top's run is fed where the chip's grid crosses its M7 straps. The chip's
straps are taken at the pitch of the M7 straps and at their offsets, turned
by 90 degrees: a point on every M7 strap at y = 3.080 + 10.8 k um for VSS and
4.624 + 10.8 k um for VDD, wherever the strap runs (610 points on each net).

The script writes both sets as ``sources.VDD`` and ``sources.VSS`` of the
``[power]`` table, and ``scripts/feed_points_check.py`` compares them point
by point, within 1 nm, with those in ``signoff/txeq_lane_common.toml`` and
``signoff/txeq_top_common.toml``, which both revisions include. The check
fails when a point is missing or extra, when a rail has no point, or when
the top does not hold four lane copies placed R0.


6. IR drop of both levels
=========================

The static drops of the lane and of the top add, so ``scripts/ir_sum.py``
sums them for each rail and fails above 3% of the supply. It reads the
``ir`` check of the lane's and the top's sign-off reports (``report.json``),
whose items ``drop/VDD`` and ``drop/VSS`` give each rail's worst drop in
percent. The check fails when a report is missing or belongs to another
level, when its ``ir`` check did not run, or when a rail's figure is absent
or cannot be read. The lane's share is 1.0% and the top's 2.0%, and each is
judged by ``signoff`` in its own run. Note that ``signoff`` adds the
SRAM power of the limits files to what the SRAM's Liberty gives, so each
``fakeram_256x64`` draws 7.8 mW in the lane's run (2.8 mW from Liberty and
5 mW added).


7. Sign-off run
===============

``make signoff`` rebuilds both levels from the checkout, builds revision B
from them, and judges both revisions. It removes the build and sign-off
folders of both levels and both revisions and ``build/checks`` first, and
records the commit and any changed files. Each step has a log and a result
in ``build/signoff-make/``. The steps run in two branches at a time, as the
table gives them: after ``build-lane``, the top's build runs beside the
lane's branch, and after ``build-top``, the top's sign-off and own checks
run beside its revision B. The ECO rounds of each level start from
parasitics of their own, from ``signoff run --only parasitics`` on
revision A in ``build/signoff/LEVEL_eco`` (``flow/eco.mk``), so the top's
rounds need not wait for its whole sign-off; its revision B sign-off waits
for the top's to end, since both write ``runs/signoff.csv``.

=====================  ==============================================================
Step                   Work
=====================  ==============================================================
``build-lane``         ``make LEVEL=txeq_lane gds``, then the lane's LEF and Liberty
                       views from ``final.odb`` (``VIEW_STAGE=final``)
``build-top``          ``make LEVEL=txeq_top gds`` on those views, beside the steps
                       from ``lane`` to ``eco-targets-lane``
``lane``               ``signoff run signoff/txeq_lane.toml --record``
``xcheck``             section 1, both levels
``scan-lane``          section 3, the lane's 8 chains
``targets-lane``       section 2, the lane at SS and FF
``pins-lane``          section 10, the lane's ``final.odb``
``revb-lane``          ``make LEVEL=txeq_lane revb`` and ``signoff run
                       signoff/txeq_lane_revb.toml --record``, once ``lane`` has
                       ended ``SIGNOFF PASS`` or ``SIGNOFF OPEN``
``eco-targets-lane``   section 2.5, the lane
``top``                ``signoff run signoff/txeq_top.toml --record``, once ``lane``
                       has ended ``SIGNOFF PASS`` or ``SIGNOFF OPEN``, beside
                       ``eco-top``
``scan-top``           section 3, the top's 9 chains, beside the revision B steps
``flat-timing``        section 4, the top with its lanes, both modes, SS and FF
``targets-top``        section 2, the top at SS and FF
``feed-points``        section 5
``ir-sum``             section 6
``pins-top``           section 10, the top's ``final.odb``
``eco-top``            ``make LEVEL=txeq_top revb``: the top's ECO rounds, GDS,
                       once ``revb-lane`` has ended ``SIGNOFF PASS`` or
                       ``SIGNOFF OPEN``
``revb-top``           ``signoff run signoff/txeq_top_revb.toml --record``, once
                       ``eco-top`` and ``top`` have ended
``eco-targets-top``    section 2.5, the top
``flat-timing-revb``   section 4 on revision B (``REVISION=B``)
=====================  ==============================================================

The own checks run whatever the verdicts, so that one run shows every miss.
``signoff`` exits 0 on ``OPEN`` and ``PARTIAL`` too, so a sign-off step
passes only on its verdict line. The run writes the result of each step to
``summary.txt`` and fails if any step failed. With ``--record`` each run
writes its figures to ``runs/signoff.csv``, which is committed after the
run. The run takes hours, so it is made outside CI.


8. Failures on bad inputs
=========================

Each check was run on a bad input made by its own make target, and failed
as the table shows (run 007).

=====================  ==============================================  ==============================================
Target                 Bad input                                       Result
=====================  ==============================================  ==============================================
``xcheck-bad``         ``txeq_lane.sv`` without the reset of its       lane: ``sts_err is unknown`` in 72 cycles,
                       refused-command error bit, in the lane alone    from release to the clear command, and top:
                       and in the top                                  ``ahb_irq is unknown`` in 1,272 cycles once
                                                                       IRQ_ENABLE is written, XCHECK FAIL on both
``targets-bad``        placed lane with every third logic cell         SLVT share 33.3% (10,258 of 30,796), SRAM
                       turned SLVT and one SRAM turned R90, with       placed R90, port register 5,031 ps from the
                       clock figures asked of it without a tree        mean, TARGETS FAIL with 3 misses
``targets-bad``        planned top floorplan with empty lanes of       channel of 14.00 um between ``u_lane2`` and
                       113 x 77 um and 14 um between ``u_lane2``       ``u_lane3``, TARGETS FAIL
                       and ``u_lane3``
``scan-sim-bad``       lane netlist with the SI pin of its             chain 2 wrong in 134 of 258 bits, SCAN FAIL
                       thousandth scan flop tied low                   on 1 of 8 chains
``flat-timing-bad``    the lane's extracted SPEF without every other   16,364 loaded nets without parasitics in
                       net                                             all four runs, FLAT FAIL
``flat-timing-bad``    the same, with the SE pin of one scan flop      in ``func``: 1 of 4,154 scan flops without
                       left floating in the netlist (run 011)          SE held at 0, besides the nets above,
                                                                       FLAT FAIL
``feed-points-bad``    both configurations with every source moved     lane 180 and top 610 points missing and as
                       5.4 um east                                     many off the straps on each rail, FEED FAIL
``ir-sum-bad``         the lane's report with its VDD drop set to      sum 3.991% on VDD, above 3%, IRSUM FAIL
                       3.1%
``ir-sum-bad``         the top's report without its ``ir`` check       no ir check that ran, IRSUM FAIL
``eco-targets-bad``    the lane's revision B with every third counted  9,986 cells changed and not listed, touched
                       cell turned SLVT and only the first 1,100 of    share 3.31%, SLVT share 33.33%, ECO FAIL with
                       them listed (run 008)                           3 misses
=====================  ==============================================  ==============================================

A routed lane without extracted views newer than its database also failed
the flat timing (``final.odb is routed, and no extracted parasitics are
newer``).


9. Results
==========

The table gives the results on the final routed lane (commit 7da7339), read
with the views of its whole sign-off run, and on the routed top of run
011c, the top signed off, with its whole sign-off run (earlier tops in
parentheses).
``xcheck`` ran on the RTL with the lane's abort command.

==================  ===========  ==================================================================
Check               Level        Result
==================  ===========  ==================================================================
``xcheck``          lane         PASS, 8,000 cycles, 7,457 samples out, 1 capture and 1 correlation
                                 to their end after an abort of the first pair
``xcheck``          top          PASS, 5,233 ``dfe_clk`` cycles, 19,438 samples out, 93 AHB
                                 transfers with the one expected ERROR, update of chain 0 ended
``targets``         lane         FAIL: utilization 54.31%; SLVT 0 of 33,258 cells, 2 SRAMs in R0
                                 or MY, 227 port registers within 21.6 ps (SS) and 14.2 ps (FF)
                                 of the mean, SRAM clocks 84 to 125 ps ahead of it at SS
``targets``         top          PASS: the 10 port registers of ``dfe_clk`` lie 9.0 ps (SS) and
                                 5.7 ps (FF) from the mean arrival (009f: 34.6 and 34.7 ps, against
                                 30); SLVT 1.3%; channels 2.25 to 10.94 um
``scan-sim``        lane         PASS, 8 chains of 519 or 520 flops, 776 shift cycles
``scan-sim``        top          PASS, 9 chains, 2,930 shift cycles (009a: 2,933)
``flat-timing``     lane         PASS: setup +128.2 ps at SS, hold +6.6 ps at FF, port registers
                                 as for ``targets``
``flat-timing``     top          FAIL: func setup -38.9 ps at SS on five ``din`` inputs of
                                 ``u_lane3``, port registers 48.6 ps (SS) and 40.5 ps (FF) from
                                 their mean; hold +31.7 ps (SS) and +8.7 ps (FF); shift passes
                                 (009f: -159.5 ps, hold -4.8 ps)
``feed-points``     both         PASS, 180 lane and 610 top points on each rail
``ir-sum``          both         PASS: 2.399% on VDD and 2.405% on VSS against 3% (009f: 4.171%
                                 and 4.843%)
``pin-check``       both         PASS, lane of run 005d (243 pins) and top of 011c (489 pins)
``eco-targets``     lane         PASS, revision B of run 008: 0 of 33,258 cells touched in one round,
                                 SLVT 0%
==================  ===========  ==================================================================

The lane's utilization grew from 51.9% at placement to 54.3% after the
tree and its hold buffers, past the band of section 2.2. The top's misses
follow from its own sign-off misses, listed in the pending list.


10. Pin order and hand-off views
================================

10.1 Pin order
--------------

The pin order of each level is committed in ``doc/pins/LEVEL.pins``,
written by ``scripts/pin_order.tcl`` from the routed database
(``make pin-order``). The script matches every signal pin to the side of the
outline that it touches, which for the top's L includes the sides of the
notch, and lists pin, edge, layer and the position of its centre along the
edge, sorted by edge and position. A pin without a shape, or one that
touches no side of the outline, fails the script. ``pin-check`` writes the
list again from the database that ``PIN_SOURCE`` names (``build/LEVEL/final.odb``
by default, or a DEF) and compares it line for line with the committed
file. It fails on any difference and when the file is missing. ``make
handoff`` runs it on the database of each revision, so revision B is held
to revision A's pins.

10.2 Hand-off views
-------------------

``make handoff`` writes eleven views of a routed level (section 4 of *TXEQ
integration notes*) and fails when one is missing or empty, since a tool can
end without an error and leave its file empty.

10.3 Bad inputs and results
---------------------------

The table gives each check on a bad input made by its own make target, and
on the signed-off lane.

=================  ==========================================  =====================================
Target             Input                                       Result
=================  ==========================================  =====================================
``pin-check``      routed lane, ``build/txeq_lane/final.odb``  PINS PASS, 243 pins as in
                                                               ``doc/pins/txeq_lane.pins``
``pin-check-bad``  the lane's DEF with ``din_data[5]`` moved   ``din_data[5]`` at 33.180 um in place
                   by 0.192 um along the west edge             of 32.988 um, PINS FAIL
``handoff``        routed lane, revision A                     HANDOFF PASS, 11 views
``handoff-bad``    the lane's views without the LEF and        1 view missing and 1 empty,
                   with an empty SS SPEF                       HANDOFF FAIL
=================  ==========================================  =====================================

The lane's hand-off took 8 minutes at 2 threads. Its LEF and its three
Liberty views are byte for byte those of the signed-off lane's own views,
and its netlist and DEF those of the flow's finishing stage. Its SS SPEF
differs from the finishing stage's only in the date line. The top's pin
order waits for its final database (``signoff/pending``).


11. Joined timing views
=======================

``scripts/view_limits.py`` joins the two views that ``write_view`` in
``flow/settings.tcl`` writes of each corner, at the views' input slew limit
and at no slew (*TXEQ integration notes*, section 4). It is not a make
target of its own: every views stage of the flow, of the ECO and of the
hand-off runs it, and the stage fails with it. It stops on any difference
between the two views other than setup, recovery, hold and removal values,
on an input that already has a slew limit, and on a view with no data
input to limit. Run by hand on bad inputs at commit a4fd772:

=====================================  ==================================================
Input                                  Result
=====================================  ==================================================
the lane's SS view as the view at the  ``line 1 differs outside a setup or hold values
slew limit and its FF view as the      line (no timing group)``, exit status 1
view at no slew
one joined SS view given as both       ``input cap_rd_en already has a max_transition``,
                                       exit status 1
=====================================  ==================================================

On the placed lane (``make LEVEL=txeq_lane VIEW_STAGE=place abstract``, as
CI's early top step runs it) it limited 137 data inputs at each corner and
took 246 setup values at the limit and 246 hold values at no slew.


12. Revision A byte for byte
============================

Revision A is delivered as it was built, so every rebuild must give the
same databases and lane views. ``revision-a`` compares the md5 sums of the
lane's ``final.odb`` and its four views (LEF and Liberty at SS, TT and FF)
and of the top's ``route.odb`` and ``final.odb`` with
``runs/revision_a.md5``, whose sums ``md5sum`` wrote from run 027, the
first ``make signoff`` with the top's balance round (the lane's five are
those of runs 017 to 027). It
fails on any difference and on a missing file. ``make signoff`` runs it
after the top is built. ``revision-a-bad`` changes the first sum and must
fail.

==================  ============================================  =====================================
Target              Input                                         Result
==================  ============================================  =====================================
``revision-a``      run 027's databases and lane views            7 files OK, REVISION A PASS
``revision-a-bad``  the first sum changed                         ``final.odb: FAILED``,
                                                                  REVISION A FAIL
==================  ============================================  =====================================


13. Clock tree arcs of revision B's views
=========================================

The ``dfe_clk`` arcs that ``write_timing_model`` gives the top's views are
corrected in the hand-off of revision B (*TXEQ integration notes*,
section 4). ``handoff-arcs`` holds each view's rising
``min_clock_tree_path`` and ``max_clock_tree_path`` to the level's own
figures: the lane's final report for the lane, and for the top the
insertion report of ``make LEVEL=txeq_top insertion`` divided by its late
derate of 1.05, with each lane pin counted with the lane view's own arc.
An arc may lie from 40 ps before to 5 ps after its figure, because both
reports time the clock from the SDC's driving cell, which the views leave
out (up to 36.5 ps at SS), and the final report's figure lies midway
between early and late arrival. It fails on a missing file or figure and
on a line it cannot read, and runs only for revision B. Falling arcs are
not compared, since neither report gives them.

======================  ==============================================  ======================================
Target                  Input                                           Result
======================  ==============================================  ======================================
``handoff-arcs``        the lane's views of revision B, run 021         6 arcs within -40 to +5 ps, ARCS PASS
``handoff-arcs``        the top's views of revision B, corrected        6 arcs within -40 to +5 ps, ARCS PASS
``handoff-arcs``        the top's views of revision B as written        5 of 6 arcs outside, ARCS FAIL
                        before the correction
``handoff-arcs-bad``    TT rising max set to the min, one figure of     1 arc outside and 2 figures not
                        the FF report unreadable                        read, ARCS FAIL at both levels
======================  ==============================================  ======================================
