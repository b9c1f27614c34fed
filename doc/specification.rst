.. ============================================================================
.. specification.rst : TXEQ design, timing, floorplan and power
.. ============================================================================

==================
TXEQ specification
==================

TXEQ equalizes the 16 transmit chains of a massive-MIMO radio unit and
updates the taps of each chain by least squares from a captured window of its
transmit samples and observation return. It is built in ASAP7 for ``dfe_clk``
at 983.04 MHz at the slow corner (SS, 0.63 V, 100 C). Revision B raises
``dfe_clk`` to 1,013.76 MHz by timing ECO on the routed databases of
revision A, with function, macros, pins, partition shapes, outline and
latency unchanged.

What is seen at the ports and registers is specified in *TXEQ interface:
ports, registers, formats*, which this document cites as the interface
document. Faults found in the plan and their fixes are listed in *TXEQ design
review* and cited here by finding (R1 to R19).


1. Design
=========

1.1 Levels
----------

The design has two levels. Their names are fixed because the locked limits
use them.

=========  ==============  ============================  ==========================
Level      Module          Sign-off configuration        Instances
=========  ==============  ============================  ==========================
partition  ``txeq_lane``   ``signoff/txeq_lane.toml``    ``u_lane0`` to ``u_lane3``
top        ``txeq_top``    ``signoff/txeq_top.toml``     one
=========  ==============  ============================  ==========================

The lane is hardened once and placed four times. Lane L carries chains 4L to
4L+3, interleaved one sample per cycle in slot order, which gives each chain
245.76 Msps. The top holds the update engine and the register interface.

1.2 Tap count
-------------

The parameter ``TAPS`` (package ``txeq_pkg``) sets the number of complex
taps of each chain in the lane and the order of the normal equations at the
top. The requirements accept 4 to 6. The value is chosen after the first
synthesis to bring the lane nearest its estimate of 26,000 cells. Any value
in that range is the customer's function and not added logic, so the rule
stands (R10). The chosen value gets the full rework of the floorplan and the
update budget.

The first synthesis of the lane gave the logic cell counts below, so
``TAPS`` is 4.

====  ===========  ============================
TAPS  Logic cells  Over the estimate of 26,000
====  ===========  ============================
4     29,882       15%
5     35,326       36%
6     39,710       53%
====  ===========  ============================

Rules that depend on the tap count are written in ``TAPS``. Figures are for
the built value of four taps, with centre tap C = (TAPS-1)/2 = 1.


2. Lane (txeq_lane)
===================

2.1 Units
---------

The lane contains four units, each in its own module.

=====================  ====================  ==================================================
Unit                   Module                Function
=====================  ====================  ==================================================
equalizer FIR          ``txeq_fir``          four complex taps for each of four chains
coefficient banks      ``txeq_coef_bank``    two banks for each chain, swapped at a frame boundary
capture writer         ``txeq_capture``      512-sample windows into two 256x64 SRAMs
correlator             ``txeq_correlator``   sign-bit correlation over 32 lags
=====================  ====================  ==================================================

2.2 Equalizer
-------------

The FIR is direct form and computes the sum of section 3.1 of the interface
document. Its delay line holds the newest 4(TAPS-1)+1 = 13 valid samples, so
the product for tap k of a chain uses that chain's sample k samples earlier
(4k valid samples back in the lane's stream).

Each complex product takes three real multipliers instead of four, so the
lane has 12:

    k1 = hr (xr + xi),    k2 = xr (hi - hr),    k3 = xi (hr + hi)

    yr = k1 - k3,         yi = k1 + k2

The sums ``hr + hi`` and ``hi - hr`` are formed after the coefficient mux.
They and ``hr`` are recoded into radix-4 Booth digits before the stage
register, so the multipliers start from registered digits. A 14 x 10
multiplier needs two stages at the slow corner (section 5).

Consecutive cycles carry different chains, so the coefficient select
changes with each sample and is the lane's widest fan-out. It is decoded one
stage ahead of the mux, from the registered ``din_slot`` and the bank flags,
into a one-hot register with one bit for each slot and bank. That register
is replicated once for each tap, so the slot register drives four select
registers and no multiplier waits on a wide fan-out. The registered slot is
the one that the slot counter is checked against, so the mux always follows
the sample's own slot.

2.3 Coefficient banks and swap
------------------------------

Each chain has two banks of ``TAPS`` taps. The top writes the inactive bank
of a slot through the ``coef_`` port and then requests a swap, which is taken
at the next frame boundary sample that enters ``din``. The output of that
sample is the first one computed with the new bank. Captures also start on a
frame boundary, so a captured window never straddles two tap sets. Both banks
reset to the centre tap. The exact rules are in section 3.2 of the interface
document.

2.4 Frame and slot counting
---------------------------

Valid samples arrive in slot rotation but not in every cycle. Revision B
carries 32 samples in 33 cycles, and its function is frozen with revision A,
so revision A already accepts idle cycles. The delay line, the slot counter,
the frame counter and the counters of the capture writer and the correlator
step only on a valid sample. A delay line and counters stepped in each
cycle would mix chains in the FIR and slip one slot per 33 cycles (R1). The pipeline
stages run in each cycle with the valid bit beside the data, so an idle
cycle changes no latency.

A frame is 2,048 valid samples. The slot counter is checked against
``din_slot`` on each valid sample, and on a mismatch the lane sets its
sticky slot error and follows the source, as section 1.2 of the interface
document states.

2.5 Capture writer
------------------

On a capture command the writer waits for the next frame boundary on
``dout``. It then writes 512 output samples of the commanded chain, as driven
on ``dout``, into the transmit SRAM and 512 samples of the chain's
observation return, starting D samples later, into the observation SRAM. Two
samples share a 64-bit word.

The top reads the windows through the ``cap_`` port with a fixed latency.
A read has priority over the writer, which holds one word for each SRAM and
posts it in the next cycle without a read of that SRAM. A word of one chain
is complete at most once in eight cycles, and the top reads each SRAM at most
once in two, so the held word is always posted before the next one is
complete. The read timing and the overrun error that flags a broken read
rule are given in section 3.4 of the interface document.

An abort command (lane ``cmd_op`` 3) ends a capture in progress within two
cycles and keeps what was written. The top sends it when a capture or a
correlation times out (section 3.5).

2.6 Correlator
--------------

The correlator finds the loop delay D of a chain. On command it correlates
the complex signs of 1,024 output samples of the chain with the signs of its
observation return over lags 0 to 31. It reports the lag with the largest
``|Re| + |Im|`` and the peak value, as section 3.5 of the interface document
defines. Sign products need no multiplier. The top keeps the 16 loop delays
in the DELAY registers. The abort command also ends a correlation in
progress, with no done pulse and the previous lag and peak kept.


3. Top (txeq_top)
=================

3.1 Units
---------

The top contains three units and the tap store.

=======================  ================  =====================================================
Unit                     Module            Function
=======================  ================  =====================================================
covariance accumulator   ``txeq_covacc``   schedules captures, builds R and p in two 32x46 SRAMs
Cholesky solver          ``txeq_solver``   solves for the taps, owns the tap store and ``coef_``
AHB-Lite slave           ``txeq_ahb``      register access on ``hclk``, crossings into ``dfe_clk``
=======================  ================  =====================================================

3.2 Covariance accumulator
--------------------------

The accumulator builds the normal equations R h = p of one chain at a time
in the format of section 6.3 of the interface document. It reads one 28-bit
sample at a time over the lane's capture read port and trails the capture
writer by a few words. Accumulation therefore runs during the capture, at the
chain's own rate of one vector every four valid cycles, and ends a few words
after the window does (R2).

The vector u holds the newest ``TAPS`` observation samples ``y[n]`` to
``y[n-TAPS+1]``. It is paired with the transmit sample ``x[n-C]``, so the
fitted inverse is centred on tap C, where the banks' reset value puts the
main tap. A target of ``x[n]`` would put the main response on tap 0 and need
an advance for a positive residual delay (R4). The sums take the conjugate of
u, R[i][j] = sum of conj(u[i]) u[j] and p[i] = sum of conj(u[i]) x[n-C], so
the solution of R h = p is the tap set that the FIR applies without
conjugation (R3). Only the 512 - (TAPS-1) vectors whose samples all lie in
the window are summed, 509 for four taps, and u is cleared for each chain
(R5).

R is Toeplitz apart from the window's edges. With N = 511, every entry below
row 0 follows from the one above it and left of it:

    R[i][j] = R[i-1][j-1] + conj(y[TAPS-1-i]) y[TAPS-1-j] - conj(y[N+1-i]) y[N+1-j]

for 1 <= i <= j <= TAPS-1. So only row 0 of R and the vector p are summed
over the window, which takes 2 x TAPS products of a vector. They are formed by
ceil(2 x TAPS / 4) complex multiply-accumulate units, so a vector takes four
cycles at any tap count. At the window's end the other rows are derived in
place, in order of i, from the first TAPS-1 observation samples of the
window, which are kept for this, and the last ones, which are still in the
vector registers. The arithmetic is exact, so the entries equal the direct
sums (R14). The table gives the unit count for each accepted value.

====  =====================  =========
TAPS  Products of a vector   MAC units
====  =====================  =========
4     8                      2
5     10                     3
6     12                     3
====  =====================  =========

The accumulators are registers and hold the sums exactly. At the end of the
window the entries are normalized to one shared exponent and written as
23-bit I and Q mantissas into one of the two covariance SRAMs (section 4).
The accumulator then hands the bank to the solver as a job (section 3.5).

3.3 Solver
----------

The solver factors R in place by Cholesky, solves the two triangular systems,
checks the range of the taps and rounds them to Q2.8. Its internal formats,
its rounding and the order of its checks are specified in *TXEQ tap
solver: number formats and steps*. It never saturates or wraps a tap. When a
check fails it aborts the update, writes neither the store nor the bank,
keeps the active taps in use and reports a result code of section 4 of the
interface document.

The following guards end an update without a swap.

=============  ====================================================  =====================================================
Result         Condition                                             Case covered
=============  ====================================================  =====================================================
no_signal (4)  R00 is zero, or the solved centre tap has             a quiet transmitter, whose solution of all zeros
               ``|hr| + |hi|`` below 1/8                             would mute the chain (R11)
pivot (2)      a pivot falls below R00 x 2^-16                       a rank-deficient R from a narrowband signal, such
                                                                     as one tone, whose second pivot is rounding noise
                                                                     near R00 x 2^-22 (R6)
range (3)      a solved tap part lies outside Q2.8                   a set that would otherwise saturate or wrap (R6)
=============  ====================================================  =====================================================

3.4 Tap store
-------------

The tap store is one 128 x 64 SRAM (``txeq_sram_128x64``) with two sets of
four words for each chain, the active set and the previous one, in the
layout of section 5 of the interface document. Registers cleared by reset
hold the active bit, a valid bit for each set and the busy bit of each
chain. The SRAM's contents after power-up are random, and the valid bits keep
them from ever being loaded into a lane (R7).

An update writes its set into the inactive store set, loads it into the
lane's inactive bank through the ``coef_`` port and requests the swap. Only
after the swap is taken at the lane's frame boundary does the active bit flip
and the set become valid. A rollback loads the previous set in the same way,
and a load does the same for a set that the host wrote. Either is refused
while the chain's inactive set is not valid.

The busy bit of a chain is held from the lane's acceptance of the capture of
an update, or from the acceptance of a rollback or load, until the swap, the
abort or the time-out. The engine runs one command at a time and refuses any
command while it is busy, which covers the capture and solve of an update
(R12). Once the solver has loaded a chain's taps into the lane and requested
the swap, it keeps a wait record for that chain (the bank before the swap
and the kind of request) and returns to idle, so ENGINE.busy falls while the
chain stays busy. The chain's update, correlation, rollback and load, a
sweep, and host writes to the chain's store words are refused while its busy
bit is set, since a correlation's time-out would otherwise end the chain's
request before its swap. One request therefore owns the store words and the
banks of a chain until its swap, and the lane's ``coef_`` port is written
only by the solver, for one request at a time.

The record ends the request when the swap is seen taken, with the lane's
bank changed from the recorded one and no swap pending. The active bit then
flips, an update marks its set valid, the busy bit clears and the result is
written. At most one end is reported in a cycle. The solver's own aborts and
refusals and the accumulator's correlation results take the cycle first, so
a taken swap waits for a free cycle, and swaps of several chains taken in
one cycle end in order of chain number.

3.5 Update engine
-----------------

The engine is the control that the accumulator and the solver share. Its
commands, and the outcome where requests meet, are listed in sections 4.1
and 4.2 of the interface document.

An update or a sweep runs as follows:

1. The accumulator issues the capture command to the chain's lane with the
   chain's DELAY. When the lane shows the capture accepted, the accumulator
   pulses ``capture_start`` and the solver sets the chain's busy bit.
2. The capture starts at the next frame boundary, and the accumulator sums
   the window while it is written.
3. At the end of the window the accumulator writes the bank and raises
   ``job_valid`` with ``job_bank`` and ``job_chain``, held until the solver
   returns ``job_ack`` after reading the whole bank. ``job_valid`` then falls
   for at least one cycle, so that each job is seen as a new request.
4. The accumulator takes the other bank for the next chain, so a chain that
   waits for the solver does not hold up the accumulator.
5. The solver writes the store, loads the lane's inactive bank and requests
   the swap, or aborts. After the swap request it takes the next job or
   command, and the chain waits for its lane's boundary in its wait record
   (section 3.4). The busy bit clears when the swap is taken or at the
   abort, and the result is reported then.

A sweep updates all 16 chains in the order 0, 4, 8, 12, 1, 5, 9, 13, 2, 6,
10, 14, 3, 7, 11, 15, which is slot 0 of lanes 0 to 3, then slot 1 and so
on. A capture starts at the first frame boundary of its lane after its
capture command. In a sweep the accumulator first writes the bank of the
chain before, and then puts the next chain's capture command on that chain's
lane, 152 to 155 cycles after the capture of the chain before completes. The
spread comes from the accumulator's four-cycle read schedule. Successive
chains of a sweep are in different lanes, and each lane counts its own
frames, so the spacing of the captures depends on how the lanes' frames
line up. When every lane takes its boundary samples in the same cycle, the
next lane's boundary always comes before the command, and the captures
follow every second frame. When the lanes' frames are offset, that boundary
can come after the command, and the capture then follows the one before by
more than one frame and less than two. When it comes shortly before the
command, the capture waits for the boundary after it, two frames plus the
lanes' offset after the one before. Each chain's update still takes exactly two frames of its own
lane (section 4.1 of the interface document). An aborted chain does not stop
the sweep.

Each capture and correlation that the engine issues to a lane is timed from
the cycle of its command. When the lane's busy is still high after 16,384
cycles (2^14), the command times out, and the engine ends it as follows:

1. The accumulator sends the lane the abort command (lane ``cmd_op`` 3),
   which ends the lane's capture and correlation within two cycles, and
   waits until the lane shows both idle.
2. No covariance bank is marked full, so the chain's partial sums are
   dropped, the solver gets no job, and the taps, the store and the lane's
   banks stay as they were. The next chain's first vector clears the
   multiply-accumulate units.
3. The accumulator pulses ``timeout`` with the chain. The solver writes
   result 8 (timed_out) into the chain's CHAIN register and clears its busy
   bit, and the register file sets IRQ_STATUS.aborted.
4. A single command ends there. A sweep goes on with the next chain, as it
   does after an aborted update.

The limit is eight frames of revision A traffic and about 7.76 of revision B
traffic. After its command a capture needs up to about 4,220 valid samples
of its lane (the wait for a boundary, the window and an observation tail of
31 samples) and a correlation about 6,270. A capture therefore ends within
about 4,400 cycles and a correlation within about 6,600, so the limit never
cuts short a command whose samples arrive at the rates of revision A or B
traffic. A lane with fewer than about one valid sample in 3.9 cycles (for a
capture) or in 2.6 cycles (for a correlation) can time out. The timer counts only while the engine waits on the
lane, and it is 15 bits wide, so its top bit alone marks the limit. Without
the time-out a lost observation return kept ENGINE.busy high, and only a
reset of the ``dfe_clk`` domain, which stops the transmit path of all 16
chains, could end it (R15).

The wait for a swap is not timed. A lane without traffic holds the requests
of its own chains until its next boundary sample or a reset of the
``dfe_clk`` domain, while the engine and the chains of the other lanes go
on. This wait leaves the update time unchanged. It is exactly two frames
from ``x[0]``, because the solve ends well inside the second frame
(section 6.2).

3.6 AHB slave and crossings
---------------------------

The AHB-Lite slave is the only logic on ``hclk``. ID and STATUS are held in
the ``hclk`` domain and answer with no wait state. All other registers are
behind ``dfe_clk`` and are reached by a request and acknowledge handshake with
held data, which adds wait states. The ``hclk`` flops are reset directly by
``ahb_hresetn``, so the slave takes an address phase in the first cycle after
the release. A reset synchronizer there would have let the first transfers
complete with OKAY while the slave was still in reset (R8). An access behind
``dfe_clk`` ends with ERROR while that domain is in reset, so no logic in
reset accepts a transfer. Only an access that was carried out just before
the reset took effect can still end with OKAY, within the bound given in
section 2.1 of the interface document.

The wait states of an access behind ``dfe_clk`` follow from the crossing. The
slave raises the request on the ``hclk`` edge after the address phase. The
request passes the two stages of ``txeq_sync`` and the register file takes it
on the third ``dfe_clk`` edge after it rises. The acknowledge is raised on the
n-th edge, and the first edge comes up to one period after the rise. The
acknowledge passes two ``hclk`` stages, and the slave's state register raises
``ahb_hreadyout`` on the edge after that. An OKAY access therefore has at most
4 + floor(n T_dfe / T_hclk) wait states, and an ERROR response adds its first
cycle. The table gives n and the result at revision A's period of 1,017.25 ps
against 4.0 ns. Revision B's 986.43 ps gives no more.

===========================================  ========  ===========
Access                                       n         Wait states
===========================================  ========  ===========
register, or low-half tap store write        4         5
tap store read                               8 to 12   6 to 7
high-half tap store write, OKAY              8         6
high-half tap store write, refused (ERROR)   6 to 10   6 to 7
===========================================  ========  ===========

A tap store access goes on to the solver's store port and back. A read can
wait up to 4 more edges while the solver writes a set into the store, and so
can a write, which is then refused because the solver is busy. A write that is
granted never waits, because the solver is idle then. A new request is raised
only when the previous one has been low for three ``hclk`` cycles, so that a
low acknowledge still on its way back is not taken for the new one. That adds
up to 2 wait states when the address phase follows an earlier access behind
``dfe_clk`` with no idle cycle between them.


4. Number formats
=================

The following formats are used between the units. The solver's internal
formats are specified in *TXEQ tap solver: number formats and steps*.

======================  ==========================================  =================================
Quantity                Format                                      Range
======================  ==========================================  =================================
sample part (I, Q)      14-bit two's complement                     -8192 to 8191
stream word             28 bits, I in 27:14, Q in 13:0
tap part (hr, hi)       Q2.8, 10-bit two's complement               -2.0 to +1.99609375, step 1/256
FIR sum                 exact, in units of 2^-8                     rounded and saturated to 14 bits
covariance entry part   23-bit mantissa with shared exponent e      -2^22 to 2^22 - 1
covariance exponent     6 bits, unsigned                            0 to 14 in use
loop delay D            5 bits, unsigned                            0 to 31 samples
correlation peak        13 bits, unsigned                           0 to 2,048
======================  ==========================================  =================================

The exponent range follows from the sample width. Each part of a product
``conj(a) b`` of two samples is at most 2 x 2^26 = 2^27 in magnitude, and an
entry sums at most 509 products, so each sum lies within 2^36 and the
exponent is at most 14.


5. Pipeline and latency
=======================

The latency from ``din`` to ``dout`` is 9 cycles for every chain in both
revisions, one cycle inside the limit of 10. Array calibration assumes that
it is equal across chains, and revision B must keep it. The stages are as
follows.

=======  ===================================================================
Stage    Work
=======  ===================================================================
1        input register at the lane edge, with no logic in front of it
2        slot check, frame counter, swap decision, bank select registered,
         head of the delay line
3        coefficient mux, coefficient sums and their Booth recode, pre-add
         ``xr + xi``
4, 5     multiply (partial products, then final add)
6        complex combine
7, 8     tap sum (carry-save, then carry-propagate)
9        round, saturate to 14 bits and output register at the lane edge
=======  ===================================================================

The first RTL took the slot check, the frame counter and the select decode
from ``din`` in front of the stage-1 register, and placement showed that
this asked 386 ps of setup of ``din_slot`` at the lane pin. Stage 1 is now a
register alone, every decision on a sample is taken in stage 2, and rounding
shares stage 9 with the output register, so the latency stays 9 (R13). The
``coef_`` port is registered in the same way, so that writes and swap
requests keep their place against the samples.


6. Frame, capture and update timing
===================================

6.1 Frames
----------

Both revisions carry 245.76 Msps per chain, and a frame lasts 2.083 us in
both. The table compares the two revisions.

===========================  ============  ============
Quantity                     Revision A    Revision B
===========================  ============  ============
``dfe_clk``                  983.04 MHz    1,013.76 MHz
period                       1,017.25 ps   986.43 ps
valid samples per cycle      1             32 in 33
frame (2,048 samples)        2,048 cycles  2,112 cycles
update time from ``x[0]``    4,096 cycles  4,224 cycles
update time from command     4,085 to      4,215 to
                             6,139 cycles  6,331 cycles
limit on update time         6,000 cycles  6,000 cycles
===========================  ============  ============

6.2 Update time
---------------

The update time of a chain is counted from the end of its COMMAND write on
the bus to the first output computed with its new taps. The capture starts
at the first frame boundary of the chain's lane on ``dout`` after the lane's
command, and the swap is taken at that lane's second frame boundary after
it. From ``x[0]`` an update therefore takes exactly two frames of the lane,
4,096 cycles in revision A and 4,224 in revision B. Before ``x[0]`` comes
the wait for the boundary, which is up to one frame, less the cycles by
which the engine takes the command before the write ends.

The time from the command is built from the steps below, with E the
``dfe_clk`` cycle in which the register file carries out the write and puts
the command on ``eng_cmd_valid``.

1. Crossing. The write's request crosses into ``dfe_clk`` as section 3.6
   describes, and the command reaches the engine on the fourth edge after
   the request rises, the edge that also raises the acknowledge. The
   acknowledge passes two ``hclk`` stages, ``ahb_hreadyout`` rises on the
   next ``hclk`` edge, and the write ends on the edge after that. The write
   therefore ends more than 12 ns and at most 16 ns after cycle E begins,
   in cycle E + L. In revision A L is 11 to 15 cycles. In revision B the
   four edges take less than one ``hclk`` period, so L is 12 or 13.
2. Lane command. The engine leaves IDLE in cycle E + 1 and puts the capture
   command on the lane's ``cmd_valid`` in cycle E + 2. The lane registers it,
   and the capture takes the first boundary sample on ``dout`` in cycle E + 4
   or later (*TXEQ interface*, section 3.3).
3. Wait for the boundary. The latest boundary that the capture misses is on
   ``dout`` in cycle E + 3, so the capture waits at most until cycle
   E + 3 + F, where F is the frame in cycles (2,048 or 2,112).
4. Offset of ``x[0]``. The chain's first sample follows the boundary sample,
   which is in slot 0, after the samples of the slots before it. That is s
   cycles, 0 to 3 in revision A and up to 4 in revision B, where one idle
   cycle can fall among them.
5. Two frames. The first output with the new taps follows ``x[0]`` by 2F.
6. End of the write. The count starts L cycles after E.

The time from the command is therefore at most 3F + s + 3 - L. The bound
is reached when the write ends just too late for a boundary and L is
smallest, and it is 6,139 cycles in revision A (3 x 2,048 + 3 + 3 - 11) and
6,331 in revision B (3 x 2,112 + 4 + 3 - 12). Both exceed the limit of
6,000 cycles. The design does not meet the limit counted from the command,
and the miss is listed in the sign-off's pending items. Meeting it would
need a capture that starts without waiting for a boundary, since only the
swap needs one.

A write that ends b cycles before the lane's boundary sample enters ``din``
(b negative when it ends after) has that boundary on ``dout`` b + 9 cycles
after its end. The capture takes it when b + 9 >= 4 - L, and the update then
takes 2F + s + 9 + b cycles. Every write with b >= -16 in revision A
(b >= -17 in revision B) catches the boundary, and every write with
b <= -21 (b <= -19) misses it and takes F cycles more. In between, the phase
of ``hclk`` against ``dfe_clk`` decides. A write that catches its boundary
takes at least 2F + s + 4 - L, which is 4,085 cycles in revision A (L = 15)
and 4,215 in revision B (L = 13), and a write that ends up to 48 cycles
before the boundary takes at most 4,156 and 4,285 cycles.

The swap is taken at that boundary only if the taps stand in the inactive
bank and the swap is requested before the boundary sample enters ``din``,
9 cycles before its output. The plan's estimate of each step follows, in
cycles. The last two rows are counted from ``x[0]``.

===================================================  ============  ============
Step                                                 Revision A    Revision B
===================================================  ============  ============
transmit window, 512 samples of one chain            2,048         2,112
observation window tail, D of up to 31 samples       124           128
accumulator drain, normalization and SRAM write      60            60
Cholesky, two triangular solves, range check         900           900
tap store write and load of the inactive bank        30            30
taps ready                                           3,162         3,230
swap, second frame boundary                          4,096         4,224
===================================================  ============  ============

The taps are ready more than 900 cycles before the swap must be requested,
in both revisions. As built, with the rows derived at the window's end, the
bank is written 154 cycles after the capture ends, and the worst chain of a
sweep hands its bank to the solver 2,322 cycles after ``x[0]`` (2,391 in
revision B). At four taps the solver reaches its first store write
in about a third of the 900 cycles estimated (*TXEQ tap solver: number
formats and steps*, section 4).

6.3 Sweeps and correlations
---------------------------

When the lanes' frames are aligned, the captures of a sweep are two frames
apart, so the last chain swaps 32 frames after the first capture starts.
That is 65,536 cycles in revision A and 67,584 in revision B. When the
frames are offset, the spacing of each of the 15 later captures depends on
the offset between its lane and the lane before (section 3.5), so the time
of the sweep changes with the offsets. The last chain's update still takes
two frames of its own lane. A correlation takes 1,024 samples of its chain,
which is two frames and the span of the lags.


7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The two clocks are asynchronous to each other. The table gives their periods
and the uncertainties used in all analyses.

=============  ========  ===========================  ============  ===========
Clock          Mode      Period                       Setup unc.    Hold unc.
=============  ========  ===========================  ============  ===========
``dfe_clk``    func      1,017.25 ps (986.43 ps, B)   30 ps         8 ps
``hclk``       func      4.0 ns                       120 ps        8 ps
both           shift     10 ns                        as func       as func
=============  ========  ===========================  ============  ===========

``dfe_clk`` clocks the lanes, the accumulator, the solver, the tap store and
the registers behind it. ``hclk`` clocks the AHB-Lite slave, ID and STATUS.

7.2 Crossings and clock gates
-----------------------------

Each crossing between the clocks is a two-flop synchronizer
(``txeq_sync``) or a request and acknowledge handshake whose data is held
until the acknowledge. Register accesses behind ``dfe_clk`` use the
handshake. Single bits, such as the interrupt and ``dfe_ready``, use the
synchronizer.

Clock gates are placed through ``txeq_clock_gate`` (``ICGx*_ASAP7_75t_R``)
on the coefficient banks, the capture writer, the correlator, the accumulator
and the solver. Their test enable is tied to ``scan_en``.

7.3 Resets
----------

Each domain has its own active-low reset. ``dfe_rst_n`` is asserted
asynchronously into ``txeq_reset_sync`` and released through it, and the
synchronized reset is registered again in each lane and in each unit of the
top. No ASAP7 scan flop has an asynchronous reset, so the flops outside the
reset synchronizer have a synchronous reset or none. ``ahb_hresetn`` is
released on an ``hclk`` edge, as AHB-Lite requires, and is used directly as
the synchronous reset of the ``hclk`` flops and timed as an ``hclk`` input.

A reset of the ``dfe_clk`` domain alone stops the lanes' traffic, returns the
banks to the centre tap, clears the store's valid and active bits and drops
any command in progress, while the slave keeps answering ID and STATUS. A
reset of the ``hclk`` domain alone leaves the lanes and a running command
undisturbed, and a register access that was crossing is completed or dropped
as a whole. The minimum length of each reset, the first cycle in which each
port takes a transfer again and the rules for both resets together are given
in sections 2.1 to 2.3 of the interface document. The minimum lengths cover
the two synchronizer stages, the reset register in each unit and the
handshake between the clocks.

7.4 Modes and scan
------------------

Two modes are timed, ``func`` and ``shift``. In ``shift`` both clocks run at
10 ns. Scan is full and mux-D with SDFH flops, and each chain holds flops of
one clock domain. The lane has chains ``scan_in[7:0]`` to ``scan_out[7:0]``.
The chains of the top are as follows.

=======  ===========  ================================================================
Chain    Clock        Path
=======  ===========  ================================================================
k = 0-7  ``dfe_clk``  ``scan_in[k]``, lane chain k of ``u_lane0`` to ``u_lane3``,
                      the top's segment k, ``scan_out[k]``
8        ``hclk``     ``scan_in[8]``, the ``hclk`` flops, ``scan_out[8]``
=======  ===========  ================================================================

7.5 Lane clock tree
-------------------

The lane's ``dfe_clk`` tree is built of ``BUFx12_ASAP7_75t_L`` on M4 to
M6. The tree builder makes one tree for the free flops and one for the
clock gates, and balances the two by delay buffers. The correlator's gate
and the capture writer's gate clock about 1,180 and 235 flops across much
of the block, and behind a single gate each they made the gated branches
the deepest of the tree. Each gate with more than 160 loads is therefore
split by location into copies of about that size, with the same enable
and test enable, and every gate is placed at the centre of its loads
before the tree is built. The correlator's gate becomes eight copies and
the capture writer's two. Once the tree is built, a gate whose flops lead
the mean flop arrival by more than 12 ps at SS gets one clock buffer in
front of its clock pin for each 28 ps of lead.

The two SRAM clock pins are kept off the tree builder, which would give
the SRAMs a macro tree of their own. Each SRAM gets a clock buffer of its
own beside its clock pin (25 fF), fed from the branch of the register tree
that gives the planned lead L of the SRAM clock ahead of the mean flop
arrival. The lead is derived from the SRAM's Liberty view, whose setup
and hold times are 50 ps and whose clock-to-output delay is 218 ps at
every corner (196 ps early and 240 ps late with the 10% derate of its
typical view), and from the slack of the SRAM's paths with the SRAM
clocked at the mean. The bounds are listed below. The shortest path into
the SRAM is a ``word`` register through one inverter, 49 ps at FF, and
the capture writer's flops that launch it are clocked up to 20 ps before
the mean.

=======================  =======  ==============================================  ===============
Bound                    Corner   Condition                                       Lead
=======================  =======  ==============================================  ===============
hold at SRAM inputs      FF       50 + 8 + 12 (margin) + 20 (launch early) - 49   at least 41 ps
setup at SRAM inputs     SS       ``cap_rd_addr`` to ``addr_in``, 290 ps slack    at most 270 ps
                                  less the 20 ps setup margin
hold at SRAM outputs     FF       ``rd_out`` to ``rd_data``, 196 ps early          at most 190 ps
                                  clock-to-output, 202 ps slack less the margin
=======================  =======  ==============================================  ===============

The lead is set to 95 ps at SS, which the tree gives as about 55 ps at FF,
so hold at the SRAM inputs is met by the clock alone with 14 ps to spare
at FF and the SRAM input paths keep about 175 ps of setup slack at SS.
The branch is picked from the six whose arrival is nearest the target, so
the lead reached differs from the plan. In the routed lane (run 005d) it is
76 and 115 ps at SS and 45 and 68 ps at FF for the observation and the
transmit SRAM, inside the bounds above.
The SRAMs are left out of the mean clock arrival that the port budgets
count from, and their early clock is seen by the lane's own timing and
its timing views.

Timing repair aims past the committed constraints by the margins below and
no others. The input hold margin lowers the ``-min`` delay of every input.

===========  =======  ====================================================================
Margin       Value    Derivation
===========  =======  ====================================================================
hold         12 ps    6 ps because flat timing at the top reads hold inside a block 4 to
                      6 ps worse than the block's own run, and 6 ps because the routed
                      parasitics took up to 6 ps from the global route estimate of the
                      last repair at 99% of the lane's hold endpoints (run 005a)
input hold   12 ps    the repair sessions time SS and FF together, so the input budgets
                      count there from a register chosen for both corners, and the
                      ``obs_data`` inputs ended 11 ps under their repair target at FF
                      without it (run 005c)
setup        20 ps    revision B shortens the period by 30.83 ps and its ECO rounds may
                      touch at most 3% of the instances, so revision A is repaired 20 ps
                      past its period at SS
===========  =======  ====================================================================


7.6 Top clock trees
-------------------

Each lane's flops are clocked its insertion delay after the lane's
``dfe_clk`` pin, and the lane's budgets toward the top count from the mean
arrival at its flops as if the top's flops were clocked at the same time.
The lane pins must therefore be clocked ahead of the top's flops by the
lane's insertion delay, about 260 ps at SS. The tree builder reads that
delay from the ``max_clock_tree_path`` arc of the lane's view and balances
for it, but it put the lanes on one macro tree with the clock gates and
delayed the whole register tree to meet them: the top's flops came at
755 ps at SS with 261 ps of skew among them, and hold repair needed 2,592
buffers (run 006). The lanes are therefore balanced by hand.

The top's ``dfe_clk`` tree is built by the tree builder of
``BUFx12_ASAP7_75t_L`` with the lanes and the SRAMs taken off the net. A
``BUFx12_ASAP7_75t_L`` beside the clock port taps the root wire ahead of the
top's tree and drives one chain of the same buffers to each lane pin,
evenly spaced at most 100 um apart, along the west margin and the margin on
the lane's north edge. The lane's insertion is taken from its SS view: the
``max_clock_tree_path`` arc, which is its latest flop, less the spread
between its latest and its mean flop in the lane's own final report (the
view's ``min_clock_tree_path`` arc belongs to its SRAM clocks, which lead
on purpose). ``BUFx4_ASAP7_75t_L`` delay buffers then go on the root wire
ahead of the top's tree, and in front of each lane pin that is still early,
until every lane's mean flop leads the top's mean flop by 40 ps at SS,
within about half a buffer (15 ps). The lead is chosen because the trunk is
mostly wire and slows less from FF to SS than the top's buffers: balanced
at SS, the lanes ran 118 ps behind the top's flops at FF and missed hold at
their inputs by 30 ps. The lead also goes to the samples out, the top's
longest paths.

The top's three SRAMs are each clocked one level of the register tree ahead
of the leaf nearest their clock pin, on the net that drives that leaf's
buffer. Their Liberty views ask for 50 ps of setup and of hold and give
218 ps from clock to output (196 ps early, 240 ps late with the 10% derate
of a typical view). With ideal clocks after placement their input paths
had at least 488 ps of setup slack and their read paths at least 223 ps,
while hold at their inputs had 32 ps, so an earlier clock costs no setup
that matters and takes hold buffers off their inputs.

``hclk`` clocks the 95 flops of the AHB slave, which the tree builder
balances on a tree of its own.

Once the top is routed, a balance round on the extracted routes moves the
lane clocks once more (section 11). Flat timing across the levels counts
the port budgets from the register nearest the mean arrival of all
registers, about four fifths of which are in the lanes. A lane clocked late
against the others therefore gains setup on its inputs, while its port
registers move away from the mean of all port registers. The round moves
``u_lane3``'s clock 15 ps earlier and ``u_lane2``'s 10 ps later at SS and
holds every lane's port registers within 41 ps of their mean at FF. The
top's own registers stay where the tree put them, because a later top moves
the budgets' reference later for every input.

Timing repair of the top aims past the committed constraints by the
margins below, and by no others.

===========  =======  ====================================================================
Margin       Value    Derivation
===========  =======  ====================================================================
hold         6 ps     the routed parasitics take a few ps of hold from the estimates that
                      the repair works on
setup        20 ps    as for the lane: revision B takes 30.83 ps from every ``dfe_clk``
                      path by ECO rounds that touch at most 3% of the instances
input hold   30 ps    lowers the ``-min`` delay of every input: the extracted tree
                      clocks the port flops up to 10 ps later than the estimate, and the
                      lane pins, at the end of long trunk wires, up to 25 ps later
                      (run 006)
SRAM hold    20 ps    added to the hold uncertainty at the SRAM clock pins, which are
                      joined to the tree after it is built
===========  =======  ====================================================================


7.7 Lane port budgets
---------------------

The lane is timed alone against port budgets that stand for the top. Each
budget is the top's budget at the block's pin plus the top's share of the
path to the copy that takes longest, rounded up to 10 ps. In revision A the
shares were planning estimates of buffered routes (section 1.3 of *TXEQ
integration notes*). In revision B they are measured on the routed top of
release 1.1 in flat timing at SS (``make LEVEL=txeq_top REVISION=B
shares``), because the routes that cross a lane cannot be buffered and took
about twice the estimate.

A share is counted in the frame that the lane's own timing uses, whose
budgets count from its register nearest the mean. For an input it is the
late arrival at the lane's first cell, less the copy's early clock arrival
at its ``dfe_clk`` pin and the lane's own late insertion to its register
mean. The derates that flat timing charges on the top's part of the clock
path are then inside the budget. For an output to a port it is the port's
budget, plus the late delay from the lane's driver to the port, plus the
copy's late clock arrival at its pin and the lane's own late insertion,
less the late arrival of the top's reference register. The table lists the
measured shares of the copy that takes longest and the budgets set.

================  =========  ===========  ===========  ==========  ==========
Interface         Copy       Top budget   Share (ps)   Revision A  Revision B
================  =========  ===========  ===========  ==========  ==========
``din``           u_lane3    input 420    769.2        600         770
``obs``           u_lane0    input 520    764.6        600         770
``dout``          u_lane1    output 450   803.5        640         810
``dfe_rst_n``     u_lane3    flop         637.2        400         640
================  =========  ===========  ===========  ==========  ==========

The inputs from the top's logic (``cap_rd_en``, ``cap_rd_addr``, ``coef_``
and ``cmd_``) keep 300 ps. Their shares run from 139 to 497 ps by pin and
copy, so one budget at the worst pin would fail lane paths by up to 115 ps
that flat timing passes. The outputs to the top's flops and the scan ports
keep their revision A budgets, and flat timing judges all of these paths.

The ``din`` inputs take a minimum of 40 ps in both modes. The lane then
needs less hold padding on ``din``, which its slowest copy pays for at SS,
and the top adds hold buffers in front of the copies whose own share at FF
is shorter. The failing ``din`` paths of u_lane3 carry three to six hold
buffers of 11.5 to 12.8 ps each at FF and 30 to 37 ps at SS, so 40 ps lets
the lane take off up to three of them while the hold guard of section 11 is
kept. The measured share at FF, in both modes, is the largest minimum that
each copy allows without help from the top.

===========  =========  =========  ==========
Copy         ``din``    ``obs``    Top adds
===========  =========  =========  ==========
u_lane0      9.8 ps     47.2 ps    ``din``
u_lane1      -11.0 ps   -0.6 ps    ``din``
u_lane2      61.9 ps    9.7 ps     none
u_lane3      90.1 ps    13.1 ps    none
===========  =========  =========  ==========

The figures are those of functional mode. Shift mode reads 2.7 ps more on
every copy.


8. Memories
===========

Eleven SRAMs are placed, each inside a wrapper and with a simulation model
written for the project. Their Liberty views are typical only, so timing on
them carries a 10% derate and figures that rest on them are estimates. The
table lists them.

=====================  ===================  ===============  ==========  ======================
Use                    Macro                Size (um)        Count       Wrapper
=====================  ===================  ===============  ==========  ======================
capture windows        ``fakeram_256x64``   16.72 x 42.00    2 per lane  ``txeq_sram_256x64``
covariance banks       ``fakeram_32x46``    6.08 x 11.20     2           ``txeq_sram_32x46``
tap store              ``fakeram7_128x64``  16.72 x 21.60    1           ``txeq_sram_128x64``
=====================  ===================  ===============  ==========  ======================

All macro pins are on M4 at the macro's west edge. The macros are placed
unrotated (R0 or MY) with the pin edge facing their logic.


9. Floorplan
============

9.1 Outline and placement
-------------------------

The outline is an L in a bounding box of width W = 2H, with the northeast
quarter ceded to the serializer's lane logic. Three lanes form a row along
the south edge of the lower leg, ``u_lane1`` in the west, ``u_lane2`` and
``u_lane3`` in the east under the notch. ``u_lane0`` is placed in the
northwest arm above ``u_lane1``. All four lanes are placed R0 from one
abstract.

The top logic fills the arm east of ``u_lane0``, at the inner corner of the
L. It lies across a vertical channel from ``u_lane0``, across the horizontal
channel from ``u_lane2`` and diagonally from ``u_lane1``. Only the capture
read path of ``u_lane3`` runs around the notch. Inside the top logic the
accumulator lies along the south side, with the covariance SRAMs, the solver
and the tap store to the north and the AHB slave at the southwest corner.

As built, the top logic is about twice the size planned and does not fit
the arm alone (section 9.4). ``u_lane2`` and ``u_lane3`` therefore stand
together at the east end of the lower leg, and the space the lower leg has
left over, between ``u_lane1`` and ``u_lane2``, lies right below the arm and
holds the rest of the top logic, with the AHB slave at its south end by its
pins. The two parts of the top logic join across the horizontal channel,
so that no net between them has to pass the ceded quarter (run 003).

9.2 Pins and channels
---------------------

The lane's pin sides follow the data flow. ``din`` enters the west edge,
``dout`` leaves the east edge and ``obs`` enters the south edge. The
``cap_``, ``coef_``, ``cmd_``, ``sts_``, scan, clock and reset pins are on
the north edge, and those of ``u_lane0`` reach the top logic through the
arm's north margin. The pin sides of the block are given in section 1 of
*TXEQ integration notes*.

A horizontal channel above the lane row carries ``din`` of ``u_lane2`` and
``u_lane3`` from the west edge, ``dout`` of ``u_lane0`` to ``u_lane2`` to the
east edge, and the top buses of ``u_lane2`` and ``u_lane3``. Vertical
channels between the lanes carry ``din`` down to ``u_lane2`` and
``u_lane3``, and the AHB, scan and ``u_lane0`` observation nets up from the
south edge. Plain channels are at most 12 um wide.

Over a lane only M7 is free, and M7 runs north and south, so every net from
the west part of the top to the east edge or to ``u_lane2`` and ``u_lane3``
runs east in the 5 um margins above and below the lane row. These nets are
the longest of the top, and the global router gives the worst 30% of all
nets the layers of least resistance. A row moved onto the core's south
edge, which widens the margin above it to 9.2 um, overflowed the global
route (run 006).

The samples out of ``u_lane0`` to ``u_lane2`` have their path planned. Each
lane's ``dout`` ports take a band of the east edge in lane order:
``u_lane3``'s across from its own pins, ``u_lane0``'s above them, and
``u_lane2``'s and ``u_lane1``'s below. The nets of ``u_lane0`` run east in
the margin above the lane row, which also carries ``u_lane3``'s bus, and
those of ``u_lane1`` and ``u_lane2`` in the margin below it. Each port's own
buffer stands at the port, and repeaters (``BUFx4f_ASAP7_75t_L``, held
against repair) follow each net's path every 60 um. With half of these nets
above the row, the global route overflowed at the inner corner of the L
(run 009).

``dfe_clk`` enters the west edge at the horizontal channel
between ``u_lane1`` and ``u_lane0``, where the top's clock tree and the
trunk to the lanes start (section 7.6).

9.3 Planning estimate of the sizes
----------------------------------

The sizes below are the plan's first estimate. The first synthesis and
placement replace them, and the outline then joins the limits.

The lane holds about 3,100 um2 of cells and 1,400 um2 of SRAM (two macros of
16.72 x 42.00 um). At 52% utilization, counting cells and macros over the
core, its core is about 4,500 / 0.52 = 8,700 um2, or 113 x 77 um. The lower
leg holds three lanes, two channels of 10 um and the margins, 3 x 113 + 2 x
10 + 7 = 366 um, so W is about 368 um and H about 184 um. A leg is then 92 um
high, which holds a lane row of 77 um and the horizontal channel. The arm is
184 um wide and holds ``u_lane0``, a channel and a top logic region of about
57 x 88 um (113 + 10 + 57 = 180 um) for about 2,700 um2 of cells and SRAM.
The L covers 3/4 x 368 x 184 = 50,800 um2.

9.4 Measured sizes
------------------

The measured figures below come from the placed lane (run 002, commit
b75eb02) and the placed top (run 003, commit f7e7a4c). Cells are placed
standard cells without taps, and the lane's cell area includes the scan
flops. They replace the planning estimate, and the outline joins the limits
once the RTL is frozen.

==========================  ===================  =====================
Quantity                    Planning estimate    Measured
==========================  ===================  =====================
TAPS                        5                    4
lane cells                  26,000               30,796
lane cell area              3,100 um2            4,287 um2
lane core                   113 x 77 um          113.4 x 97.2 um
lane die                    --                   115.56 x 99.36 um
lane utilization            52%                  51.9%
top cells                   18,000               42,132
top logic region            57 x 88 um           87 x 104 um arm and 52 x 99 um below it
bounding box W x H          368 x 184 um         438.48 x 219.24 um
L area                      50,800 um2           72,100 um2
==========================  ===================  =====================

The lane's core is 0.86 as high as it is wide, so that two lane rows and
their channel give the box's height (2 x 99.36 + 10 + 2 x 5 = 218.7 um,
rounded up to 219.24 um). Three lanes then fill 377 um of the lower leg's
438 um, and the rest, between ``u_lane1`` and ``u_lane2``, holds top logic
below the arm. The top's own logic, 39,432 logic cells after synthesis,
is about twice the plan's estimate and does not fit the arm alone
(*TXEQ design review*, R14, and run 003).

9.5 Cells by unit
-----------------

The cell counts below were measured on the synthesized netlists of the RTL
of commit 231b115 (``make LEVEL=txeq_lane synth`` and ``make LEVEL=txeq_top
synth``). Synthesis keeps the module of every unit, and its per-module
statistics (``build/LEVEL/synth_stat.txt``) give the count of each unit with
its submodules. They count the standard cells of the mapped netlist before
placement, including the buffers and tie cells that synthesis inserts and
the clock gates, and without the SRAM macros. Placement adds buffers and
tap cells to them. Scan replaces every flop by a scan flop and adds no
cells, so the scan row gives the flops that are swapped. The lane is
synthesized once, and the total counts it four times.
The tap store is one SRAM behind its wrapper, which has no cells, and its
port, the host access and the chain registers are counted in the solver,
whose module holds them.

=================================  =========  ========  =======  =============
Unit                               Cells      Flops     SRAMs    Plan estimate
=================================  =========  ========  =======  =============
equalizer and coefficient banks    20,403     2,671     --
capture writer                     1,296      266       2
correlator                         9,217      1,173     --
lane edge registers and errors     122        44        --
**lane**                           31,038     4,154     2        26,000
covariance accumulator             21,891     2,026     2
solver                             16,723     2,234     --
tap store                          0          0         1
register file and AHB slave        3,647      611       --
reset synchronizer, top muxes      37         2         --
**top**                            42,298     4,873     3        18,000
scan flops, every level            --         21,489    --
**four lanes and the top**         166,450    21,489    11       122,000
=================================  =========  ========  =======  =============

Buffers are 945 of the lane's cells and 2,141 of the top's. The four lanes
and the top hold 36% more cells than the plan's estimate. The top alone is
about 2.3 times its estimate, mostly in the accumulator, which holds two
multiply-accumulate units and the row derivation (R14), and in the solver.


10. Power
=========

Each lane has M1 rails and M5 and M6 straps, and its supply pins are its M6
straps. The top has M1 rails and M5 and M6 straps in the top logic and the
channels, and M7 straps across the whole outline, which are its supply pins.
The chip's grid above M7 feeds them.

The static drop limit of 3% per rail is shared out as 1.0% in the lane and
2.0% at the top (7 mV and 14 mV at the nominal 0.7 V), because the drops of
the two levels add. The top's run stops at the lane's M6 pins, so the lane's
run must count the drop along them. It is fed only where the top's M7 straps
cross its M6 pins, at the top's M7 pitch. A lane fed along the whole length
of its pins would hide about 0.9% next to a capture SRAM, and the two shares
could sum to 3.9% (R9). The sum of the two drops is recorded for each rail.

The feed points of the top's run stand for the chip grid's straps at the
pitch stated in section 5 of *TXEQ integration notes*. SRAM power is taken as
follows.

=====================  ===========  ======  ==========
Macro                  Power each   Count   Total
=====================  ===========  ======  ==========
``fakeram_256x64``     5 mW         8       40 mW
``fakeram_32x46``      1.5 mW       2       3 mW
``fakeram7_128x64``    1.5 mW       1       1.5 mW
=====================  ===========  ======  ==========


11. Implementation
==================

The flow is the project's own Yosys and OpenROAD Tcl, one script for each
stage, each saving a database and driven by make. The stages are synthesis,
floorplan, power grid, placement with scan insertion, clock tree, routing,
finishing and ECO. The lane is built first, and its abstract is placed in
the top.

Setup and hold are repaired at the SS and FF corners together, with 5% OCV
and the uncertainties of section 7.1. Cells are LVT and RVT first. SLVT is
admitted only by timing repair and is held to at most 28% of the cells of
each level in both revisions.

Revision B shortens the period by 30.83 ps (3.0%), and its ECO rounds may
touch at most 3% of the instances of each partition and of the top. To start
those rounds close to closure, revision A is repaired toward a target tighter
than its period. Revision B keeps function, macros, pins, partition shapes,
outline and latency. The RTL and scripts of revision A stay as they are, and
each ECO round is a script on the routed database.

Each round (``eco/round.tcl``, ``make LEVEL=... revb``) starts from the
routed database of revision A, or of the round before, with the parasitics
that it was signed off or extracted with. The top takes two rounds,
judged by flat timing across the levels. The first moves the clocks of the lanes
and of its own tree by their delay buffers (``eco/balance.tcl``), so that
the top's registers and the lanes' share one mean arrival at SS, each lane
sits at its offset inside the window that its port registers leave, and
the top's own timing counts the port budgets from the same mean as flat
timing does. It times func and shift at SS and
FF on the revision B SDC, and repairs only when an endpoint fails, within
what is left of the 3%: first it takes out buffers in series on the paths
within the setup margin, where each is the single load of the one before and
the cell that then drives the load stands within 30 um of it, unless the
hold slack through it would fall below the larger of the hold and input hold
margins; then it swaps Vt, sizes and buffers. Untouched cells are held in
place and only the nets of changed cells, and those merged where a buffer
was taken out, are rerouted. The instances touched by each round are
committed in ``eco/touched/``. The lane's round found no failing path
against revision A's budgets and touched nothing (runs 008 to 021). Against
the budgets of section 7.7 it takes hold buffers off each failing path, the
first one after a pin and the input buffers aside, only until the path has
its deficit back, and only where the hold slack through the buffer at FF,
less the steps already taken off the path, keeps the hold margin in both
modes, each timed in a session of its own. It then swaps Vt and sizes,
with every flop held, since a moved flop reroutes its clock leaf. The top's
clock balance reads the lane's port-register spans as ``eco/spans.tcl``
measures them on the lane's revision B. Revision A's top takes one round of the same script after its third repair
round, with revision A's SDC, lane views and lane spans, as its clock balance
(section 7.6). There the lanes move by the shifts of section 7.6 rather than
to offsets from one mean, the window at FF is 41 ps, since
revision A's lane keeps its hold buffers on the din paths, and the top's
own registers stay in place. Its instances are listed in
``eco/touched/txeq_top_balance.txt``. The top's second round starts from
the first one's extracted result and removes no series buffer: a merged net
has no wire until it is routed, so the first round's figures for it are
optimistic, while a Vt swap keeps each net's extracted parasitics. It only
swaps Vt, on the paths within the setup margin, so that it needs no new
route, and with no failing path it touches nothing. Where the detailed route leaves
violations, the round goes on only if the router's own checker finds no
more of any kind than in the start database (run 022 section 4).
