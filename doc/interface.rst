.. ============================================================================
.. interface.rst : ports, registers and word formats of TXEQ
.. ============================================================================

==========================================
TXEQ interface: ports, registers, formats
==========================================

TXEQ is seen from outside through three sample streams for each lane, an
AHB-Lite register slave, two clocks with their resets and a scan port. This
document gives what is seen at those ports, and at the ports between the lane
partition and the top, fully enough to verify from. Numbers used by the
testbench are stated here once. The sizing parameter ``TAPS`` (package
``txeq_pkg``) is 4 in the built design. The requirements accept 4 to 6, so
rules that depend on it are written in ``TAPS``, and the figures are for four
taps. ``C = (TAPS-1)/2`` (integer division) is the centre tap, 1 for four
taps. Cycle numbers at the lane count ``dfe_clk`` cycles at its ports.


1. Conventions
==============

1.1 Sample streams
------------------

Every sample stream (samples in, samples out, observation return) carries a
28-bit word, a valid bit and a 2-bit slot. The word holds a 14-bit I part in
bits 27:14 and a 14-bit Q part in bits 13:0, both two's complement. The slot
names the chain within the lane. Lane L carries chains 4L to 4L+3 in slot
order 0, 1, 2, 3. Chain ``c`` is in lane ``c/4``, slot ``c%4``.

A sample is transferred in a cycle in which its valid bit is high. Idle
cycles (valid low) may come at any point, so revision B traffic (32 samples in
33 cycles) is legal on revision A's design. Every stream output is zero, data
and slot, while its valid bit is low.

1.2 Frames
----------

Each lane counts the valid samples on its ``din`` port. A frame is 2,048
valid samples, 512 of each chain. The slot counter is the two low bits of the
frame counter. The first valid sample after reset is sample 0 of frame 0. The
sample with frame count 0 (slot 0) is the frame's boundary sample.

Every valid ``din`` sample is checked against the slot counter. On a mismatch
the lane sets its sticky slot error, and the counter takes the sample's slot
(the frame count keeps its upper bits), so the lane follows the source. The
sample's own frame count is then the upper bits with its slot. A sample of
slot 0 that arrives while the upper bits are 0 is therefore a boundary
sample, whichever slot the counter expected.

1.3 Tap format
--------------

A tap is complex, with a 10-bit real part ``hr`` and a 10-bit imaginary part
``hi``, each Q2.8 two's complement (range -2.0 to +1.99609375, step 1/256).
Where a tap is one 20-bit field it is ``{hr[9:0], hi[9:0]}``. Both banks of
every chain reset to the centre tap: ``h[C] = 1.0`` (``hr = 256``), all other
taps zero.


2. Top-level ports (txeq_top)
=============================

The table lists every port of ``txeq_top``. Buses for the four lanes are
packed with lane L in bits ``[w*L+w-1 : w*L]``.

=================  =====  ======  ======  ==============================================
Port               Dir    Width   Clock   Function
=================  =====  ======  ======  ==============================================
dfe_clk            in     1       --      sample clock, 983.04 MHz (revision B 1,013.76)
dfe_rst_n          in     1       async   dfe_clk domain reset, active low
hclk               in     1       --      AHB-Lite clock, 250 MHz, asynchronous
din_valid          in     4       dfe     samples in, one stream per lane
din_slot           in     8       dfe
din_data           in     112     dfe
dout_valid         out    4       dfe     samples out, equalized
dout_slot          out    8       dfe
dout_data          out    112     dfe
obs_valid          in     4       dfe     observation return
obs_slot           in     8       dfe
obs_data           in     112     dfe
ahb_hresetn        in     1       hclk    hclk domain reset, active low, released on an hclk edge
ahb_hsel           in     1       hclk
ahb_haddr          in     12      hclk
ahb_htrans         in     2       hclk
ahb_hwrite         in     1       hclk
ahb_hsize          in     3       hclk
ahb_hburst         in     3       hclk    not used
ahb_hprot          in     4       hclk    not used
ahb_hwdata         in     32      hclk
ahb_hready         in     1       hclk
ahb_hreadyout      out    1       hclk
ahb_hrdata         out    32      hclk
ahb_hresp          out    1       hclk    0 OKAY, 1 ERROR
ahb_irq            out    1       hclk    interrupt, active high, level
scan_en            in     1       --      scan shift enable, also the clock gates' test enable
scan_in            in     9       --      chains 0 to 7 on dfe_clk, chain 8 on hclk
scan_out           out    9       --
=================  =====  ======  ======  ==============================================

``hclk`` may stop while no transfer is in progress. ``ahb_irq`` then holds
its last value.

The scan chains of the top and of the lane are stitched by the flow after
synthesis. In the RTL every ``scan_out`` bit is tied low and ``scan_in``
drives no flop.

2.1 Reset of the dfe_clk domain
-------------------------------

``dfe_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. Its minimum low time is 16 ``dfe_clk`` cycles and 4 ``hclk``
cycles, whichever is longer, with both clocks running. While the domain is in
reset:

* Every lane ignores ``din`` and ``obs`` and drives ``dout_valid`` low, from
  the second rising edge of ``dfe_clk`` after ``dfe_rst_n`` falls.
* An AHB access to a register behind ``dfe_clk`` (section 4) ends with ERROR.
* The coefficient banks return to the centre tap, the tap store's valid and
  active bits clear, and every command in progress and every wait for a
  swap is dropped.
* Every register behind ``dfe_clk`` returns to its reset value (section 4).
  The tap store keeps its words. A set that the solver is writing when the
  reset acts can hold some old and some new words.

The ``dfe_clk`` side stops answering at the second rising edge of
``dfe_clk`` after ``dfe_rst_n`` falls, and its acknowledge and
``dfe_ready`` reach ``hclk`` through two-stage synchronizers. An access
behind ``dfe_clk`` whose data phase ends within 2 ``dfe_clk`` cycles plus 4
``hclk`` cycles after ``dfe_rst_n`` falls may therefore still end with OKAY.
Such an access was carried out before the reset took effect, and the reset
may have returned the register to its reset value since. Every later access
behind ``dfe_clk`` ends with ERROR. STATUS.dfe_ready reads 0 within the
same bound. A high-half TAP_STORE write that is under way when
``dfe_rst_n`` falls can reach the store and still end with ERROR.

After release, a lane takes its first ``din`` sample at the fourth rising
edge of ``dfe_clk`` after ``dfe_rst_n`` rises (two synchronizer stages, one
reset register in the lane, then the input register). ``STATUS.dfe_ready``
reads 1 at most 8 ``dfe_clk`` cycles plus 3 ``hclk`` cycles after the
release, and from then on registers behind ``dfe_clk`` answer normally.

2.2 Reset of the hclk domain
----------------------------

``ahb_hresetn`` is released on a rising edge of ``hclk``, as AHB-Lite
requires, and is used directly as the synchronous reset of the ``hclk``
flops. Its minimum low time is 2 ``hclk`` cycles. During it ``ahb_hreadyout``
is high and ``ahb_hresp`` is OKAY. The slave takes an address phase in the
first ``hclk`` cycle after ``ahb_hresetn`` rises. A register access that was
crossing into ``dfe_clk`` when ``ahb_hresetn`` fell is completed or dropped
by the ``dfe_clk`` side as a whole. A write is never half done.

A reset of the ``hclk`` domain alone changes no register, because every
register other than ID and STATUS is held in the ``dfe_clk`` domain.
``ahb_irq`` keeps following IRQ_STATUS and IRQ_ENABLE through it.

2.3 Both resets together
------------------------

Either order of release is legal. Registers behind ``dfe_clk`` answer with
ERROR until ``STATUS.dfe_ready`` is 1.


3. Lane partition ports (txeq_lane)
===================================

The lane is placed four times (``u_lane0`` to ``u_lane3``). Its ``din``,
``dout`` and ``obs`` ports connect to the top-level ports of its lane. The
``cap_``, ``cmd_``, ``coef_`` and ``sts_`` ports connect to the top logic.

=====================  =====  =====  =================================================
Port                   Dir    Width  Function
=====================  =====  =====  =================================================
dfe_clk                in     1      sample clock
dfe_rst_n              in     1      synchronized reset from the top, registered again
din_valid              in     1      samples in
din_slot               in     2
din_data               in     28
dout_valid             out    1      samples out, 9 cycles after din
dout_slot              out    2
dout_data              out    28
obs_valid              in     1      observation return
obs_slot               in     2
obs_data               in     28
cap_rd_en              in     1      capture read request
cap_rd_addr            in     10     bit 9 window (0 transmit, 1 observation), bits 8:0 sample
cap_rd_data            out    28     sample read, in the second cycle after the request
coef_we                in     1      write one tap into a chain's inactive bank
coef_addr              in     5      bits 4:3 slot, bits 2:0 tap
coef_data              in     20     ``{hr, hi}``
coef_swap              in     4      request a bank swap of a slot at the next frame boundary
cmd_valid              in     1      command strobe, one cycle
cmd_op                 in     2      0 capture, 1 correlate, 2 clear errors, 3 abort
cmd_slot               in     2      chain of the capture or correlation
cmd_delay              in     5      loop delay D of a capture
sts_cap_busy           out    1      capture accepted and not yet complete
sts_cap_tx_count       out    10     transmit samples written to the SRAM (0 to 512)
sts_cap_obs_count      out    10     observation samples written to the SRAM (0 to 512)
sts_cor_busy           out    1      correlation accepted and not yet complete
sts_cor_done           out    1      one-cycle pulse when a correlation completes
sts_cor_lag            out    5      lag of the correlation peak, held until the next one
sts_cor_peak           out    13     peak value, held until the next one
sts_bank               out    4      active bank of each slot
sts_swap_pending       out    4      swap requested and not yet taken, for each slot
sts_err                out    3      sticky errors (bit 0 slot, 1 refused command, 2 overrun)
scan_en                in     1      scan shift enable
scan_in                in     8      scan chains 0 to 7
scan_out               out    8
=====================  =====  =====  =================================================

3.1 Equalizer
-------------

For each chain the lane computes, for every valid input sample ``x[n]`` of
that chain,

    y[n] = sum over k = 0 .. TAPS-1 of h[k] * x[n-k]

where ``x[n-k]`` is the chain's own sample k samples earlier and ``h`` the
taps of the chain's active bank. The delay line steps on valid samples only,
so ``x[n-k]`` is taken 4k valid samples back in the lane's stream, and the
taps are those of the slot that ``x[n]`` carries on ``din_slot``. The two
descriptions agree while the slots keep their rotation (section 1.2). The
product is complex, without conjugation. Samples from before the first
sample after reset count as zero. With the full-precision sum ``S`` of each
part (an exact integer, in units of 2^-8), the output part is

    out = saturate(floor((S + 128) / 256)), saturated to -8192 .. 8191.

``dout`` carries ``y[n]`` with the slot of ``x[n]``, exactly 9 cycles after
``x[n]`` was on ``din``, for every sample and in both revisions.

3.2 Coefficient banks and swap
------------------------------

Each chain has two banks of ``TAPS`` taps. The ``coef_`` port is registered
at the lane edge like ``din``. A ``coef_we`` in cycle t writes ``coef_data``
into tap ``coef_addr[2:0]`` of slot s = ``coef_addr[4:3]``, in the bank that
``sts_bank[s]`` names as inactive in cycle t+1. A tap index of ``TAPS`` (4)
or more is ignored.

A 1 on ``coef_swap[s]`` in cycle t is registered in the same way. If
``sts_swap_pending[s]`` is low in cycle t+1, the swap becomes pending and
``sts_swap_pending[s]`` rises in cycle t+2. If it is high in cycle t+1, the
request has no further effect, even when a boundary sample on ``din`` in
cycle t takes the pending swap. A pending swap is taken at the first boundary
sample that enters ``din`` after cycle t. From that sample on, every output of slot s uses the
other bank. With the boundary sample on ``din`` in cycle b, ``sts_bank[s]``
toggles and ``sts_swap_pending[s]`` clears in cycle b+2.

A tap written with ``coef_we`` in cycle b or earlier is therefore in the bank
that slot s uses from the swap on, and one written in cycle b+1 or later goes
to the bank that the swap has left. The top writes no tap of a slot between
its swap request and the swap.

3.3 Capture
-----------

The ``cmd_`` port is registered at the lane edge, so a command on
``cmd_valid`` in cycle t shows its effect in cycle t+2. A capture command
(``cmd_op = 0``) that finds the capture idle, with ``sts_cap_busy`` low in
cycle t+1, is accepted: ``sts_cap_busy`` rises in cycle t+2, both counts
read 0 from then on, and the command's slot ``s`` and delay ``D`` are kept.
A capture command while the capture is busy is refused and sets
``sts_err[1]`` in cycle t+2.

The transmit window is the 512 samples ``x[0]`` to ``x[511]`` of slot s on
``dout``, starting with the first frame boundary sample on ``dout`` in cycle
t+2 or later. ``x[0]`` is the first sample of slot s from that boundary
sample on. The observation window is the samples ``o[D]`` to ``o[D+511]``,
where ``o[0]`` is the first sample of slot s on the lane's ``obs`` port in
the cycle in which ``x[0]`` is on ``dout``, or later. An ``obs`` sample in
the same cycle as ``x[0]`` therefore counts, and one in the cycle before
does not. Inside the lane, ``obs`` is registered at the edge and compared
one cycle later against a window flag that ``x[0]`` sets, which gives the
same rule. So ``y[k] = o[D+k]``.

Each window is written two samples to a 64-bit word: word ``w`` of the
transmit SRAM holds ``x[2w]`` in bits 27:0 and ``x[2w+1]`` in bits 55:28,
bits 63:56 zero. The observation SRAM holds ``y`` alike. A count rises by 2
in the cycle after its word is written. The capture is complete, and
``sts_cap_busy`` falls, in the cycle in which the second count reaches 512.
That is 2 cycles after ``x[511]`` is on ``dout`` or 3 cycles after
``o[D+511]`` is on ``obs``, whichever is later, and one cycle later when a
capture read delays the last word (section 3.4). The windows are then kept
until the next capture is accepted.

A capture completes only when both windows are in. Without ``din`` traffic
or observation return in its slot it stays busy until an abort command
(section 3.6) or a reset of the ``dfe_clk`` domain.

3.4 Capture read
----------------

A read request in cycle t (``cap_rd_en`` high) returns the sample at
``cap_rd_addr`` on ``cap_rd_data`` in cycle t+2. ``cap_rd_data`` is zero in
every cycle that returns no sample. A read may be issued in any cycle. It has
priority over the capture writer, which holds one word for each SRAM and
posts it in the next cycle with no read to that SRAM. If a second word of a
window is complete before the first is posted, ``sts_err[2]`` is set and the
older word is lost. The lost word is still counted, so the counts reach 512
and the capture completes, and the SRAM keeps its earlier contents at that
word's address. The top reads each SRAM at most once in any two cycles,
which keeps the writer from losing a word. A read of a sample not yet
counted returns the SRAM's earlier contents.

3.5 Correlator
--------------

A correlate command (``cmd_op = 1``) on ``cmd_valid`` in cycle t that finds
the correlator idle, with ``sts_cor_busy`` low in cycle t+1, is accepted and
raises ``sts_cor_busy`` in cycle t+2. Otherwise it is refused and sets
``sts_err[1]`` in cycle t+2. The correlator
uses ``x[m]`` and ``o[k]`` defined as for a capture of slot s with
``D = 0``, 1,024 samples of x and 1,055 of o. With the sign of a part
taken as -1 when it is negative and +1 otherwise, ``sx[m]`` and ``sy[k]`` are
the complex signs of ``x[m]`` and ``o[k]``, and for each lag ``l`` from 0 to
31

    P(l) = sum over m = 0 .. 1023 of sx[m] * conj(sy[m+l]).

The peak is the largest ``|Re P(l)| + |Im P(l)|`` over the 32 lags, and the
lag is the smallest l that reaches it. With ``o[1054]`` on the lane's
``obs`` port in cycle c, ``sts_cor_done`` pulses for one cycle in cycle c+42
and ``sts_cor_busy`` falls in the same cycle. The 42 cycles hold while both
streams keep their slot rotation. In that same cycle ``sts_cor_lag`` and
``sts_cor_peak`` show the result, and they hold it until the next
correlation completes. Reset sets both to 0.

The correlator keeps up to 32 signs of either stream that wait for the
sample of the same index in the other stream. A stream that runs 32 samples
of the chain ahead of the other overwrites a sign before it is used and sets
``sts_err[2]``, and the result must then be discarded. With both streams in
slot rotation this happens when some ``x[k+32]`` is on ``dout`` no later
than one cycle after ``o[k]`` is on ``obs``, or some ``o[k+32]`` is on
``obs`` in a cycle before ``x[k]`` is on ``dout``. Otherwise the result is
right. As with a capture, a correlation without its samples stays busy
until an abort command or a reset of the ``dfe_clk`` domain.

3.6 Abort
---------

An abort command (``cmd_op = 3``) on ``cmd_valid`` in cycle t ends the
capture and the correlation in progress. ``sts_cap_busy`` and
``sts_cor_busy`` fall in cycle t+2. No ``sts_cor_done`` pulse is given, even
for a correlation that would have completed in that cycle, and
``sts_cor_lag`` and ``sts_cor_peak`` keep their old values. The capture
counts keep the values reached, and the SRAMs keep every word written before
cycle t+2. A word assembled but not yet posted is dropped. An abort with
nothing in progress does nothing, and an abort is never refused, so it sets
no ``sts_err`` bit. The equalizer, the banks and pending swaps are not
affected. The top sends an abort only when a command times out
(section 4.1).

3.7 Errors
----------

``sts_err`` bits are sticky. A sample on ``din`` in cycle t whose slot does
not match the slot counter sets the slot error (bit 0) in cycle t+2. A clear
command (``cmd_op = 2``) on ``cmd_valid`` in cycle t clears all three bits
in cycle t+2. An error that would first show in cycle t+2, such as the slot
mismatch of a ``din`` sample in cycle t, is kept. Reset clears them.


4. Register map
===============

Registers are 32 bits wide at word addresses. Only word accesses
(``ahb_hsize = 2``) are taken. Any other size ends with ERROR and changes
nothing. ``ahb_hburst`` and ``ahb_hprot`` are ignored. A word read of an
address that the table does not list returns 0, and a word write there is
ignored, both with OKAY and no wait state at any time.

ID and STATUS are in the ``hclk`` domain and answer with no wait state at
any time. A write to either is ignored and ends with OKAY. Every other
register is behind ``dfe_clk``. An access to one is carried across by a
request and acknowledge handshake with held data, and ends with OKAY after
the wait states given below, or with ERROR if the ``dfe_clk`` domain is in
reset when it starts or enters reset before it ends (section 2.1). A
high-half TAP_STORE write that the tap store refuses also ends with ERROR
(section 4.2). A write to a read-only register behind ``dfe_clk`` is ignored
and ends in the same way as a read. A write takes effect in the ``dfe_clk``
domain before its OKAY. A read that follows the OKAY of a COMMAND write
therefore finds ENGINE.busy set by an update, sweep or correlation,
CHAIN.busy set (or the result written) by an accepted rollback or load, and
IRQ_STATUS.refused set by a refused command.

At the rated clocks (``hclk`` at 250 MHz, ``dfe_clk`` at 983.04 or
1,013.76 MHz) an access behind ``dfe_clk`` that meets no reset has at most
the wait states below, with the first cycle of an ERROR response counted as
one. The last column applies when the address phase is in the last cycle of
an earlier access behind ``dfe_clk`` that ended with OKAY. With one idle
cycle between them, or after an ERROR response of such an access, the access
takes at most one more than the middle column. The first access after
``ahb_hresetn`` rises has at most the wait states of the last column, also
when the reset cut an access behind ``dfe_clk``. A TAP_STORE read or refused
write can wait up to 4 cycles while the solver writes the store, which the
figures include.

==================================================  =====  ===================
Access                                              Alone  After such access
==================================================  =====  ===================
any register but TAP_STORE, low-half store write    5      7
TAP_STORE read                                      7      9
high-half TAP_STORE write, OKAY                     6      8
high-half TAP_STORE write, ERROR                    7      9
==================================================  =====  ===================

The registers are listed below. The reset column gives the value after a
reset of the ``dfe_clk`` domain. Bits outside the listed fields read 0, and
writes to them are ignored.

========  ==============  ======  ===========  ===============================================
Offset    Name            Access  Reset        Content
========  ==============  ======  ===========  ===============================================
0x000     ID              RO      --           0x5458_0401 (0x5458_0000 + TAPS * 256 + 1)
0x004     STATUS          RO      --           bit 0 dfe_ready, the dfe_clk domain is out of
                                               reset (section 2.1)
0x010     COMMAND         WO      --           bits 10:8 op, bits 3:0 chain, reads 0
0x014     ENGINE          RO      0            bit 0 busy
0x018     IRQ_STATUS      W1C     0            bit 0 done, 1 aborted, 2 refused, 3 lane error
0x01C     IRQ_ENABLE      RW      0            bits 3:0, as IRQ_STATUS
0x020     LANE_ERROR      RO      0            bits 3L+2:3L, lane L's ``sts_err``
0x040+4c  DELAY[c]        RW      0            bits 4:0 loop delay of chain c
0x080+4c  CHAIN[c]        RO      0            chain c status, table below
0x0C0+4c  CORRELATION[c]  RO      0            bits 4:0 lag, bits 20:8 peak of chain c's last
                                               correlation
0x400     TAP_STORE       RW      kept         0x400 to 0x7FC, tap store words, section 5
========  ==============  ======  ===========  ===============================================

``ahb_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. The OR
of the enabled bits is registered once in ``dfe_clk`` and reaches ``hclk``
through a two-stage synchronizer. IRQ_STATUS bit 3 is set when
any bit of LANE_ERROR rises. An event in the cycle of a W1C write keeps its
bit set.

The CHAIN registers hold the following fields.

=======  ==========  ===========================================================
Bits     Field       Meaning
=======  ==========  ===========================================================
0        active      set that the lane's active bank holds (0 or 1). After reset
                     it reads 0 while the lane holds the centre tap, so set 0
                     counts as the active set and the host writes set 1 first
1        valid0      set 0 holds a tap set that may be loaded
2        valid1      set 1 holds a tap set that may be loaded
3        busy        an update, rollback or load of the chain is in progress
7:4      result      result of the chain's last update, rollback or load, or
                     of a correlation of it that timed out, table below
=======  ==========  ===========================================================

The result codes are as follows.

====  ===============  =========================================================
Code  Name             Meaning
====  ===============  =========================================================
0     none             no result since reset
1     updated          new taps are active
2     pivot            update aborted, a pivot fell below R00 * 2^-16
3     range            update aborted, a solved tap lies outside Q2.8 or a value
                       of the solve overflowed
4     no_signal        update aborted, the I part of R00 is zero or negative, or
                       ``|hr| + |hi|`` of the centre tap is below 32 (1/8)
5     rolled_back      the previous set is active again
6     loaded           a host-written set is active
7     refused          a rollback or load was refused
8     timed_out        the capture of an update or a correlation timed out
====  ===============  =========================================================

When more than one abort condition holds, the update ends with the first
found. R00 is checked on loading, each pivot as it is reached, and the tap
range and the centre tap after the back substitution, in that order. A
completed correlation, a command refused because ENGINE.busy or CHAIN.busy
is 1 and a clear write no result.

4.1 Commands
------------

A write to COMMAND starts one command, and the engine runs one command at a
time. A command is refused while ENGINE.busy is 1. An update, correlation,
rollback or load of a chain whose CHAIN.busy is 1 is refused as well, and so
is a sweep while any chain is busy. A clear is not held by busy chains. A
refused command does nothing but set IRQ_STATUS.refused.

====  ===========  ===================================================================
Op    Name         Action
====  ===========  ===================================================================
1     update       update chain ``chain``
2     sweep        update all 16 chains in the order 0, 4, 8, 12, 1, 5, ... 15
3     correlate    correlate chain ``chain``, then write the lag into DELAY and CORRELATION
4     rollback     load the chain's inactive set, if valid, into the lane and swap
5     load         as rollback, for a set that the host wrote into the store
6     clear        clear every lane's sticky errors
0, 7  --           ignored, not refused
====  ===========  ===================================================================

An update captures the chain's windows with its DELAY, accumulates the normal
equations, solves them and, unless the solve aborts, writes the new set into
the inactive store set, loads it into the lane's inactive bank and requests a
swap. The swap happens at the lane's next frame boundary. Then the store's
active bit flips and the set becomes valid. The valid bit of the inactive
set clears when the solver starts to write that set, so CHAIN shows the set
as not valid from the store write until the swap. An aborted update writes
neither the store nor the bank, and the active taps stay in use. The taps
and the result code are fixed bit for bit by the covariance bank (section
6.3) and the solver's integer arithmetic. Its widths, rounding, saturation
and order of steps are given in *TXEQ tap solver: number formats and steps*,
sections 2 and 3.

The update count in store word 2 is one more than the larger count in word 2
of the chain's valid sets, or 1 when neither set is valid, and wraps at
2^16. A set that the host wrote counts when it is valid. Reset clears the
valid bits, so the count restarts at 1 after a reset of the ``dfe_clk``
domain although the store keeps its words.

A capture starts at the first boundary sample on its lane's ``dout`` from
two cycles after its capture command on (section 3.3). In a sweep the engine
puts the next chain's capture command on that chain's lane 152 to 155 cycles
after the capture of the chain before completes and its ``sts_cap_busy``
falls. The spread comes from the accumulator's four-cycle read schedule.
Successive chains of a sweep are in different lanes, and each lane counts
its own frames (section 1.2), so the spacing of the captures depends on how
the lanes' frames line up. When every lane takes its boundary samples in the
same cycle, the command always comes after the next boundary of the next
lane, and the captures follow every second frame. When the lanes' frames are
offset, that boundary can come after the command, and the capture then
follows the one before by more than one frame and less than two. When the
boundary comes shortly before the command, the capture waits for the
boundary after it, and follows the one before by two frames plus the lanes'
offset. In every case the update time of a chain,
from ``x[0]`` of its capture to the first output computed with its new taps,
is exactly two frames of its own lane (4,096 cycles in revision A traffic,
4,224 in revision B traffic).

A rollback or load is refused, with result 7 and IRQ_STATUS.refused, when
the chain's inactive set is not valid. The inactive set is never valid after
reset. A command refused because ENGINE.busy or CHAIN.busy is 1 changes no
CHAIN register.

ENGINE.busy reads 1 from the second cycle after the COMMAND write that
starts a command is carried out. For a correlation or a clear it falls at
the command's end. For an update, rollback or load it falls in the cycle in
which the solver puts the swap request on the lane's ``coef_swap``, or when
the update aborts or times out, and in a sweep it does so at the last chain.
A single update that swaps drops it at most 478 cycles after its capture
ends and ``sts_cap_busy`` falls. A rollback or load holds it for 9 cycles,
and one that is refused because its set is not valid does not set it.

CHAIN.busy reads 1 from cycle t+5 for an update whose capture command is on
its lane's ``cmd_valid`` in cycle t, and from the second cycle after the
COMMAND write of an accepted rollback or load. It stays 1 until the request
ends at the swap, the abort or the time-out, so a chain that waits for its
lane's swap reads busy while ENGINE.busy is 0. A swap taken at a boundary
sample on the lane's ``din`` in cycle b (section 3.2) ends its request in
cycle b+4, or later when ends meet (section 4.2). In that cycle CHAIN.active
flips, an update marks its set valid, CHAIN.busy clears and CHAIN.result is
written, and IRQ_STATUS.done is set in the next cycle. An aborted update
ends at most 466 cycles after its capture ends. CHAIN.busy, CHAIN.result
and, for a single update, ENGINE.busy change in one cycle, and
IRQ_STATUS.aborted is set in the next.

IRQ_STATUS.done is set by each completed update, rollback, load or
correlation, IRQ_STATUS.aborted by each aborted or timed-out update and each
timed-out correlation. A sweep sets them once for each chain. A completed
correlation writes DELAY and CORRELATION of its chain and leaves its CHAIN
register unchanged. A clear sets no IRQ_STATUS bit.

An update, sweep or correlation needs ``din`` traffic and the observation
return of its chain (sections 3.3 and 3.5). The engine bounds its wait on
each capture and correlation that it issues to a lane. With the command on
the lane's ``cmd_valid`` in cycle t, which is 2 cycles after the engine
takes a single update or correlation, the command times out when the
lane's busy (``sts_cap_busy`` for a capture, ``sts_cor_busy`` for a
correlation) is still high in cycle t+16,383, that is, 16,384 cycles
(2^14) after the command. That is eight frames of revision A traffic and
about 7.76 of revision B traffic, while a capture normally ends within
about 4,400 cycles and a correlation within about 6,600 in either revision.

On a time-out the engine sends the lane an abort (section 3.6) on
``cmd_valid`` in cycle t+16,386, and ends the command in cycle t+16,391,
as follows.

* The accumulator drops the chain's partial sums. No covariance bank is
  written and the solver gets no job, so the active taps, the tap store and
  the lane's banks stay as they were.
* The chain's CHAIN.result reads 8 (timed_out) and CHAIN.busy reads 0.
  A correlation keeps the old DELAY and CORRELATION of the chain, and this
  is the only case in which a correlation writes CHAIN.
* IRQ_STATUS.aborted is set.
* ENGINE.busy falls and the next command is accepted. In a sweep the engine
  goes on with the next chain instead, whose capture command is on its
  lane's ``cmd_valid`` in cycle t+16,391, and ENGINE.busy falls after the
  last chain, as it does after an aborted update. Each chain of a sweep
  that times out sets IRQ_STATUS.aborted once.

A correlation without its observation return also sets the lane's overrun
error (LANE_ERROR bit 3L+2, and IRQ_STATUS.lane_error), because its
transmit stream runs 32 samples ahead (section 3.5). A reset of the
``dfe_clk`` domain still ends every command at once.

The wait for a swap is not timed. An update that has loaded its new taps, a
rollback and a load wait for a boundary sample in the chain's lane
(section 3.2) with CHAIN.busy 1, while the engine takes other commands. A
lane without ``din`` traffic therefore holds only the requests of its own
chains, until its next boundary sample or a reset of the ``dfe_clk``
domain, and the engine and the chains of the other lanes go on. A sweep is
refused until then.

4.2 Requests on one resource
----------------------------

The outcomes where requests meet are fixed as follows.

* Two commands: the second is refused while ENGINE.busy is 1. An update,
  rollback or load of a chain that waits for its swap, and a sweep while
  any chain waits, are refused as well (4.1).
* Ends of requests in one cycle: the engine reports at most one end in a
  cycle. An aborted update, a refused rollback or load and a completed
  correlation go first. Swaps taken in the same cycle follow in order of
  chain number, lowest first, one cycle apart. An end that waits is
  delayed, never lost.
* The AHB and the solver on the tap store: the solver goes first, and the
  AHB access waits. A high-half store write from the AHB while ENGINE.busy
  is 1, to a chain whose CHAIN.busy is 1, or to the active set of a chain,
  ends with ERROR and changes nothing. A low-half write always ends with
  OKAY (section 5). A read is never refused and returns the word as the
  store holds it when the read is carried out. The solver writes the four
  words of a set in consecutive cycles, and no read is carried out between
  them, so a read of the set under update returns the old word before that
  write and the new word after it.
* A rollback or load against an update of the same chain: refused, by
  ENGINE.busy during the capture and solve and by CHAIN.busy until the
  swap. Requests of different chains of one lane can wait for the same
  boundary. The solver loads their taps through the lane's ``coef_`` port
  one request at a time, each into its own slot, and each slot swaps its
  own bank at that boundary (3.2).
* A swap request against a frame boundary: 3.2.
* A capture read against a capture write: 3.4.
* A command to a busy capture or correlator: 3.3 and 3.5.
* DELAY written by the host and by a correlation: the correlation writes at
  its end, and the last write wins. In the same cycle the correlation's lag
  is kept.
* DELAY written by the host and read by an update: a capture takes its
  chain's DELAY as it stands in the cycle before the capture command is on
  the lane's ``cmd_valid``. A later write applies from the chain's next
  capture on. In a sweep each chain's DELAY is read when that chain's
  capture is issued, so a write during the sweep reaches every chain whose
  capture is still to come.
* Low-half writes to the tap store: the staging register is shared by
  every word, so a high-half write stores the low half written last,
  whichever word it was written for (section 5).
* The time-out against the lane's own end of the command: the command
  completes when the lane's busy falls in cycle t+16,383 or earlier, and
  times out otherwise, even if the lane ends it before the abort arrives.
  A correlation result that the lane gives then is not taken.
* A time-out in a sweep against the solver's end of the chain before: both
  are reported, in the same cycle or not, each in its own CHAIN register.
  Each sets its IRQ_STATUS bit, and when both are aborts they set the same
  bit once.


5. Tap store
============

The tap store is a 128 x 64 SRAM. Its address is ``{chain[3:0], set,
word[1:0]}``. The AHB window maps store word ``a`` to offset ``0x400 + 8a``
(bits 31:0) and ``0x404 + 8a`` (bits 63:32).

==========  ====================================================================
Word        Content
==========  ====================================================================
0           taps 0, 1, 2 in bits 19:0, 39:20, 59:40
1           tap 3 in bits 19:0 (at five and six taps also tap 4 in 39:20
            and tap 5 in 59:40)
2           bits 5:0 exponent of the covariance data, 10:8 result code (1),
            31:16 update count
3           zero
==========  ====================================================================

Unused bits are written as zero. An AHB write to the low half goes to a
staging register and always ends with OKAY, whatever the state of the engine
or of the addressed set. One staging register serves every word, and a reset
of the ``dfe_clk`` domain clears it. A write to the high half writes the
whole 64-bit word (high half and the staged low half) into the store, unless
it is refused (section 4.2). Such a write of word 2 marks the set valid, one
of word 0 or 1 marks it not valid, and one of word 3 leaves the valid bit
unchanged. The host loads a set by writing words 0, 1 and 2 of the inactive
set and then issuing ``load``. A read of either half returns the store's
contents, never the staging register. The store's words are undefined after
power-up until written, and a reset keeps them.


6. Top internal interfaces
==========================

These ports join the top's units. Every unit takes ``dfe_clk`` and the
synchronized reset ``rst_n`` and registers the reset once more.

6.1 Register file to engine (dfe_clk)
-------------------------------------

===================  ======  =====  ======================================================
Signal               From    Width  Function
===================  ======  =====  ======================================================
eng_cmd_valid        regs    1      one-cycle command strobe, only while eng_busy is low and
                                    no busy chain holds the command
eng_cmd_op           regs    3      COMMAND op
eng_cmd_chain        regs    4      COMMAND chain
delay                regs    80     DELAY[c] in bits 5c+4:5c
eng_busy             top     1      covacc_busy or solver_busy
eng_done             engine  1      one-cycle pulse, a command or a sweep's chain ended
eng_done_chain       engine  4
eng_done_result      engine  4      result code
corr_done            covacc  1      one-cycle pulse, a correlation ended
corr_chain           covacc  4
corr_lag             covacc  5
corr_peak            covacc  13
chain_active         solver  16
chain_valid0         solver  16
chain_valid1         solver  16
chain_busy           solver  16
chain_result         solver  64     result code of chain c in bits 4c+3:4c
timeout              covacc  1      one-cycle pulse, a capture or correlation timed out
timeout_chain        covacc  4      chain of that command, zero otherwise
store_req            regs    1      held high until store_ack
store_we             regs    1
store_addr           regs    7
store_wdata          regs    64
store_ack            solver  1      one-cycle pulse ending the request
store_rdata          solver  64     valid with store_ack
store_err            solver  1      with store_ack, the write was refused
===================  ======  =====  ======================================================

``eng_done`` comes from the covacc for a correlation (result 1) and from
the solver otherwise. The top ORs the two, which never pulse in one cycle.
``timeout`` goes to the solver, which writes result 8 into the chain's
CHAIN register and clears its busy bit, and to the register file, which sets
IRQ_STATUS.aborted. It can pulse in the same cycle as the solver's
``eng_done`` for another chain of a sweep.

6.2 Accumulator to solver (dfe_clk)
-----------------------------------

=================  ======  =====  ========================================================
Signal             From    Width  Function
=================  ======  =====  ========================================================
job_valid          covacc  1      covariance bank job_bank is complete, held until job_ack
job_bank           covacc  1      zero while job_valid is low
job_chain          covacc  4      zero while job_valid is low
job_ack            solver  1      one-cycle pulse, the solver has read the whole bank
capture_start      covacc  1      one-cycle pulse, the lane has accepted a capture
capture_chain      covacc  4      chain of that capture, zero otherwise
rd_en              solver  1      covariance read request
rd_bank            solver  1
rd_addr            solver  5
rd_data            covacc  46     the word, in the second cycle after rd_en, else zero
covacc_done        covacc  1      the accumulator's ``eng_done``, ahead of a swap's end
=================  ======  =====  ========================================================

A complete bank is offered on ``job_valid`` from the cycle after its last
word is written, or after the acknowledge of the other bank if that one is
offered first. An acknowledge is taken only while ``job_valid`` is high, and
``job_valid`` then falls for at least one cycle, even when the other bank is
also complete, so that each job is seen as a new request. ``capture_start``
pulses when the accumulator sees the lane's ``sts_cap_busy`` high, 4 cycles
after its capture command is on the lane's ``cmd_valid``. The solver sets
the chain's busy bit on it.

A write of a covariance bank wins over a read of the same bank in the same
cycle, and the read then does not return the word it addressed. This
cannot happen in operation, because the accumulator writes only a bank that
is not complete and the solver reads only the bank offered on ``job_valid``.

6.3 Covariance bank format
--------------------------

For each vector n from TAPS-1 to 511, ``u[i] = y[n-i]`` for i = 0 to
TAPS-1, paired with the target ``t = x[n-C]``. The accumulator sums exactly,
over those 512 - (TAPS-1) vectors,

    R[i][j] = sum of conj(u[i]) * u[j]   for i <= j,
    p[i]    = sum of conj(u[i]) * t,

with ``Re(conj(a) b) = ar br + ai bi`` and ``Im(conj(a) b) = ar bi - ai br``.
The vector state is cleared for each chain. At the window's end the shared
exponent ``e`` is the least ``e >= 0`` for which every I and Q part ``v`` of
the sums has ``-2^22 <= floor(v / 2^e) <= 2^22 - 1``. Each entry is stored as
``floor(v / 2^e)`` for I in bits 45:23 and for Q in bits 22:0. Addresses
0 to TAPS(TAPS+1)/2 - 1 hold R in the order (0,0), (0,1), ... (0,TAPS-1),
(1,1), ... (TAPS-1,TAPS-1). The next TAPS addresses hold p[0] onwards. The
next address holds ``e`` in bits 5:0, with the rest zero. At four taps the
509 vectors give R at addresses 0 to 9, p at 10 to 13 and ``e`` at 14.


7. Lane internal interface
==========================

The equalizer ``txeq_fir`` holds the input register, the frame and slot
counters, the coefficient banks (``txeq_coef_bank``) and the output register.
The capture writer and the correlator take its output stream.

=================  =====  =====  ====================================================
Signal             Dir    Width  Function
=================  =====  =====  ====================================================
dfe_clk            in     1
rst_n              in     1      the lane's registered reset, synchronous, active low
scan_en            in     1      test enable of the clock gates
din_valid          in     1      lane ports, registered inside before any logic
din_slot           in     2
din_data           in     28
coef_we            in     1      lane ports, registered inside before any logic
coef_addr          in     5
coef_data          in     20
coef_swap          in     4
clear_errors       in     1      the lane's registered clear command, clears slot_error
dout_valid         out    1      output register, drives the lane ports directly
dout_slot          out    2
dout_data          out    28
dout_frame         out    1      high with the output of a frame boundary sample
bank               out    4      sts_bank
swap_pending       out    4      sts_swap_pending
slot_error         out    1      sticky slot mismatch
=================  =====  =====  ====================================================
