.. ============================================================================
.. checks.rst : reset, target, scan and flat timing checks
.. ============================================================================

===========================
TXEQ checks beside sign-off
===========================

The ``signoff`` command judges each level of TXEQ on its own. Four checks
written for the project cover what it leaves out: a four-state simulation of
the reset, the targets of *TXEQ specification* that it does not measure, a
shift through every scan chain, and timing of the top with its four lanes
flat. They are run by make from the repository root, read what the flow has
built, and write their logs and scratch files to ``build/checks/``.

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
===============  ============  ================================================  ==========================

A check passes only when its log holds its PASS line and no FAIL line. A
missing input, a tool error, a time-out or a log without the line fails in
the same way as a miss. The newest database is ``final.odb``, else
``route.odb``, ``cts.odb`` or ``place.odb`` of ``build/LEVEL/``.
``CHECK_ODB`` names another one.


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
a correlation, a refused capture, a clear, a read of the capture port every
fourth cycle and one sample out of slot rotation. The top runs samples on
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
exercise: no sample on ``dout``, no completed capture or correlation in the
lane, fewer than ten AHB transfers, ``dfe_ready`` never read as 1, or an
update that never made the engine busy or never ended. Each kind of fault is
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
``CLOCK_TREE=1``), the clocks of the level's functional SDC are propagated
over placement-estimated wires. The port registers are the registers and
macros that a non-clock input reaches, or that reach an output, through
logic alone. For each clock and corner the script prints the smallest,
mean and largest insertion delay at their clock pins, and fails if any lies
further from the mean than the clock's setup uncertainty (*TXEQ
specification*, section 7.1): 30 ps for ``dfe_clk`` and 120 ps for ``hclk``.
The port budgets of *TXEQ integration notes*, section 1, count from that
mean, so a larger spread is taken from a budget that the analyses do not
see. The mean insertion delay is the figure that the integration notes
give for each clock.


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
takes the first of the following views that exists.

================================================  ===================================
Netlist and parasitics                            Kind
================================================  ===================================
``build/LEVEL/final.v``, ``final_SS.spef``        extracted, the flow's hand-off views
``build/signoff/LEVEL/layout/final.v``,           extracted, the last sign-off run
``parasitics/slow.spef``
``build/checks/LEVEL/flat.v``,                    placement estimates
``flat_estimate.spef``
================================================  ===================================

The last kind is written by ``scripts/flat_views.tcl`` from the newest
database with ``estimate_parasitics -placement``. Figures from it rest on
estimated wires, and each run then prints a note saying so. While a level
has no clock tree, clocks stay ideal and a second note says so.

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

A run passes when ``check_setup`` reports nothing, every net with a load
carries parasitics, and the worst setup and hold slacks are not negative.
Drivers without a load, such as unused SRAM outputs, need no parasitics.
5. Failures on bad inputs
=========================

Each check was run on a bad input made by its own make target, and failed
as the table shows.

===================  ==============================================  ==============================================
Target               Bad input                                       Result
===================  ==============================================  ==============================================
``xcheck-bad``       ``txeq_lane.sv`` without the reset of its       lane: ``sts_err is unknown`` in 72 cycles,
                     refused-command error bit, in the lane alone    from release to the clear command, and top:
                     and in the top                                  ``ahb_irq is unknown`` in 1,272 cycles once
                                                                     IRQ_ENABLE is written, XCHECK FAIL on both
``targets-bad``      placed lane with every third logic cell         SLVT share 33.3% (12,043 of 36,151), SRAM
                     turned SLVT and one SRAM turned R90, with       placed R90, port register 4,128 ps from the
                     clock figures asked of it without a tree        mean, TARGETS FAIL with 3 misses
``targets-bad``      planned top floorplan with empty lanes of       channel of 14.00 um between ``u_lane2`` and
                     113 x 77 um and 14 um between ``u_lane2``       ``u_lane3``, TARGETS FAIL
                     and ``u_lane3``
``scan-sim-bad``     lane netlist with the SI pin of its             chain 1 wrong in 111 of 258 bits, SCAN FAIL
                     thousandth scan flop tied low                   on 1 of 8 chains
``flat-timing-bad``  lane SPEF without every other net               18,134 loaded nets without parasitics in
                                                                     all four runs, FLAT FAIL
===================  ==============================================  ==============================================


6. Results
==========

The table gives the results on the placed databases of both levels (the
lane's ``place.odb`` and the top's ``place.odb``, built on the lane's
earlier abstract). No level has a clock tree yet.

==================  ===========  ==================================================================
Check               Level        Result
==================  ===========  ==================================================================
``xcheck``          lane         PASS, 8,000 cycles, 7,457 samples out, 1 capture, 1 correlation
``xcheck``          top          PASS, 5,233 ``dfe_clk`` cycles, 19,438 samples out, 93 AHB
                                 transfers with the one expected ERROR, update of chain 0 ended
                                 with result 4 (no signal) on random traffic
``targets``         lane         PASS at SS and FF: SLVT 0 of 36,151 cells, utilization 51.65%,
                                 2 SRAMs in R0 or MY
``targets``         top          PASS at SS and FF: SLVT 0 of 71,211 cells, 7 macros in R0 or MY,
                                 10 channels from 2.16 to 11.54 um
``scan-sim``        lane         PASS, 8 chains of 593 or 594 flops, 850 shift cycles
``scan-sim``        top          FAIL, chains 0 to 7 (3,208 to 3,213 flops) wrong in every bit,
                                 chain 8 (95 flops) right in 3,375 bits
``flat-timing``     lane         FAIL: func setup -0.2 ps at SS, hold -17.9 ps at FF in both
                                 modes, shift at SS passes
``flat-timing``     top          FAIL: func setup -510.1 ps at SS and -26.1 ps at FF, shift setup
                                 -1,033.6 ps, hold -11.7 ps at FF, 16 nets partly annotated
==================  ===========  ==================================================================

The top's scan chains fail in its Verilog netlist, not in its database. The
net that joins ``scan_out[k]`` of ``u_lane3`` to the top's own segment keeps
the name ``scan_out[k]`` after the port has moved to the net of its output
buffer, so the written netlist drives each port bit from both. With that net
renamed in a scratch copy of the netlist, all nine chains passed (3,469 shift
cycles). The same two drivers are the 16 partly annotated nets of the flat
timing.

The shift setup misses come from ``dfe_rst_n``: the shift SDC gives it an
input delay of 2,000 ps and a maximum delay of 1,017.25 ps to the reset
synchronizer. The func misses are a Booth multiplier path of the
accumulator at SS, the ``dout`` route of ``u_lane0`` to the east edge at FF,
and the tap store's write data for hold. All figures rest on estimated wires
and ideal clocks.

Port register clocks wait for a clock tree, and flat timing with extracted
parasitics waits for the routed databases of both levels.
