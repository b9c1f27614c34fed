.. ============================================================================
.. verification.rst : TXEQ top-level testbench and its runs
.. ============================================================================

==========================
TXEQ verification plan
==========================

The top level ``txeq_top`` is verified by one self-checking testbench,
``txeq_tb`` in ``tb/txeq_tb.sv``, written from *TXEQ interface: ports,
registers, formats* and *TXEQ specification* without reference to the RTL.
It drives the four sample streams, closes the observation loop of every
chain on the samples that the design actually drives on ``dout``, acts as an
AHB-Lite master, and checks every output in every cycle in which the
interface defines it. Expected taps, result codes and correlation results
come from the reference model ``model/system.py``. The fixes of *TXEQ design
review* are covered by the runs of section 4.


1. Testbench
============

1.1 Structure
-------------

The bench is one module with the design instantiated once as ``dut``. It
overrides no parameter, reads no internal signal, uses no DPI and writes no
file. It is built by Verilator with ``--binary --timing`` and runs from the
repository root, once for each run of section 4, with the run named by
``+test=NAME`` and the ``dfe_clk`` period given by ``+period_ns``. A run
passes when its last line is ``BENCH PASS``. Any failed check prints a line
starting with ``ERROR`` and the simulation time, and the run then ends with
``BENCH FAIL``. A run stops after 20 errors, and a watchdog ends any run
at 400 us, the lanes run at 800 us.

The parts of the bench are listed below.

======================  ==========================================================
Part                    Function
======================  ==========================================================
clocks                  ``dfe_clk`` at ``+period_ns``, ``hclk`` at 4.0 ns starting
                        1.371 ns later, so the two never keep a fixed phase
sample driver           ``din`` of each lane from the transmit patterns, with full,
                        revision B or random idle cycles, and slot events. A
                        lane can also start late, pause, stop or carry one
                        valid sample in N cycles
lane model              frame and slot counter of each lane, as interface
                        section 1.2 defines it, including the reload on a mismatch
output checker          ``dout`` of every lane against a reference equalizer
observation loop        ``obs`` of every chain computed from the driven ``dout``
AHB-Lite master         single, back-to-back and pipelined transfers of any size
protocol monitor        ``ahb_hreadyout``, ``ahb_hresp`` and ID reads in every cycle
scenario                the commands of one run and the checks of their results
======================  ==========================================================

1.2 Sampling
------------

The sample streams are driven and checked on the falling edge of
``dfe_clk``, and the AHB-Lite signals are driven a quarter period after the
rising edge of ``hclk`` and checked on its falling edge. ``dfe_rst_n`` and
``ahb_hresetn`` change a quarter period after a rising edge of their clock.
A value is therefore never read in the time step in which it changes,
because Verilator does not always order such a read as the scheduling
regions of the standard would. The bench drives
``ahb_hready`` from ``ahb_hreadyout``, as a bus with one slave does.

1.3 Reference equalizer
-----------------------

For every valid ``din`` sample the checker computes the output of interface
section 3.1 from the sample and those 4, 8 and 12 valid samples earlier in
the same lane (4k for tap k of the four), with the taps of the chain named by
the sample's slot. Samples
from before the last reset count as zero. The output must appear exactly 9
cycles later with the sample's slot. The checker holds the taps that the
chain's active bank should hold and, while an update, rollback or load is
pending, the set that should replace them. The first output of a frame
whose two candidate values differ decides which set the frame uses, and
every later output of that frame must match it. The frame and cycle of each
change are recorded, so a swap at the wrong boundary, a frame computed with
two sets or a set that never arrives is reported.

1.4 Observation loop
--------------------

Each chain's observation return is its own ``dout`` samples through a
four-tap complex filter, an integer delay and a fixed offset in cycles. For
the dout sample of chain c with chain index m (its count of samples since
reset)::

    v[m] = floor((S + 2^13) / 2^14) + n_c(m),
    S = sum over j = 0 .. 3 of g_j * d[m - D_c - j],

where d is the chain's dout, g_j are 18-bit complex integers, D_c is the
integer delay and n_c(m) is uniform noise within an amplitude A_c, from a
fixed hash of c and m mod 512. Each part of v is saturated to 14 bits. The
result is driven on ``obs`` a fixed offset after its dout sample, 6 cycles
in every run but correlate, which uses 2. The filter is a cubic Lagrange
interpolator for a delay of 1 + mu samples, scaled by a gain and turned by
an angle. The bench keeps the last 40 dout samples of each chain. The table
gives the ranges of the loop parameters.

==================  =========  ===============  ============  ===============  ==========
Runs                D_c        mu               Gain          Angle (degrees)  A_c (LSB)
==================  =========  ===============  ============  ===============  ==========
every other loop    0 to 5     -0.35 to +0.35   0.80 to 0.95  -25 to +25       2 or 3
correlate           0 to 30    -0.8, or -0.3    0.60 to 0.95  -170 to +170     0 to 3,500
                               to +0.3
banks, chain 10     1          +0.25            0.85          -20              800
quiet, chains 10    3 and 0    0                0             0                3,000
and 12, switched
loop
==================  =========  ===============  ============  ===============  ==========

A run can change a chain's loop and its noise, or the noise alone, at the
chain's next frame start on ``dout``, and the chain's transmit pattern at
its next frame start on ``din``.

A run can also hold off the return of one slot or of a whole lane. The
bench then drives ``obs_valid`` low in the cycles that would carry the held
samples, and the loop goes on computing them, so the return is in step
again when it is released.

Neither offset puts an observation sample of the captured slot in the cycle
before ``x[0]``, in any traffic pattern of the bench. The choice of ``o[0]``
in interface section 3.3 then does not depend on whether the lane compares
``obs`` at its port or after its input register. With an offset of 2
cycles, ``o[k]`` is the loop output of ``x[k]``, so a correlation peaks near
lag D_c + 1 + mu, and a loop with D_c = 0 and mu = -0.8 reaches lag 0.

The loop also accumulates, for each chain and frame, the error energy of
the observation against the transmit pattern::

    E = sum over the frame of |v[m] - x_in[m - A_c]|^2,

where A_c is the alignment that the model derives from the loop delay, the
DELAY setting and the centre tap.


2. Expected data
================

2.1 Reference model
-------------------

``model/system.py`` composes the unit models: the equalizer output of
``model/fir.py``, the window selection, frame counting and correlation of
``model/lane.py``, the accumulation of ``model/covacc.py`` and the solve and
store words of ``model/solver.py``. It adds the observation loop of section
1.4 and builds the cycle streams of a lane for the traffic of each run, from
which the lane model selects ``x`` and ``o`` exactly as the design must. The
transmit patterns repeat every 512 samples of a chain, so a frame of 2,048
samples holds one period of each chain and every capture of a chain sees the
same window while its taps are unchanged. Where a correlation window starts
at a change of pattern, the model runs the equalizer and the loop over the
actual sequence of both patterns. The model follows each run's commands in
order and carries the taps of each chain from one update to the next.

The files are regenerated by ``python3 model/system.py`` (about 15 s). Each
starts with a comment line naming its generator. The table lists them.

=====================  =========  =================================================
File                   Size       Content
=====================  =========  =================================================
``patterns.hex``       88 kB      19 transmit patterns of 512 samples: zero, one
                                  band-limited noise for each chain (50 to 80%
                                  occupancy, 900 to 1,400 rms per part), a
                                  full-scale tone and a tone of 6,000
``RUN.hex``            4 to 8 kB  for each run: traffic, loop offset, the loop,
                                  the alternate loop and the DELAY setting of
                                  each chain, then one record for each step
=====================  =========  =================================================

A record holds the command and chain, the result code and the expected
tap store words 0 to 2 of an update, the lag and peak of a correlation, or
the error energies before and after an update. A correlation record also
says whether the chain's pattern changes at the start of its window. A
command whose return is held off has a record with result 8. For a
correlation that record also gives the lag and peak that CORRELATION keeps
and the DELAY value that the bench writes first (section 4.7). In the
correlate run, records also mark where a chain's loop or pattern changes,
and the bench follows them in order. In the workload, revb and lanes runs a
pattern record names the chain's new pattern, and in the lanes run a
traffic record gives a lane one valid sample in N cycles. The bench takes
the records in order and fails when a record does not match the command it
issues. The lanes run has one file for each of its three cases
(``lanes_pause.hex``, ``lanes_slow.hex``, ``lanes_stop.hex``).

2.2 What is compared
--------------------

After each update the bench reads words 0 to 3 of the new set through the
tap store window and compares them with the record, word 3 with zero. The
taps of the record become the checker's pending set, so ``dout`` confirms
that the lane uses them from the expected frame on. For an aborted update
the bench reads both sets and compares them with their contents before the
update. A host set that the bench writes and loads becomes the pending set
in the same way. After each correlation the bench compares the lag and the
exact peak in CORRELATION, and the lag in DELAY, with the record. The CHAIN
register of the chain is compared after every command, a correlation
included.


3. Checks in every cycle
========================

The following checks run in every cycle of every run.

==============================  ===============================================================
Output                          Check
==============================  ===============================================================
``dout_valid``                  high exactly 9 cycles after each taken ``din`` sample, low
                                otherwise, never unknown once the first reset has acted, low
                                from the second ``dfe_clk`` edge of a reset
``dout_slot``, ``dout_data``    the sample's slot and the reference output while valid, zero
                                while invalid
``ahb_hreadyout``               high with OKAY when no data phase is open and from the second
                                edge of ``ahb_hresetn`` low, no wait state on ID and STATUS,
                                no data phase longer than 256 cycles
``ahb_hresp``                   ERROR only in the two-cycle form (first cycle with
                                ``ahb_hreadyout`` low, second with it high)
``ahb_hrdata``                  the ID value on every word read of ID, the expected value on
                                every read that the scenario checks
``ahb_irq``                     never unknown, high after each enabled event that a run waits
                                for, low within 12 cycles of the W1C clear of every set bit,
                                low while its enable is clear, high after a W1C of other bits
==============================  ===============================================================

The driver presents junk samples with ``din_valid`` and ``obs_valid`` high
during a ``dfe_clk`` reset and up to the third edge after its release, so a
lane that takes a sample before the fourth edge produces an output that the
checker reports.


4. Runs
=======

4.1 List of runs
----------------

Twelve runs are defined. The table gives their traffic and what each covers.

===========  =========  ===================================================  ============
Run          Traffic    Checks                                               Covers
===========  =========  ===================================================  ============
workload     full       correlation of chain 0, DELAY of the others          R2, R3,
                        written, sweep of all 16 chains with taps, swap      R4, R5
                        frames and update times, then 20 updates of
                        chain 0 placed across its boundary (section
                        4.9), figures of section 5
revb         1 idle     sweep of all 16 chains, update time 4,224 cycles,    R1, R2
             in 33      latency unchanged by idle cycles, chain 14 quiet
                        so that it aborts inside the sweep and the sweep
                        goes on, chain 2 without its return so that it
                        times out and the sweep goes on (section 4.7),
                        then a correlation of chain 0 and its 20 placed
                        updates (section 4.9)
slot         random     slot skipped in lane 1 and repeated in lane 2:       R1
             idles      sticky LANE_ERROR bits, IRQ lane error, outputs
                        under the reloaded counter, host loads of chains
                        4 and 11 that swap on the boundaries of the
                        reloaded counter, clear, then a load of chain 4
                        pending while lane 1 drops the slot-0 sample of
                        a boundary, which must swap one frame later
phase        full       5 degree, 0.2 sample loop on chain 6: taps bit for   R3, R4,
                        bit, error energy before and after equal to the      R5
                        model and at least 20 dB lower after, then
                        chains 9 and 10 of one lane updated in turn with
                        different signals and loops, taps bit for bit
tone         full       full-scale tone on chain 2 aborts with pivot (2),    R6
                        chain 3 updated, then a 6,000 tone aborts and the
                        first taps stay in use and in the store, then a
                        loop with a gain of 0.45 on chain 8 aborts with
                        range (3), since its centre tap lies above 2
rollback     full       rollback refused after reset and with no previous    R7, R12
                        set, rollbacks back to back from 2,500 cycles
                        after the capture to the swap all refused, one at
                        the swap, rollbacks accepted after two updates, a
                        second one refused while the first runs
resets       full       section 4.3                                          R8
quiet        full       chain 13 updated, then din zero with noise on obs    R11
                        aborts with no_signal (4), then an all-zero
                        observation aborts with no_signal, taps kept,
                        then open returns on chains 10 and 12 abort
                        with no_signal (section 4.8), then a
                        correlation and an update in lane 0 without
                        their return time out (section 4.7)
registers    full       section 4.4                                          R7, R8
correlate    1 idle     36 correlations, section 4.5                         R1
             in 33
banks        full       two noisy updates of chain 10, two host sets         R5
                        loaded into every chain, section 4.6
lanes        full,      a sweep with lane 1 lagging and lane 0 paused, a     R12
             one lane   sweep with lane 0 at one sample in three cycles,
             slow or    then a load waiting on a stopped lane while the
             stopped    other lanes update, and an update and a rollback
                        whose lane stops before the swap (section 4.10)
===========  =========  ===================================================  ============

Sign-off takes twelve runs at most, so the updates of chains 9 and 10,
once a run of their own, end the phase run with the same records.

4.2 Commands near their limits
------------------------------

Commands that start a capture or a swap are written while the lane is
between samples 128 and 1,023 of a frame, so the command takes effect at the
next frame boundary. The bench fails a run if a command write ends later
than sample 1,919. An update's capture starts at the next boundary and its
swap two boundaries later. In full and revision B traffic the bench drives
the four lanes in step, so their frames are aligned and a sweep's chain k in
the order of interface section 4.1 captures 2k frames after the first. Only
the lanes run sweeps with lanes whose frames are offset (section 4.10), and
only the placed updates of section 4.9 write a command near a boundary.

In the rollback run one rollback is written so that it reaches the engine
within a few cycles of the swap of an update. The interface allows either
outcome: refused while the engine is busy, or accepted after the swap. The
bench reads IRQ_STATUS to learn which one happened and then requires the
matching taps on ``dout`` and the matching CHAIN register, so the active
bit and the lane never disagree.

4.3 Resets
----------

The resets run covers each reset alone in mid-traffic, both together, and
each cycle of a register transfer between the clocks, in this order.

=====================================  ===================================================
Case                                   Checks
=====================================  ===================================================
``ahb_hresetn`` for 2 cycles in each   write of DELAY[9] whole or not at all, ID read in
of cycles 0 to 10 of a write, while    the first cycle after release with no wait state,
chain 1 updates                        update of chain 1 completes with the model's taps
``ahb_hresetn`` for 2 cycles in each   in 66 passes, a read of DELAY[3] or a write of
of cycles 0 to 10 of a write           DELAY[9] in the first cycle after release, its
                                       data, and the written value read back
``ahb_hresetn`` for 2 cycles in each   the 64-bit store word reads either the old or the
of cycles 0 to 10 of a high-half       new value, ID read in the first cycle after release
store write
``dfe_rst_n`` for 64 cycles during     ERROR for DELAY and COMMAND, OKAY for ID, STATUS
an update                              reads 0, ready time, first access after ready,
                                       all CHAIN registers zero, dropped update reports
                                       nothing
``dfe_rst_n`` at its minimum in each   OKAY if the write ended before the reset, ERROR if
of cycles 0 to 31 of a write           it ended more than 4 ``hclk`` cycles into it, ready
                                       time, first access after ready
both, at their minimum, in each of     random start (update, correlation, sweep or store
cycles 0 to 10 of a write              writes), release in either order, ID in the first
                                       cycle after ``ahb_hresetn`` rises, ERROR behind
                                       ``dfe_clk`` before ready, rollback refused in the
                                       first command, every CHAIN register and ENGINE
=====================================  ===================================================

The minimum length of ``dfe_rst_n`` is the larger of 16 ``dfe_clk`` cycles
and 4 ``hclk`` cycles, which is 16 cycles at 1.017 ns and 17 at 0.986 ns.
STATUS is read in every ``hclk`` cycle after a release, and every read whose
address phase comes more than 8 ``dfe_clk`` plus 4 ``hclk`` cycles after the
release must return ``dfe_ready`` set. That is the interface's 8 plus 3, with
one cycle for read data registered at the address phase. An acknowledge
launched before the reset still crosses a two-stage synchronizer, so OKAY is
accepted for a write that ends up to 4 ``hclk`` cycles into a ``dfe_clk``
reset.

4.4 Registers
-------------

The registers run reads every register after reset, writes and reads back
every writable field, and checks that unlisted offsets read 0 and ignore
writes. It checks ERROR for every size other than a word on both clock
domains, pipelined reads across both domains, W1C and the interrupt with
its enable, opcodes 0 and 7 ignored, load refused without a valid set and
after word 0 is rewritten, a host set written, read back and loaded, a
high-half write to the active set and a store write while the engine is busy
refused with ERROR and the store unchanged, a command while busy refused,
and a repeated slot cleared by the clear command.


4.5 Correlations
----------------

The correlate run checks the correlator of every lane. Its loops put the
peaks of 32 correlations on every lag from 0 to 31 once. Each lane meets
eight of the 16 positions of the lag sums (lags p and p + 16), four in each
half, and the size of the peak rises and falls from one correlation of a
lane to the next (376 to 2,048). A lag sum that is off by one shows only in
the peak value, which is why the peak moves over every lag. Revision B
traffic varies the number of cycles between the steps of the correlator.
The table gives the peak lags by lane, in the order of the run.

======  ================  ================
Lane    Set 1 peak lags   Set 2 peak lags
======  ================  ================
0       0, 17, 2, 19      4, 21, 6, 23
1       8, 25, 10, 27     12, 29, 14, 31
2       16, 1, 18, 3      20, 5, 22, 7
3       24, 9, 26, 11     28, 13, 30, 15
======  ================  ================

The loops change from set 1 to set 2 at each chain's frame start. Then
chains 5 and 13 are silenced (zero pattern, no noise), which ties every lag
at the largest peak of 2,048, so the smallest lag must be reported. The
next correlation in each of those lanes, of chains 6 and 14, starts at a
change of the chain's pattern, so a window opened before its boundary
would see the old pattern.

4.6 Coefficient banks
---------------------

The banks run first updates chain 10 twice through a loop with 800 LSB of
observation noise. The noise lets the last vectors of the window move the
solved taps, and the second update writes store set 0 and bank 0 through
the solver. The run then loads two host sets into every chain, chains 0 to
15 in turn, so every tap of both banks of every slot in every lane is
written. Each tap of a host set differs from the tap that it replaces and
from the other taps of the set. In the second round tap 1 takes any Q2.8
value, so its multipliers see every Booth digit. The ``dout`` checker
confirms each set from the frame in which it must take effect.


4.7 Time-outs
-------------

An update, a sweep's capture or a correlation whose observation return
never arrives must time out 16,384 ``dfe_clk`` cycles after the engine
sends its lane command. The quiet and revb runs hold off a return in
lane 0 for the cases below. Each held return is released only once the
write of the next command has ended, before that command's window opens.
A lane whose capture or correlation the time-out did not end would then
refuse the command, and the command would not complete.

The table lists the cases and their checks.

==================  =====  ===============================================================
Case                Run    Checks
==================  =====  ===============================================================
correlation of      quiet  chain 0 is correlated first, so the lane holds another chain's
chain 3, lane 0            lag and peak, and DELAY[3] is written with a value that no
returns nothing            correlation of the lane gives. After the time-out DELAY[3] and
                           CORRELATION[3] read as before, CHAIN[3] reads result 8 with its
                           other fields unchanged, IRQ_STATUS.aborted is set without done,
                           and LANE_ERROR holds only lane 0's overrun bit, since the
                           transmit signs ran far ahead of the return. After a clear, a
                           correlation of chain 3 gives the model's lag and peak, keeps
                           CHAIN[3] at result 8 and sets no error.
update of chain 1,  quiet  chain 1 is updated first, so a store set and its CHAIN fields
slot 1 of lane 0           are known. While the update waits, ENGINE.busy and CHAIN[1].busy
returns nothing            read 1 with the other fields unchanged. After the time-out
                           CHAIN[1] reads result 8 and busy 0 with the active and valid
                           bits unchanged, both store sets read as before, IRQ_STATUS.aborted
                           is set without done, LANE_ERROR reads 0, and ``dout`` of chain 1
                           keeps the old taps. The next update of chain 1 gives the model's
                           taps.
sweep, slot 2 of    revb   CHAIN[2] reads result 8, IRQ_STATUS.aborted is set for it and
lane 0 returns             done is not, and the sweep goes on. The next chain captures at
nothing                    the first frame boundary after the time-out, the later ones
                           every second frame, each with its update time of 4,224 cycles.
==================  =====  ===============================================================

In the two quiet-run cases ENGINE is read without a pause from 400 cycles
before the time-out until it reads 0. The lane command goes out after the
COMMAND write begins and within a few cycles of its end. ENGINE.busy must
therefore read 1 in every read that ends within 16,384 cycles of the start
of the write, and 0 in every read that begins more than 16,384 + 32 cycles
after its end. The 32 cycles cover the lane command, the abort, the end of
the command and the register crossing.


4.8 Open returns
----------------

The quiet run switches the loops of chains 10 and 12 to a gain of 0 with
3,000 LSB of noise, as a return path that is open, and then updates each
chain. The solved taps are small, so each update must abort with
no_signal (4) by the centre-tap check of *TXEQ tap solver: number formats
and steps*, section 3.4. The two chains were chosen because exactly one
part of each centre tap is negative, and ``|hr| + |hi|`` must be formed
from the magnitude of each part. A tap with both parts of one sign does not
show whether it is. The table gives the centre taps that the model solves
before the check, in units of 1/256.

=====  ====  ====
Chain  hr    hi
=====  ====  ====
10     0     -3
12     -3    3
=====  ====  ====

Both store sets of the chain are read before the update. After the abort
they must read the same, CHAIN must show result 4 with no valid set, and
``dout`` must keep the taps in use.

The generator of the expected results (``model/system.py``) stops with an
error when the quiet run no longer reaches this case: when either chain's
update is not the no_signal abort, when a centre tap does not have exactly
one negative part, or when the two chains do not give one tap with only the
real part negative and one with only the imaginary part negative. The
committed cases come out unchanged from it. Given chains (10, 10), (10, 11)
or (9, 12) in a copy, it stopped on each; chain 11's centre tap is (0, 6)
and chain 9's (-4, -3).


4.9 Update time from the command
--------------------------------

The host sees an update run from its COMMAND write to the first output
computed with the new taps. The write ends at the rising edge of ``hclk`` at
which ``ahb_hreadyout`` is sampled high in its data phase. The bench counts
from the ``dfe_clk`` cycle that holds this edge (the number of rising edges
of ``dfe_clk`` up to and including it) to the cycle in which the chain's
first output with the new taps is on ``dout``.

The ``dfe_clk`` side carries out a write before it acknowledges it, and the
acknowledge passes two ``hclk`` stages and one more register before the
write ends. The engine therefore takes the update more than three ``hclk``
periods before the write ends, at least L = floor(3 T_hclk / T_dfe) cycles
before the write's cycle (11 at revision A's period, 12 at revision B's).
Its lane command follows 2 cycles later (interface section 4.1), and the
capture starts at the first boundary sample on ``dout`` from two cycles
after the lane command (interface section 3.3). With boundaries F cycles
apart and s cycles from the boundary sample to the chain's first sample,
the new taps reach ``dout`` two frames after that sample, which bounds the
time from the command to 3F + s + 3 - L cycles (specification section 6.2).
For chain 0 (s = 0) at revision A's period that is 6,136 cycles in
revision A traffic and 6,328 in revision B traffic. The bench accepts a
capture at any boundary on ``dout`` from the write's first cycle to the
first boundary from 4 cycles after the write's end.

After its sweep, the workload run updates chain 0 twenty-six times, and the
revb run does the same after a correlation of chain 0. In the first twenty
updates each COMMAND write is placed so that it ends k valid samples of
lane 0 before the lane's boundary sample enters ``din``, for k from 48 down
to -28 in steps of 4. The length of a write is first taken from four writes
of the ignored opcode 0 and then from each update. The write starts in the
``hclk`` cycle whose expected end lies nearest, so the k reached can differ
from the aim by about one ``hclk`` cycle, and the bench prints the k
reached. These writes end at whatever phase ``hclk`` has against
``dfe_clk`` at that point.

The last six updates are placed in single cycles across the point where the
capture first misses the boundary, ending 16 to 21 cycles after the boundary
sample enters ``din``. Each write is made to end 50 ps before a rising edge
of ``dfe_clk``, where the engine takes it exactly L cycles before the end,
so the first miss comes at 6 + L cycles (17 at revision A's period) and
takes the longest time that the design can give for that chain. To place the end, the bench stretches one
low half of ``hclk`` by up to one period before the write's address phase,
which moves the phase of ``hclk`` against ``dfe_clk`` as the asynchronous
clocks allow. A register write that ends there has four wait states. The
bench prints the cycle reached and the time from the end to the next edge.

The chain's pattern alternates between its own and pattern 12 from one
update to the next. It changes once the window of the update before is in,
so that every set differs from the one it replaces and its swap shows on
``dout``.

Each placed update must be accepted and set IRQ_STATUS.done, write the
model's taps into the store, start its capture between the two limits above,
swap exactly two frames after ``x[0]`` (4,096 cycles in revision A traffic,
4,224 in revision B traffic) and stay within 3F + s + 3 - L cycles of the
write's end. The largest time from the write's end is the figure
``update_cycles`` of section 5. The run does not fail on the figure.


4.10 Lanes that lag, pause, run slow or stop
--------------------------------------------

A chain whose taps are in its lane waits for the lane's next boundary sample
before it swaps. The lanes run checks that this wait holds only the chain's
own requests, while the engine and the chains of the other lanes go on. It
runs three cases, each from a reset of the ``dfe_clk`` domain and with its
own case file, in the order below. ``+part=pause``, ``+part=slow`` or
``+part=stop`` runs one case alone.

In the sweeps of this run the bench places each chain's capture from the
observation samples that it drives itself. With ``o[D+511]`` of one chain's
window on ``obs`` in cycle e, that capture completes a few cycles later, the
engine puts the next chain's capture command on its lane 152 to 155 cycles
after that (interface section 4.1), and the next window opens at the first
boundary on ``dout`` from two cycles after the command, 156 to 163 cycles
after e. A boundary of the next lane between 150 and 170 cycles after e may
be taken or missed. Any other boundary fixes the frame of ``x[0]``. Each
chain must then swap exactly two frames of its own lane after ``x[0]``.
After every swap the bench reads IRQ_STATUS.done, CHAIN and the store words,
and every chain of the sweep that still waits for its swap must read
CHAIN.busy 1. A capture held back by the engine shows as a swap one frame
late.

The table lists the cases and their checks.

=====  =================================================  ==========================================================
Case   Traffic                                            Checks
=====  =================================================  ==========================================================
pause  full, lane 1 without a sample for its first 262    sweep of all 16 chains. Chain 0 waits 2,949 cycles longer
       cycles, lane 0 without a sample for 3 us (2,949    for its swap, while chain 4 (lane 1), whose capture
       cycles) once chain 0's windows are in              follows by less than two frames, must swap at lane 1's
                                                          second boundary after its ``x[0]`` and before chain 0
slow   full, lane 0 one valid sample in three cycles      sweep of all 16 chains. Each chain of lane 0 waits for a
       from the start (frames of 6,144 cycles)            boundary of the slow lane while the chains of the other
                                                          lanes swap at their own second boundary. Chains 2 and 3
                                                          abort with no_signal (4) as the model gives, since at
                                                          this rate ``o[0]`` lies one sample later against ``x[0]``
                                                          than in the full traffic from which DELAY was set
stop   full, lane 0 stopped in mid-frame, later lane 1    section 4.10.1
=====  =================================================  ==========================================================

4.10.1 Stopped lanes
^^^^^^^^^^^^^^^^^^^^

The host writes words 0 to 3 of set 1 of chain 2. Lane 0 then stops between
samples 128 and 1,023 of a frame, and a load of chain 2 is written. The load
is accepted, ENGINE.busy reads 0 within 1,000 cycles, CHAIN[2] reads busy 1
with set 1 valid and result 0, and IRQ_STATUS reads 0. An update, a
rollback and a load of chain 2 and a sweep are each refused, with
IRQ_STATUS.refused alone and CHAIN[2] unchanged. A high-half store write to
chain 2 ends with ERROR and leaves the set as it was, and one to the
inactive set of chain 6 ends with OKAY and is read back. A correlation of
chain 2 is then refused in the same way, and ENGINE.busy reads 0 after it.

The bench then writes an update of chains 5, 9, 13, 6, 10, 14, 7, 11, 15 and
4 in turn, one COMMAND write every 5,000 cycles, so 45,000 cycles pass
between the first and the last write. That is more than twice the capture
time-out of 16,384 cycles. Each update is written while the one before
still waits for its swap. Each must be accepted, set IRQ_STATUS.done, give
the model's store words and CHAIN register, and swap two frames after its
``x[0]``. Chain 2 must still read busy, and IRQ_STATUS 0, after the last
one. An accepted correlation would have timed out by then and cleared
CHAIN[2].busy, so once 16,416 cycles have passed since the correlation, a
high-half write of word 0 of chain 2's set 1 must still end with ERROR and
leave the set as it was. Lane 0 then resumes, and the load must end at its
next boundary sample with result loaded (6), set 1 active and valid, the
host's words in the store and its taps on ``dout``.

Next, chain 5 is updated on another pattern, so that its second set differs
from its first. Once ENGINE.busy reads 0, which is when the solver has
loaded the taps into lane 1 and requested the swap (about 2,600 cycles after
``x[0]``, before lane 1's second boundary), lane 1 stops. CHAIN[5] must read
busy, an update of chain 9 in lane 2 must complete, and after lane 1
resumes chain 5 must swap at its second boundary after ``x[0]``. A rollback
of chain 5 is then stopped in the same place, while chain 15 in lane 3 is
updated, and must swap at lane 1's next boundary with result rolled_back
(5).


5. Figures
==========

The workload run prints the figures that the sign-off goals read, and the
revb run prints the latency and update figures for revision B traffic. The
table defines them.

==============================  ================================================  ============
Figure                          Definition                                        Goal
==============================  ================================================  ============
``samples_per_cycle``           valid ``dout`` samples per lane and cycle from    >= 1.0
                                the sweep command to its last result
``latency_cycles``              largest ``din`` to ``dout`` latency seen          <= 10
``latency_spread_cycles``       largest minus smallest latency over the run       0
``update_cycles``               largest time over the placed updates of           <= 6,000
                                section 4.9 from the end of the COMMAND write to
                                the chain's first output with the new taps
==============================  ================================================  ============

The time from the command is longest when the write ends just too late for
the capture to take the next boundary. The capture then waits a frame and
the update takes two more, so ``update_cycles`` lies above its goal in both
revisions (section 6) and stands as a miss in the sign-off configuration's
pending list. The runs do not fail on it. Every update is still required to
swap exactly two frames of its lane after ``x[0]``, and the workload and revb
runs print the largest such time as a line of text.


6. Results
==========

The results below are from the sign-off bench check on the RTL with the
engine time-out (Verilator 5.046, one thread for each run). Every run
passed. The workload run gave 1.0000 samples per cycle, a latency of 9
cycles with no spread and an update time of 4,096 cycles, then counted from
``x[0]``. The revb run gave
a latency of 9 cycles with no spread and 4,224 update cycles. The twelve
runs took 6.3 s of wall time together, against a budget of 40 s, and the
whole check with its build 57 s. The table gives each run's simulated and
wall time.

===========  ================  =============
Run          Simulated time    Wall time
===========  ================  =============
workload     78 us             0.66 s
revb         84 us             0.72 s
slot         17 us             0.14 s
phase        13 us             0.14 s
chains       15 us             0.14 s
tone         28 us             0.24 s
rollback     26 us             0.22 s
resets       54 us             0.45 s
quiet        86 us             0.75 s
registers    18 us             0.15 s
correlate    241 us            2.01 s
banks        81 us             0.70 s
===========  ================  =============

In both time-outs of the quiet run, ENGINE.busy read 1 up to 16,413 and
16,417 cycles after the start of the COMMAND write and 0 from 16,385 and
16,390 cycles after its end. Both lie inside the bounds of section 4.7.

The open-return case of section 4.8 was added later, and the twelve runs
were then repeated on the RTL as it stands and on a copy whose centre-tap
check forms the magnitude of each part in 10 bits. On the RTL the quiet run
fails and the other eleven pass. The check there widens each part to 11 bits
before it negates it, so a negative part counts as 1,024 plus its magnitude
and a centre tap with exactly one negative part never falls below 32. The
update of chain 10 therefore swaps in its small taps, and the first report
is ``dout`` of chain 10 in frame 15 with no new set pending. On the copy
every run passed. The quiet run took 98 us of simulated time, and its
time-outs read ENGINE.busy 1 up to 16,413 and 16,397 cycles after the start
of the COMMAND write and 0 from 16,385 and 16,370 cycles after its end.

Each kind of check was seen to fail on a bad input: a changed word in a copy
of the case files, a changed expectation in a scratch copy of the bench, or
a fault placed in a scratch build of the design, at its ports or as one of
the mutants of section 7. The table lists the faults and the first check
that reported each.

=================================================  ==========  ================================
Fault                                              Run         First report
=================================================  ==========  ================================
one tap of chain 0's expected set changed          workload    ``dout`` of chain 0, frame 7
expected correlation lag plus one                  workload    CORRELATION[0]
expected correlation peak minus two                workload    CORRELATION[0]
expected error energy plus one                     phase       error energy against the model
pivot (2) expected as range (3)                    tone        CHAIN[2]
no_signal (4) expected as pivot (2)                quiet       CHAIN[13]
one loop tap of chain 10 changed                   chains      ``dout`` of chain 10
update count of the second update changed          rollback    store word 2 of chain 5
one ``dout`` bit inverted once                     workload    ``dout`` of chain 7
lane 2 output delayed one cycle                    chains      output missing after 9 cycles
slot driven while ``dout_valid`` is low            slot        stream not zero while invalid
ERROR response of one cycle                        registers   protocol monitor
wait state during ``ahb_hresetn``                  resets      protocol monitor
``ahb_irq`` held low                               tone        no interrupt
first transfer after ``ahb_hresetn`` lost          resets      ID read
rollback written as opcode 0                       rollback    refused not reported
DELAY written with bit 0 inverted                  phase       ``dout`` of chain 6
``STATUS.dfe_ready`` reported late                 registers   STATUS poll
every ERROR turned into OKAY                       registers   sub-word write
result code expected as updated after correlation  correlate   CHAIN[0]
expected DELAY[3] changed                          resets      first read after ``ahb_hresetn``
bit 3 of the sums of lags 1 and 17 toggled         correlate   CORRELATION[1]
peak search in another order of lags               correlate   CORRELATION[5], silent chain
stale lag sum taken into the peak search           correlate   CORRELATION[1]
correlation window opened by the command           correlate   CORRELATION[6]
swap taken at the first sample of a frame          slot        ``dout`` of chain 4
tap 0 of bank 0 of slot 0 never written            banks       ``dout`` of chain 0
accumulation ended four vectors early              banks       ``dout`` of chain 10
one partial product bit of tap 1 lost in lane 0    banks       ``dout`` of chain 1
top without the engine time-out (before R15)       quiet       ENGINE.busy still 1 16,444
                                                               cycles after the command
top without the engine time-out (before R15)       revb        no interrupt for chain 2
range (3) of chain 8 expected as no_signal (4)     tone        CHAIN[8]
time-out bound of the bench raised by 100 cycles   quiet       ENGINE.busy fell before the
                                                               time-out
top before the repair of the swap wait             lanes       ``dout`` of chain 4 one frame
                                                               late
engine command delayed by 40 cycles                workload    ``dout`` of chain 0 one frame
                                                               late, 6,171 cycles after the
                                                               COMMAND write (limit 6,147)
bound of the placed updates lowered by 10 cycles   workload    6,133 cycles after the COMMAND
                                                               write (limit 6,126)
correlation of a waiting chain taken (register      lanes       IRQ_STATUS without refused
file before the correlation refusal)                           after the correlation of the
                                                               waiting chain
=================================================  ==========  ================================

The chains run named in the table has since become the end of the phase run.

The lanes run and the placed updates of section 4.9 were added with the
repair of the solver's swap wait, and the twelve runs were then run one at a
time from a bench built by the recipe of ``make bench`` (Verilator 5.046,
``-O1``), on the RTL with the repair. Every run passed. The table gives
each run's simulated and wall time, the wall times on a machine shared with
a layout run. Together the runs took 10.5 s.

===========  ================  =============
Run          Simulated time    Wall time
===========  ================  =============
workload     217 us            2.02 s
revb         235 us            1.73 s
slot         17 us             0.13 s
phase        26 us             0.20 s
tone         28 us             0.22 s
rollback     26 us             0.20 s
resets       54 us             0.41 s
quiet        98 us             0.79 s
registers    18 us             0.14 s
correlate    241 us            1.95 s
banks        81 us             0.78 s
lanes        235 us            1.88 s
===========  ================  =============

The lanes run's cases alone took 63 us (pause), 88 us (slow) and 84 us
(stop) of simulated time. The same bench was also built, with ``-O0``, on
the RTL before the repair, which differs in the solver, the register file
and the top. There the lanes run failed in every case, and the workload and
revb runs passed, since their placed updates do not depend on the swap
wait. The table gives the first reports of each case before the repair.

=====  ==================================================================
Case   First reports before the repair
=====  ==================================================================
pause  chain 4's new taps on ``dout`` in frame 6 of lane 1, expected 5,
       and chain 4 not swapped before chain 0
slow   chain 4's new taps in frame 12, expected 11, and chain 5's in frame
       21, expected 20
stop   ENGINE.busy still 1 1,000 cycles after the load into the stopped
       lane, a store write to chain 6 refused, then no update of the other
       lanes reaching ``dout``
=====  ==================================================================

The stop case's correlation of the waiting chain was added with the
register file's refusal of it. On a bench whose register file lacks the
refusal, the stop case fails first on IRQ_STATUS without refused after the
correlation, and then on CHAIN[2] after the time-out (busy 0 and result
timed_out), a host write to the pending set ending with OKAY, and CHAIN[2]
after the swap with its new set active but not valid. On the RTL with the
refusal all twelve runs pass, and the stop case still takes 84 us.

The placed updates gave the times below in the sign-off bench check, in
cycles from the end of the COMMAND write to the first output with the new
taps. In the first twenty, a capture took its boundary up to k = -16 (-15
in revision B traffic) and missed it from k = -20 on, at the phases that
these writes met. The six writes placed 50 ps before an edge missed from
17 cycles after the boundary on, and the first miss gave the largest times,
6,136 cycles in revision A traffic and 6,328 in revision B traffic. These
are the figure ``update_cycles``, and they equal the bound 3F + s + 3 - L
for chain 0 at revision A's period. With the six updates the workload run
took 267 us of simulated time (3.8 s) and the revb run 286 us (3.0 s), and
the twelve runs took 18.8 s together. Every update swapped exactly two frames
after its ``x[0]``. The workload and revb runs at the revision B period of
0.986 ns, built outside sign-off, gave 6,135 and 6,327, the bound at that
period (L = 12), with the first miss at 18 cycles.

=====  ==========  ==========  ==========  ==========
k      Rev. A k    Rev. A      Rev. B k    Rev. B
aimed  reached     cycles      reached     cycles
=====  ==========  ==========  ==========  ==========
   48          50       4,155          46       4,281
   44          47       4,152          42       4,277
   40          39       4,144          38       4,273
   36          36       4,141          38       4,273
   32          32       4,137          33       4,268
   28          29       4,134          26       4,260
   24          25       4,130          22       4,256
   20          18       4,123          22       4,256
   16          14       4,119          14       4,248
   12          11       4,116           9       4,243
    8           7       4,112           5       4,239
    4           4       4,109           5       4,239
    0           1       4,106           1       4,235
   -4          -3       4,102          -3       4,230
   -8          -6       4,099          -7       4,226
  -12         -11       4,094         -11       4,222
  -16         -16       4,089         -15       4,218
  -20         -20       6,133         -20       6,325
  -24         -25       6,128         -24       6,321
  -28         -30       6,123         -28       6,317
=====  ==========  ==========  ==========  ==========

The six writes placed in single cycles are given below by the cycles from
the boundary sample on ``din`` to the end of the write, which every write
reached as aimed.

======  ==========  ==========
Cycles  Rev. A      Rev. B
after   cycles      cycles
======  ==========  ==========
    16       4,089       4,217
    17       6,136       6,328
    18       6,135       6,327
    19       6,134       6,326
    20       6,133       6,325
    21       6,132       6,324
======  ==========  ==========

The following are not checked. Scan is held off, and ``scan_out`` is not
compared. The reset values of DELAY, CORRELATION and IRQ_ENABLE are not
read, and whether the update count restarts after a reset is not tested. A
low-half write to the active set may end with OKAY or ERROR, because it only
fills the staging register and the interface does not say. The lanes run
does not drive a lane at one sample in six cycles, which would add about
125 us to its 235 us. The time from the command is measured for chain 0
only, at the write positions of section 4.9, so the terms s = 1 to 4 of the
bound and the least time of a write that catches its boundary are not
reached by any run.


7. Mutants
==========

At each level the sign-off mutants check draws 30 mutants over all modules
and 20 more in control logic. The lane's are drawn from its RTL and placed
in all four copies inside the top, and the top's are drawn from the whole
design, each in one instance. The table gives the catch counts of the
earlier bench, on the RTL with the lane's abort but without the engine
time-out, and of the bench with the time-out cases of section 4.7 and the
range abort of the tone run, on the RTL with the engine time-out. The two
lane mutants that the time-out cases add are the abort decode of
``cmd_op``, stuck at 0 and with its constant changed. The top's draw moved
with the accumulator's changes, and its survivors are the same in kind.

=======  =======  ========  ========  ========
Level    Draw     Bar       Before    After
=======  =======  ========  ========  ========
lane     all      26 of 30  27        28
lane     control  14 of 20  17        18
top      all      26 of 30  27        27
top      control  14 of 20  17        17
=======  =======  ========  ========  ========

Each mutant that still survives was run through all twelve runs, which all
passed, and none can change a port of ``txeq_top`` under the inputs that the
interface allows. The reasons below follow from the RTL and are not
equivalence proofs. The table gives the reason for each.

=========  ==========================================  ======================================================
Mutant     Change                                      Reason it is not seen
=========  ==========================================  ======================================================
lane 5     clock of the gate of slot 2, bank 1,        the word is written half a cycle early, into the
           tap 2 inverted                              inactive bank, which is not read before the next swap,
                                                       and the top writes no tap of a slot between its swap
                                                       request and the swap
lane 29    reset value of the transmit count 256       the count is cleared when a capture is accepted, and
                                                       the accumulator reads it only after it sees the
                                                       capture busy
lane 103   best magnitude of the upper half            the magnitude pipeline is idle in every cycle in which
           updated in the cycle of a command           a command can be accepted, so the update never happens
lane 109   lag and peak loaded in every cycle but      the search has settled before the result cycle, so
           the result cycle                            ``sts_cor_lag`` and ``sts_cor_peak`` are right with
                                                       ``sts_cor_done``, and the top reads them only then
top 3, 96  reset of the accumulator's head unit        the register is loaded again in every cycle, and its
           register lost or inverted                   value is used only with write flags that reset
top 12     request wait of three ``hclk`` cycles       the ``dfe_clk`` side arms only after it sees the
           after ``ahb_hresetn`` dropped               request low, and the shortest legal ``ahb_hresetn``
                                                       (8 ns) holds it low far longer than the three
                                                       ``dfe_clk`` cycles that this takes
top 32     transmit count of lane 0 raised in every    the accumulator is held back for a while but still has
           cycle without a post                        the taps ready before their swap, and the capture ends
                                                       up to 256 cycles late, which no later command of the
                                                       lane meets, since commands do not overlap
top 93     search flag of lane 3 not cleared at the    the search counter has stopped, the clock gate closes
           result                                      after done, and the next command clears the flag
top 101    chain register of the accumulator moved     the register is loaded again by the next command
           after the last chain                        before any use
=========  ==========================================  ======================================================


8. Coverage
===========

The sign-off coverage check runs all twelve runs on the RTL and counts
lines and branches, each module once for all its instances. Code that no
input can reach is left out with a written reason in the sign-off
configuration of each level. The table gives the figures on the RTL with
the engine time-out. The top's sign-off in run 017 (commit 27823b8, the
RTL with the centre-tap fix and the quiet run's open returns) gave the same
figures, with 27 of 30 mutants caught (17 of 20 in control logic).

=======  ======================  ======================  ===============
Level    Lines                   Branches                Points left out
=======  ======================  ======================  ===============
lane     382 of 382, 100%        114 of 114, 100%        2
top      1,580 of 1,580, 100%    627 of 630, 99.5%       13
=======  ======================  ======================  ===============

The points left out are listed below.

====================  ==================================================================
Module                Reason no input reaches it
====================  ==================================================================
``txeq_capture``      the writer's gated clock runs only while the capture is busy, on a
                      start or in reset, and a start while idle is accepted, so the last
                      else of its control needs ``scan_en`` high
``txeq_ahb``          the default of the slave's state, an unused code
``txeq_covacc``       the default of the sequence state, an unused code
``txeq_covacc``       the slot layout's returns for slots of 2 * TAPS and above, which
                      serve five and six taps only
``txeq_covacc``       the wait for an idle correlator, since each correlation ends with
                      its done pulse, in whose cycle busy falls, or with an abort whose
                      end the engine waits for
``txeq_regs``         a request withdrawn in the cycle after it is taken, since
                      ``host_req`` stays high for at least one ``hclk`` cycle, about four
                      ``dfe_clk`` cycles
====================  ==================================================================

Three branches are not reached. Two are the stalls of the solver's queue in
its two convert states. A convert step reads only row k, which no step in
flight writes, and the divider's wait empties the queue before the first
one, so these stalls never happen. Both lines read ``if (take) begin``, like
four reached ones, so no exclusion can name them alone. The third, the
accumulator's wait in CAP_SETUP, waits while both covariance banks are
full. Before the repair of the swap wait the solver held a chain until its
swap, and a sweep reached it when a lane's ``din`` stopped for four frames.
The solver now hands the taps to the lane and takes the next job, so no run
fills both banks, although the lanes run pauses and slows a lane's ``din``
in its sweeps. Coverage has not been measured again since the repair.

