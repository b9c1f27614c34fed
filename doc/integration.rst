.. ============================================================================
.. integration.rst : placing and connecting TXEQ on the chip
.. ============================================================================

=======================
TXEQ integration notes
=======================

TXEQ is delivered as one hardened block, ``txeq_top``, which contains four
instances of the lane partition ``txeq_lane`` and the top logic. The lanes
carry the 16 transmit chains, and the top logic holds the update engine, the
tap store and the AHB-Lite register slave. Revision A runs ``dfe_clk`` at
983.04 MHz. Revision B runs it at 1,013.76 MHz and has the same ports, pins,
outline and latency. Function and registers are specified in *TXEQ
interface: ports, registers, formats*, and the design in *TXEQ
specification*.

The block is not signed off. The current RTL and flow were laid out and
signed off level by level in run 027 (``make signoff`` from a clean
checkout of commit 3c03571; section 8.3): ``signoff`` passed both
revisions of the lane, and left the top open at revision A on the update
time counted from the COMMAND write (at most 6,139 cycles against 6,000)
and at revision B on that alone (at most 6,331 cycles). Flat timing across the levels fails at revision A (-12.6 ps at SS, port registers 50.0 / 40.2 ps from their mean) and at revision B (-1.6 ps at SS) and the
lane's utilization misses. The specification's rule (one ``make signoff``
with ``SIGNOFF PASS`` at every level and the project's own checks
passing) is therefore not met. The README lists what is open. The
hand-off views of both revisions are those of run 027's databases;
release 1.1's are described in section 8.1.


1. Ports, pins and budgets
==========================

1.1 Pin sides
-------------

The ports are grouped by interface, and each interface has its pins on one
edge. The table gives the edge and the external delay that the block's
timing assumes in functional mode. Lane L uses bits ``[w*L+w-1 : w*L]`` of
each bus of width ``4w``.

======================  ============================================  ======================  ===========  ==================
Interface               Ports                                         Edge                    Clock        External delay
======================  ============================================  ======================  ===========  ==================
samples in              ``din_valid[3:0]``, ``din_slot[7:0]``,        west                    ``dfe_clk``  input 420 ps
                        ``din_data[111:0]``
samples out             ``dout_valid[3:0]``, ``dout_slot[7:0]``,      east, lower leg         ``dfe_clk``  output 450 ps
                        ``dout_data[111:0]``
observation return      ``obs_valid[3:0]``, ``obs_slot[7:0]``,        south                   ``dfe_clk``  input 520 ps
                        ``obs_data[111:0]``
register interface      ``ahb_*``, ``ahb_hresetn`` included           south                   ``hclk``     1.8 ns each way
scan                    ``scan_en``, ``scan_in[8:0]``,                south                   both         2.0 ns, shift only
                        ``scan_out[8:0]``
clock and reset         ``dfe_clk``, ``dfe_rst_n``                    west
clock                   ``hclk``                                      south
======================  ============================================  ======================  ===========  ==================

With these sides the top has 126 pins on the west edge, 124 on the east
edge of the lower leg and 239 on the south edge, and none on the edges of
the ceded quarter. Pins on the west and east edges are on M4 and those on
the south edge on M5, at least 4 tracks (0.192 um) apart. ``dfe_clk``
enters the west edge at the channel between the two lane rows, and the
samples out keep 1 um clear of the corner of the ceded quarter.

1.2 Pin order
-------------

The order and position of every signal pin are committed for each level as
a pin order file, written from the routed database by
``scripts/pin_order.tcl`` (``make pin-order LEVEL=...``). Each line gives
the pin, its edge, its layer and the position of its centre along that
edge in um, from the south end of a west or east edge and from the west
end of a south or north edge, in the level's own coordinates. Supply pins
are the power grid's straps (section 5) and are not listed. The table
names the files.

=============  ==============================  ====================================================
Level          File                            State
=============  ==============================  ====================================================
``txeq_lane``  ``doc/pins/txeq_lane.pins``     written from the signed-off lane, 243 pins
``txeq_top``   ``doc/pins/txeq_top.pins``      written from the routed top of run 024, 489 pins; run 027's top matches it
=============  ==============================  ====================================================

The lane's pins are placed as the table below shows. Its ``dfe_clk`` pin is
at 113.244 um on the north edge, 2.3 um from the lane's northeast corner.

=====  =====  =====  ==================  ===================================================
Edge   Layer  Pins   Span (um)           Ports
=====  =====  =====  ==================  ===================================================
west   M4     31     21.276 to 53.916    ``din_valid``, ``din_slot``, ``din_data``
north  M5     150    12.636 to 114.780   ``cap_``, ``coef_``, ``cmd_``, ``sts_``, scan,
                                         ``dfe_clk``, ``dfe_rst_n``
east   M4     31     54.876 to 83.676    ``dout_valid``, ``dout_slot``, ``dout_data``
south  M5     31     31.452 to 97.500    ``obs_valid``, ``obs_slot``, ``obs_data``
=====  =====  =====  ==================  ===================================================

``make pin-check LEVEL=...`` writes the pin order again from the level's
routed database and fails on any difference from the committed file.
Revision B keeps the pins of revision A, so its databases are held to the
same files.

The top's pins are placed by the flow beside the logic that serves them,
after a first placement, so they follow the RTL. The solver fix moved 88 of
them (run 017 section 6), and the file was written again from that run. The
solver's wait records for a swap moved 88 again in run 024, each along its
own edge and on its own layer: 87 on the south edge (the AHB-Lite port,
``scan_en`` and ``scan_out[8]``), by 0.192 to 74.496 um, and ``dfe_rst_n`` on
the west edge from 212.700 to 208.860 um. The file was written again from
run 024's top with ``make LEVEL=txeq_top pin-order``, so a chip that placed
release 1.1's pins must take the new file. The lane's pins have not moved
since its file was written.

1.3 Port budgets
----------------

The external delays of section 1.1 are the budgets that the chip's
neighbours leave the block: the predistorter on the west edge, the
JESD204C transport on the east edge and the down-converter of the
observation return across the die on the south edge. They stand as limits
in the top's sign-off configuration and count from the mean clock arrival
at the block's port registers, with a minimum of zero. Inputs are assumed
to be driven by a ``BUFx4_ASAP7_75t_R`` and outputs to drive 5 fF. The
budgets hold in both revisions, so revision B leaves the block 30.83 ps
less of each ``dfe_clk`` cycle inside.

Most port registers of the top lie in the lanes. Each lane budget is the
top's budget at its pin plus the top's route to the farthest of the four
lanes, buffered on M4 and M5 at about 45 ps a 100 um at SS, rounded up. The
table gives the lane's budgets in functional mode, which count from the
lane's own mean flop arrival. In shift mode every port has 2.0 ns.

=============================  ===========  =============  ======  ===============
Lane ports                     Top budget   Farthest lane  Route   Lane budget
=============================  ===========  =============  ======  ===============
``din``                        420 ps       ``u_lane3``    340 um  input 600 ps
``obs``                        520 ps       ``u_lane0``    190 um  input 600 ps
``dout``                       450 ps       ``u_lane0``    400 um  output 640 ps
``cmd_``, ``coef_``, ``cap_``  flop, 60 ps  ``u_lane1``    200 um  input 300 ps
``cap_rd_data``, ``sts_``      flop, 60 ps  ``u_lane1``    200 um  output 400 ps
``dfe_rst_n``                  flop, 60 ps  ``u_lane3``    330 um  input 400 ps
scan                           flop, 60 ps  ``u_lane0``    190 um  400 ps each way
=============================  ===========  =============  ======  ===============

Revision B's lane budgets are measured on the routed top of release 1.1,
since the routes that cross a lane cannot be buffered and took about twice
the estimate (*TXEQ specification*, section 7.7). Each is the top's share
of the path to the copy that takes longest, counted in the lane's own clock
frame, rounded up. The table gives the budgets that differ from revision
A's. The inputs from the top's logic, the outputs to its flops and the
scan ports keep revision A's budgets.

==============  =========  ============  ============  ============
Lane ports      Copy       Share (ps)    Revision A    Revision B
==============  =========  ============  ============  ============
``din``         u_lane3    769.2         input 600     input 770, minimum 40
``obs``         u_lane0    764.6         input 600     input 770
``dout``        u_lane1    803.5         output 640    output 810
``dfe_rst_n``   u_lane3    637.2         input 400     input 640
==============  =========  ============  ============  ============

The ``din`` minimum of 40 ps holds in functional and shift mode. It lets
the lane carry less hold padding on ``din``, which its slowest copy pays
for at SS, and the top adds hold buffers in front of ``u_lane0`` and
``u_lane1``, whose own share at FF is shorter.


2. Clocks and resets
====================

2.1 Clocks
----------

The block takes two clocks, which are asynchronous to each other.

===========  ===============================  ===========  =======  ========================
Clock        Frequency                        Shift mode   Edge     Insertion delay, top
===========  ===============================  ===========  =======  ========================
``dfe_clk``  983.04 MHz (1,013.76 MHz, B)     100 MHz      west     551.4 ps SS, 407.2 TT, 324.3 FF
``hclk``     250 MHz                          100 MHz      south    70.7 ps SS, 51.9 TT, 41.5 FF
===========  ===============================  ===========  =======  ========================

2.2 Insertion delay of the lane
-------------------------------

The lane's Liberty views carry its clock tree as two arcs on ``dfe_clk``.
The ``max_clock_tree_path`` arc gives the clock arrival at the latest flop,
and the ``min_clock_tree_path`` arc that at the earliest clock pin, which
is an SRAM's, since the capture SRAMs are clocked ahead of the flops on
purpose. The
table gives both arcs of the signed-off lane for a rising clock, with the
falling clock in parentheses, and the mean flop arrival of the lane's
final report, which times each corner in a session of its own.

======  ======================  ======================  =================
Corner  max_clock_tree_path     min_clock_tree_path     Mean flop arrival
======  ======================  ======================  =================
SS      278.6 ps (305.9)        140.4 ps (154.6)        291.4 ps
TT      212.7 ps (226.2)        109.6 ps (116.1)        213.3 ps
FF      175.0 ps (182.4)        91.4 ps (94.8)          170.8 ps
======  ======================  ======================  =================

2.3 Balance of the top
----------------------

The lane's port budgets count from its own mean flop arrival as if the top's
flops were clocked at the same time, so each lane pin must be clocked ahead
of the top's flops by the lane's insertion delay. The top takes that delay
from the lane's SS view: the ``max_clock_tree_path`` arc less the spread
between the latest and the mean flop of the lane's final report, 278.6 -
(308.5 - 291.4) = 261.5 ps. A buffer beside the ``dfe_clk`` port drives a
trunk of its own to each lane pin, apart from the top's tree, and delay
buffers on the root wire ahead of the top's tree and in front of each early
lane pin bring every lane's mean flop 40 ps ahead of the top's mean flop at
SS, within about 15 ps. The lead keeps hold at the lane inputs at FF,
because the lanes' flops come about 30 ps later against the top's at FF
than at SS (*TXEQ specification*, section 7.6; run 012b). Once the top is
routed and extracted the leads differ from lane to lane, and the third
repair round on the extracted routes puts two more delay buffers in front
of the ``dfe_clk`` pins of ``u_lane0`` and ``u_lane3`` (``LANE_CLOCK_DELAY``
in the top's flow settings), whose input paths failed setup at SS while
their output paths and input hold had room (run 012c). ``hclk`` drives
only the top's 95 slave flops on a tree of its own.

The insertion delay of ``dfe_clk`` in the table above is the mean clock
arrival at the top's flops in the final report of the signed-off top (run
012d), and that of ``hclk`` comes from the first routed top (run 009a). In
012d the lane pins were clocked at 329.1 (``u_lane1``) to 416.4 ps
(``u_lane3``) at SS and 192.4 to 261.2 ps at FF, against a mean of 606.6
and 356.2 ps at the top's ten port registers (``make targets``).

In revision A the lanes' flops are not balanced to the top's as revision B
balances them (section 2.4). In flat timing the port budgets of the top
count from a lane register (about 628 ps at SS), not from a register of the
top's own timing (about 595 ps). A balance round after the top's third
repair round moves the clock of ``u_lane3`` 15 ps earlier and that of
``u_lane2`` 10 ps later at SS, and takes the series buffers off the din
bus into ``u_lane3`` (*TXEQ specification*, section 7.6). In run 027 the round
left the din bus into ``u_lane3`` 12.6 ps short of setup at SS in flat
timing, and the port registers 50.0 ps (SS) and 40.2 ps (FF) from their
mean, against the limit of 30 ps. Both stay open in ``signoff/pending``.
The low end of the spread is the top's own ``u_solver`` and ``u_covacc``
registers (592.9 ps at SS), which the round leaves in place, and the high
end ``u_lane3``'s (691.7 ps).

2.4 Revision B: insertion delay and balance
--------------------------------------------

Revision B keeps the lane's database of revision A, so the lane's own
insertion delay is that of section 2.2 at every corner. At the top, the
first ECO round of revision B (``eco/balance.tcl``, release 1.1) moves the
clocks before it reads any path, because the chip's tree balances the
block as one sink and flat timing across the levels counts the port
budgets from the register nearest the mean arrival of all registers,
most of them in the lanes. Release 1.0 had the top's own registers about
38 ps ahead of the lanes' at SS, so the top's own timing read every input
into a lane that much better than flat timing.

- The top's own registers and the lanes' registers are brought to one
  mean late arrival at SS. A lane's register mean is its pin's arrival plus
  the lane's mean flop arrival from its pin (291.4 ps at SS, 170.8 at FF),
  less the excess with which the lane's view loads its pin against the
  lane's netlist (10.3 ps at SS and 0.9 at FF, read off flat timing of
  release 1.0).
- Each lane sits at an offset from that mean inside the window that the
  port registers leave (each within 30 ps of their mean): ``u_lane1``
  -9 ps, ``u_lane0`` and ``u_lane2`` -3 ps and ``u_lane3`` +15 ps at SS,
  since the din bus reaches ``u_lane3`` across two lanes and the samples
  out leave ``u_lane1`` across two. At FF each lane is only held inside
  its window.
- The means move by removing and adding the BUFx4 delay buffers of the
  chains in front of each lane pin and at the root of the top's tree (the
  last buffer of each chain stays), and by Vt swaps of those buffers and
  of the lane trunks' BUFx12, each timed in place and kept only if it
  brings its chain nearer its target at both corners.

The table gives the late rising arrival of ``dfe_clk`` at revision B,
from the last round of run 027 and its extraction at each corner, one
corner a session (``make LEVEL=txeq_top insertion``, ``eco/insertion.tcl``). The lane's registers are its pin's arrival plus the lane's
own mean of section 2.2; at SS and FF flat timing reads them 10.3 and 0.9
ps earlier (the view's excess above), and at TT that excess was not
measured.

=================================  =======================  =======================  =======================
Point                              SS                       TT                       FF
=================================  =======================  =======================  =======================
top's registers, min / mean / max  623.7 / 653.4 / 674.1    462.3 / 484.4 / 500.9    368.1 / 386.0 / 403.0
``u_lane0`` pin / its registers    371.5 / 662.9            273.4 / 486.7            215.9 / 386.7
``u_lane1`` pin / its registers    366.6 / 658.0            269.7 / 483.0            213.3 / 384.1
``u_lane2`` pin / its registers    372.0 / 663.4            284.1 / 497.4            232.4 / 403.2
``u_lane3`` pin / its registers    384.4 / 675.8            295.3 / 508.6            244.6 / 415.4
lane, pin to its mean flop         291.4                    213.3                    170.8
top's SRAM clock pins              613.3 to 622.6           456.0 to 466.0           365.2 to 375.5
=================================  =======================  =======================  =======================

Flat timing of the same databases gives the port registers of all levels
(387 ``dfe_clk`` registers) at 636.4 / 661.2 / 685.3 ps at SS and 375.2 / 400.1 / 427.0 ps at FF, within 24.8 and 26.9 ps of their mean (min, mean, max). Release 1.0's revision B had the top's registers at
614.7 ps and the lanes' at 625.8 to 692.9 ps at SS, as the round's own
timing read them before the balance, with the port registers 52.6 ps (SS)
and 45.3 ps (FF) from their mean.

``hclk`` drives only the top's slave flops, whose late arrival is 74.9 ps
(mean) at SS, 54.8 at TT and 43.5 at FF in run 027's revision B (the
table of section 2.1 gives run 009a's). The chip should balance ``dfe_clk`` of
the block as one sink, at the mean arrival of its port registers across the
levels (661.2 ps at SS and 400.1 ps at FF in revision B), since the port
budgets count from it.

2.5 Resets
----------

The chip's reset control must meet the following rules.

* ``dfe_rst_n`` may be asserted and released asynchronously, because the
  block synchronizes its release. It must stay low for the minimum length of
  section 2.1 of the interface document, with both clocks running.
* ``ahb_hresetn`` must be released on a rising edge of ``hclk`` within the
  budget of the register interface, as AHB-Lite requires, because the block
  uses it without a synchronizer. Its minimum length is given in section 2.2
  of the interface document.
* The two resets may be released in either order. Registers behind
  ``dfe_clk`` answer with ERROR until ``STATUS.dfe_ready`` reads 1, so
  software must poll it after a reset of the ``dfe_clk`` domain.


3. Outline
==========

The outline is an L in a bounding box of width W = 2H. Its northeast quarter
is ceded to the serializer's lane logic and holds nothing of the block. The
samples out leave the east edge of the lower leg, below that quarter. The
plan's estimate of the bounding box is 368 x 184 um (section 9.3 of the
specification). The outline as built has a bounding box of 438.48 x
219.24 um (96,133 um2), and the L covers 72,100 um2.

The block routes on M1 to M7, and its lanes on M1 to M6. The chip's grid and
routing over the block lie above M7.


4. Abstracts and views
======================

The lane is one abstract, placed four times in R0 inside the top. The chip
uses the views of ``txeq_top``, delivered for each revision with the
partition's views, the pin order files and the instances touched by each
ECO round of revision B.

``make handoff LEVEL=txeq_lane`` and then ``make handoff LEVEL=txeq_top``
write the views of a level from its routed database, each afresh, into
``build/handoff/LEVEL/REVISION/``. The top's run streams its layout with the
lane's GDS of the same revision merged in and times its views with the
lane's Liberty views of that revision, so the lane's hand-off must be made
first. Each run then checks the pin order (section 1.2) and fails if a view
is missing or empty, so the top's pin order file must be written from its
final database before its first hand-off. The table lists the views of one
level.

==========================  ===========================================================
File                        Content
==========================  ===========================================================
``LEVEL.gds``               layout, lanes included at the top; the SRAMs are empty cells
``LEVEL.lef``               outline, pins, supply pins and routing obstructions
``LEVEL_SS.lib``,           timing model of the ports at SS, TT and FF, with the clock
``LEVEL_TT.lib``,           tree's arcs on ``dfe_clk``
``LEVEL_FF.lib``
``LEVEL.v``                 Verilog netlist
``LEVEL_SS.spef``,          extracted parasitics at each corner
``LEVEL_TT.spef``,
``LEVEL_FF.spef``
``LEVEL_func.sdc``,         constraints of each mode as the timer holds them
``LEVEL_shift.sdc``
==========================  ===========================================================

Each Liberty view is written in a session with only its own corner loaded,
from the functional SDC without its driving cell, and with the extracted
parasitics of that corner. With several corners in one session every view
would get the slow corner's clock-to-output, and the fast view would hide
hold. The driving cell is left out because the timing model would add its
delay to every arc. ``scan_en`` is left free in these sessions, so the views
keep the scan arcs.

A data input of a view has one setup and one hold value against its clock,
which the timing model takes at the slew that the session gives the input.
Each view is therefore written twice, with every data input at 60 ps of
slew and at no slew, and the two are joined by ``scripts/view_limits.py``:
setup and recovery come from the first, hold and removal from the second,
and every data input carries ``max_transition : 60``. The values hold for
any input slew up to that limit, and the chip must drive each data input of
a level within it; a slower edge leaves the view's setup value optimistic.
At the top, the lanes' pins are driven by the top's own repair within the
limit. Views written before commit a4fd772 had neither the limit nor the
setup at that slew (``runs/012-lane-view-slew.rst``).

The Liberty views carry the block's clock tree as two arcs on
``dfe_clk``, at nominal delay from an ideal edge at the pin like every
other arc. ``max_clock_tree_path`` gives the arrival at the latest sink and
``min_clock_tree_path`` that at the earliest. The timing model picks those
sinks with each lane's own arcs (section 2.2) added to the lane's pin, but
then writes the lane pin's arrival alone, so the top's arcs as written read
a lane pin wherever a lane holds the latest or the earliest sink. The
hand-off of revision B therefore writes both arcs again from every sink of
each corner's view session, a lane pin counting with the lane's own arc
(``flow/handoff_arcs.tcl``), and ``make handoff-arcs`` holds them to the
insertion reports. The earliest sink is a lane's transmit capture SRAM at
every corner, and the latest is a top register at SS and the latest flop of
``u_lane3`` at TT and FF. On run 021's databases the top's rising arcs of
revision B came out as follows, with the falling arcs in parentheses.

======  ======================  ======================  ==========================
Corner  min_clock_tree_path     max_clock_tree_path     As first written (min / max)
======  ======================  ======================  ==========================
SS      460.4 ps (512.2)        638.0 ps (732.2)        320.0 / 638.0 ps
TT      349.3 ps (373.0)        478.0 ps (510.4)        239.7 / 265.3 ps
FF      283.8 ps (294.4)        397.2 ps (418.9)        192.5 / 222.2 ps
======  ======================  ======================  ==========================

The arcs bound the block's sinks and do not give their mean, so the chip
should balance the block at the mean arrival of its port registers
(section 2.4). The arcs of revision A's top views are not corrected, since
revision A is delivered as built: they read a lane pin's arrival (302.4 /
370.3 ps at SS, 225.4 / 287.1 at TT and 180.3 / 238.5 at FF, min / max)
and must not be used. Written by the same rule they would read 442.8 /
648.9, 335.0 / 499.8 and 271.7 / 413.5 ps. The lane's views of both
revisions are right as written.

The kit has one set of extraction rules, so the three SPEF files carry the
same RC values. Each is written by its corner's own extraction, as the flow's
finishing stage extracts.

The committed SDC of each mode ties the port budgets to the register
nearest the mean clock arrival, through procedures that the sign-off tools
provide. The delivered SDC is written by the timer from that SDC on the
routed database, with every budget tied by ``-reference_pin`` to the
register that is nearest the mean at SS, TT and FF together. Sign-off
picks that register for each corner alone, so at a corner the delivered
SDC can count from another register within the clock's spread.

The Liberty views of the SRAMs are typical only, so the block's timing on
them carries a 10% derate, and figures that rest on them are estimates.


5. Power
========

The block's supply pins are the top's M7 straps, which cross the whole
outline, lanes included. Each lane has M1 rails and M5 and M6 straps at a
5.4 um pitch, and its supply pins are its M6 straps. The lanes are fed
only from the top's M7 straps, through vias where a strap crosses a lane's
M6 pin. The chip's grid above M7 must connect to each M7 strap. The static
IR drop of the block is signed off with feed points where the chip grid's
straps are assumed to cross the M7 straps, at the pitch of the top's M7
straps, 10.8 um, which the block's power grid script fixes. A chip grid at a
coarser pitch would lengthen the current path in M7 and is not covered by
the block's sign-off.

The block's limit of 3% per rail is shared out as 1.0% in the lanes and
2.0% in the top, and counts from the feed points down. The drop in the
chip's grid above the feed points is outside it and must be budgeted by the
chip. The lane's run is fed only where the top's M7 straps cross its M6
pins, so the drop along those pins is in the lane's share. The four lane
copies sit at three phases of the M7 pitch, and each rail is run with the
crossings of the copy where it drops most (``u_lane2`` for VDD, ``u_lane3``
for VSS). The sign-off takes 44.5 mW for the eleven SRAMs (section 10 of
the specification). The figures are listed below.

==================================  ==============================================
Figure                              Value
==================================  ==============================================
M7 strap pitch (feed-point pitch)   10.8 um
lane power at the workload          27.5 mW, estimate (lane sign-off)
whole block at the workload         135.5 mW, estimate (run 011c), each lane
                                    counted with the 27.5 mW of its own run
static drop in a lane               0.89% VDD (6.24 mV), 0.87% VSS (6.09 mV),
                                    worst at the transmit capture SRAM
static drop in the top              1.51% VDD, 1.53% VSS, worst over the lanes
                                    (run 011c)
sum of the two, worst rail          2.405% on VSS (run 011c, limit 3%)
==================================  ==============================================


6. Latency and loop delay
=========================

The latency from ``din`` to ``dout`` is 9 cycles for every chain in both
revisions. The customer's array calibration assumes that it is equal across
chains, so any register stage that the chip adds on ``din`` or ``dout``
must be the same for all lanes. Each lane takes ``din`` and ``obs`` straight
into flops and drives ``dout`` from flops, so no lane logic lies between a
sample pin and its register.

Samples must arrive in slot rotation, and idle cycles are allowed anywhere.
The block counts frames from the first valid sample after reset and needs no
frame strobe. Each lane counts its own frames. When the four lanes take
their first samples in the same cycle, a sweep captures one chain every
second frame and takes 32 frames. With the lanes' frames offset, the
captures of a sweep come between one and just over two frames apart
(section 4.1 of the interface document), while each chain's update still
takes two frames of its own lane.

The loop from ``dout`` through the transmitter and the observation receiver
back to ``obs`` must delay a chain by at most 31 of its samples (124 cycles
in revision A traffic). The correlator's lags and the capture's loop delay
cover 0 to 31 samples, and a longer loop cannot be aligned.

An update, sweep or correlation waits for ``din`` traffic and the
observation return of its chain. When the return does not arrive, the
engine ends the command 16,384 ``dfe_clk`` cycles after it reached the lane,
with result 8 (timed_out) in the chain's CHAIN register and
IRQ_STATUS.aborted set, and the active taps stay in use (section 4.1 of the
interface document). Software that sees this result should check the
observation path of the lane before it retries. The swap of new taps still
waits for a frame boundary on ``din``, so an update whose taps are loaded
completes only once ``din`` traffic runs.


7. Scan
=======

Scan is full and mux-D, with nine chains. Each chain holds flops of one
clock domain and shifts at 10 ns. ``scan_en`` is also the test enable of the
block's clock gates and must be low in functional operation.

=======  ===========  ====================================================  ================
Chain    Clock        Path                                                  Length
=======  ===========  ====================================================  ================
0 to 7   ``dfe_clk``  chain k of ``u_lane0`` to ``u_lane3``, then the top   2,673 to 2,677
8        ``hclk``     the ``hclk`` flops of the top                         95
=======  ===========  ====================================================  ================

Each lane chain of the signed-off lane holds 519 or 520 flops. The lengths
of the top's chains are those traced on run 009a by ``make scan-sim``.


8. Revisions
============

Revision B raises ``dfe_clk`` by 3.1% and changes nothing else that the
chip sees. The table gives what differs between the two revisions.

=========================  ============================  ============================
Item                       Revision A                    Revision B
=========================  ============================  ============================
``dfe_clk`` period         1,017.25 ps (983.04 MHz)      986.43 ps (1,013.76 MHz)
update time of a chain     4,085 to 6,139 cycles from    4,215 to 6,331 cycles from
                           the command, 4,096 from       the command, 4,224 from
                           ``x[0]``                      ``x[0]``
database                   the flow's routed database    the last ECO round's
=========================  ============================  ============================

Function, registers, macros, pins and pin order, partition shapes, outline,
latency, port budgets, ``hclk``, the shift mode and the power grid are the
same in both. Revision B is reached by timing ECO rounds on revision A's
routed databases, which take out series buffers, resize, swap Vt, buffer
and move cells on at most 3% of the instances of each partition and of the
top. The rounds, their
scripts and the instances each one touched are kept in ``eco/``. Its views
are made by ``make handoff REVISION=B``, with ``HANDOFF_DB_B`` naming the
database of the last round and ``SDC_FUNC`` and ``SDC_SHIFT`` the
revision's constraints, and are written to ``build/handoff/LEVEL/B/``.
At commit 423595c, on run 011d and the lane's revision B database, ``make
LEVEL=txeq_lane REVISION=B handoff`` and then ``make LEVEL=txeq_top
REVISION=B handoff`` each ended ``HANDOFF PASS`` with 11 views and the pin
order check passed. Those views predate the slew limit above. Revision B
was built again on run 012d (run 015) and then by ``make signoff`` from a
clean checkout (run 016, commit 2ace454, 152 instances of the top
touched). On run 016's databases ``make LEVEL=txeq_lane REVISION=B
handoff`` and then ``make LEVEL=txeq_top REVISION=B handoff`` each ended
``HANDOFF PASS`` with 11 views, and the pin order check passed for both
(243 and 489 pins). That top carries the solver's centre-tap fault, which
was fixed after the run (commit 6339ca4), so these views do not stand for
a release.
Revision A's views were made again at commit 3044cbe, on run 014's lane
and run 014b's top: ``make LEVEL=txeq_lane handoff`` and then ``make
LEVEL=txeq_top handoff`` each ended ``HANDOFF PASS`` with 11 views, and the
pin order check passed for both (243 and 489 pins), in 14 minutes at 8
threads.
On the fixed RTL, revision A's views were made from run 017's databases
(``make signoff`` at commit 27823b8) with the top's pin order file written
from that run: both ended ``HANDOFF PASS`` with 11 views and the pin order
check passed (243 and 489 pins), in 17 minutes at 8 threads. Revision B's
top of that run misses setup by 15.3 ps at SS, so its views were not made.
Revision B's views were made on run 018 (commit 80c4c24: the top's rounds
with series buffers taken out, by make on copies of run 017's databases,
top revision B sign-off OPEN with 29 passed and setup +12.3 ps at SS):
``make LEVEL=txeq_lane REVISION=B THREADS=4 handoff`` and then ``make
LEVEL=txeq_top REVISION=B THREADS=4 handoff`` each ended ``HANDOFF PASS``
with 11 views, and the pin order check passed for both (243 and 489 pins),
in 7 and 12 minutes. Release 1.0's ``make signoff`` from a clean checkout
(run 019, commit 9767bb6) rebuilt run 017's databases of revision A and run
018's of revision B byte for byte, so these views are release 1.0's; they
were not made again from run 019.

8.1 What changed in release 1.1
-------------------------------

Release 1.1 (commit 130c890, run 021) changes revision B's top only.
Revision A of both levels, and revision B of the lane, are release 1.0's
databases byte for byte. What the chip sees at revision B:

- ``dfe_clk`` insertion: the top's first ECO round balances the top's
  registers and the lanes' to one mean (section 2.4). The top's registers
  now arrive at 651.5 ps at SS (614.7 ps in release 1.0), and the lanes'
  from 4.5 ps before to 12.1 ps after them as flat timing reads them
  (section 2.4, less the view's excess); the port registers
  across the levels lie within 24.5 ps (SS) and 27.5 ps (FF) of their mean
  in flat timing, against 52.6 and 45.3 ps.
- Timing: the top's own timing now counts the port budgets from the same
  mean as flat timing, and both read setup at SS short on the din bus into
  ``u_lane3``: -28.8 ps in the top's sign-off and -36.1 ps flat (release
  1.0: +12.3 ps in the top's sign-off and -14.9 ps flat). Setup at TT and
  FF, hold at every corner, and shift mode pass in both. The miss is a
  bound of the floorplan: the din bus into ``u_lane3`` crosses two lanes in
  a 5 um margin, and a register stage on that bus at the west edge, one
  cycle more of latency, would remove it in a later derivative.
- ECO: one round, 232 instances touched (0.50%: 2 buffers added, 80
  removed, 37 resized, 113 Vt swaps; ``eco/touched/txeq_top_round1.txt``),
  SLVT 2.00% of the top's cells. Release 1.0 had two rounds and 171
  instances.
- Power at the workload 138.7 mW (138.8 mW in release 1.0), IR drop of the
  top 1.54% VDD and 1.56% VSS; pins, outline, views and their format are
  unchanged.

Release 1.1's views of revision B were made from run 021's databases
(``make signoff`` at commit 130c890): ``make LEVEL=txeq_lane REVISION=B
THREADS=8 handoff`` and then ``make LEVEL=txeq_top REVISION=B THREADS=8
handoff`` each ended ``HANDOFF PASS`` with 11 views, and the pin order
check passed for both (243 and 489 pins), in 5 and 9 minutes. Revision A's
views stay those of release 1.0 (runs 017 and 019, the same databases).

The ``dfe_clk`` arcs of the top's Liberty views of revision B do not give
the block's insertion delay. Their rising ``max_clock_tree_path`` reads
638.0 ps at SS, 265.3 at TT and 222.2 at FF, where the top's registers
arrive at 651.5, 479.8 and 380.5 ps on average and no earlier than 615.0,
452.9 and 358.7 ps (section 2.4), and at TT the falling arc reads 510.4 ps.
Revision A's views (release 1.0's databases, made again from run 021's)
read 370.3 ps at SS, 287.1 at TT and 238.5 at FF, near the lane pins'
arrival and well before the top's registers. The cause was traced after
the release (section 4). Take the insertion delay from the table of
section 2.4, not from these arcs. The lane's views carry the arcs of
section 2.2.

8.2 Changes toward release 1.2
------------------------------

The changes below are committed and were built on copies of release 1.1's
databases (run 022). They are not yet a release: release 1.2 needs its
``make signoff`` from a clean checkout, and its views of revision B are
made on that run's databases.

- Lane budgets: revision B's lane is timed against budgets measured on the
  routed top (section 1.3 and *TXEQ specification*, section 7.7), with a
  ``din`` minimum of 40 ps in both modes. Revision A's are unchanged.
- Lane ECO: one round takes hold buffers off the lane's failing ``din`` and
  ``obs`` paths and swaps and sizes cells on its slowest ``dout`` paths,
  224 instances (0.68%), with no flop touched, so the lane's clock and its
  views' clock pin are as in revision A. Its pins, outline and function
  are revision A's, and its own sign-off of the trial passed.
- Top ECO: the round reads the lane's new views and adds 14 hold buffers
  where the near copies' ``din`` needed them at FF, 60 instances in all.
  Flat timing of revision B passes in both modes at SS and FF (setup
  +4.9 ps at SS, hold +6.3 ps at FF, port registers within 24.8 and
  27.8 ps of their mean).
- Views: the top's ``dfe_clk`` clock tree arcs of revision B are written
  again from every sink (section 4). The insertion of section 2.4 is that
  of release 1.1 and is measured again in the release run.

8.3 The current layout (run 027)
--------------------------------

Run 027 (``make signoff THREADS=8`` from a clean checkout of commit 3c03571)
is the layout of the current RTL and flow: the solver's wait records for a
swap, the register file's refusals for a waiting chain (section 8.2), and
the top's revision A balance round. What the chip sees against release
1.1:

- Lane: revision A byte for byte as before; revision B is the lane's own
  ECO round (224 instances, 0.67%, SLVT 117 cells), ``SIGNOFF PASS`` at
  both revisions.
- Top pins: 88 moved along their own edges against release 1.1 (section
  1.2); ``doc/pins/txeq_top.pins`` holds them.
- Top, revision A: after its three repair rounds one ECO round moves the
  clock of ``u_lane3`` 13 ps earlier and that of ``u_lane2`` 12 ps later
  at SS (shifts of 15 and 10 ps asked), takes 9 series buffers off the din
  paths into ``u_lane3`` and swaps Vt, 32 instances in all
  (``eco/touched/txeq_top_balance.txt``); the top's own registers' clock,
  its pins and outline stay. Setup +8.8 ps at SS, hold +6.0 ps at FF,
  power 138.4 mW at the workload, IR drop 1.57% VDD and 1.59% VSS; 41,962
  cells after synthesis.
- Top, revision B: two ECO rounds. The first balances the clocks (the top's registers
  from 594.9 to 656.7 ps at SS, the common mean 657.0 ps, section 2.4),
  adds 5 buffers, removes 28, resizes 3 and swaps 21 cells' Vt; the second
  found no failing path and touched nothing: 57 instances (0.12%), SLVT
  1.82%. Setup +12.1 ps at SS (``u_covacc/cap_rd_en[3]_reg`` into
  ``u_lane3``), hold +6.0 ps at FF, power 141.2 mW at the workload, IR drop
  1.60% VDD and 1.63% VSS.
- Flat timing: revision A func SS -12.6 ps on ``din_data[88]`` into
  ``u_lane3`` with the port registers 50.0 (SS) and 40.2 ps (FF) from their
  mean; revision B func SS -1.6 ps (one endpoint,
  ``u_covacc/cap_rd_en[3]_reg`` into ``u_lane3/u_capture/obs_count[5]_reg``)
  with the port registers 24.8 and 26.9 ps from their mean.

The views of both levels at both revisions were made on run 027's
databases with ``make LEVEL=... REVISION=... handoff`` (the lane's at 4
threads, the top's at 2, beside the run), the top's revision B after
``make LEVEL=txeq_top insertion`` (section 2.4): each ended ``HANDOFF PASS`` with 11 views and ``PINS PASS`` (243 and
489 pins), and ``make handoff-arcs`` passed for revision B of both levels
(the top's six ``dfe_clk`` arcs within -16.5 to -5.2 ps of the
reference).
