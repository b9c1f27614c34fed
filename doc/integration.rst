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

Figures marked pending wait for placement, routing or sign-off and are
entered here when they are measured.


1. Ports and pin sides
======================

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

The external delays count from the mean clock arrival at the block's port
registers, with a minimum of zero, and hold in both revisions. Inputs are
assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and outputs to drive 5 fF.
Horizontal pins are on M4 and vertical ones on M5, at least 4 tracks
apart. ``dfe_clk`` enters the west edge at the channel between the two lane
rows, and the samples out keep 1 um clear of the corner of the ceded
quarter. The positions along each edge are those of the delivered LEF.


2. Clocks and resets
====================

The block takes two clocks, which are asynchronous to each other.

===========  ===============================  ===========  =======  ========================
Clock        Frequency                        Shift mode   Edge     Insertion delay
===========  ===============================  ===========  =======  ========================
``dfe_clk``  983.04 MHz (1,013.76 MHz, B)     100 MHz      west     pending
``hclk``     250 MHz                          100 MHz      south    pending
===========  ===============================  ===========  =======  ========================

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
partition abstracts and the instances touched by each ECO round of
revision B.

=========  ===========================================================
View       Content
=========  ===========================================================
GDS        layout of the block, lanes included
LEF        L outline, pins, supply pins and routing obstructions
Liberty    timing model of the ports at the slow and fast corners
netlist    Verilog netlist of the top and of the lane
SPEF       parasitics of the top and of the lane
SDC        constraints by mode, as used for sign-off
=========  ===========================================================

The Liberty views of the SRAMs are typical only, so the block's timing on
them carries a 10% derate, and figures that rest on them are estimates.


5. Power
========

The block's supply pins are the top's M7 straps, which cross the whole
outline. The chip's grid above M7 must connect to each M7 strap. The static
IR drop of the block is signed off with feed points where the chip grid's
straps are assumed to cross the M7 straps, at the pitch of the top's M7
straps, 10.8 um, which the block's power grid script fixes. A chip grid at a
coarser pitch would lengthen the current path in M7 and is not covered by
the block's sign-off.

The block's limit of 3% per rail is shared out as 1.0% in the lanes and
2.0% in the top, and counts from the feed points down. The drop in the
chip's grid above the feed points is outside it and must be budgeted by the
chip. The sign-off takes 44.5 mW for the eleven SRAMs (section 10 of the
specification). The figures that wait for layout are listed below.

==================================  ===========
Figure                              Value
==================================  ===========
M7 strap pitch (feed-point pitch)   10.8 um
block power at the workload         pending
static drop in a lane               pending
static drop in the top              pending
sum of the two, worst rail          pending
==================================  ===========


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
frame strobe.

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

=======  ===========  ====================================================  ===========
Chain    Clock        Path                                                  Length
=======  ===========  ====================================================  ===========
0 to 7   ``dfe_clk``  chain k of ``u_lane0`` to ``u_lane3``, then the top   pending
8        ``hclk``     the ``hclk`` flops of the top                         pending
=======  ===========  ====================================================  ===========
