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
at 250 us.

The parts of the bench are listed below.

======================  ==========================================================
Part                    Function
======================  ==========================================================
clocks                  ``dfe_clk`` at ``+period_ns``, ``hclk`` at 4.0 ns starting
                        1.371 ns later, so the two never keep a fixed phase
sample driver           ``din`` of each lane from the transmit patterns, with full,
                        revision B or random idle cycles, and slot events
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
A value is therefore never read in the time step in which it changes, which
Verilator does not order by the standard's regions. The bench drives
``ahb_hready`` from ``ahb_hreadyout``, as a bus with one slave does.

1.3 Reference equalizer
-----------------------

For every valid ``din`` sample the checker computes the output of interface
section 3.1 from the samples 4, 8, 12 and 16 valid samples earlier in the
same lane, with the taps of the chain named by the sample's slot. Samples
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
reset),

    v[m] = floor((S + 2^13) / 2^14) + n_c(m),
    S = sum over j = 0 .. 3 of g_j * d[m - D_c - j],

where d is the chain's dout, g_j are 18-bit complex integers, D_c is the
integer delay (0 to 5 samples) and n_c(m) is noise of a few LSBs from a
fixed hash of c and m mod 512. Each part of v is saturated to 14 bits. The
result is driven on ``obs`` 6 cycles after its dout sample. The filter is a
cubic Lagrange interpolator for a delay of 1 + mu samples (mu from -0.35 to
+0.35), scaled by a gain of 0.80 to 0.95 and turned by up to 25 degrees.

The offset of 6 cycles puts no observation sample of the captured slot in
the cycle before ``x[0]`` in either traffic pattern. The choice of ``o[0]``
in interface section 3.3 then does not depend on whether the lane compares
``obs`` at its port or after its input register.

The loop also accumulates, for each chain and frame, the error energy
sum |v[m] - x_in[m - A_c]|^2 against the transmit pattern, where A_c is the
alignment that the model derives from the loop delay, the DELAY setting and
the centre tap.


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
same window while its taps are unchanged. The model follows each run's
commands in order and carries the taps of each chain from one update to the
next.

The files are regenerated by ``python3 model/system.py`` (about 20 s). Each
starts with a comment line naming its generator. The table lists them.

=====================  =======  =================================================
File                   Size     Content
=====================  =======  =================================================
``patterns.hex``       88 kB    19 transmit patterns of 512 samples: zero, one
                                band-limited noise for each chain (50 to 80%
                                occupancy, 900 to 1,400 rms per part), a
                                full-scale tone and a tone of 6,000
``RUN.hex``            3 kB     for each run: traffic, loop offset, the loop
                                and DELAY setting of each chain, then one
                                record for each command
=====================  =======  =================================================

A record holds the command and chain, the result code and the expected
tap store words 0 to 2 of an update, the lag and peak of a correlation, or
the error energies before and after an update. The bench takes the records
in order and fails when a record does not match the command it issues.

2.2 What is compared
--------------------

After each update the bench reads words 0 to 3 of the new set through the
tap store window and compares them with the record, word 3 with zero. The
taps of the record become the checker's pending set, so ``dout`` confirms
that the lane uses them from the expected frame on. For an aborted update
the bench reads both sets and compares them with their contents before the
update. The CHAIN register of the chain is compared after every command.


3. Checks in every cycle
========================

The following checks run in every cycle of every run.

===========================  ===============================================================
Output                       Check
===========================  ===============================================================
``dout_valid``               high exactly 9 cycles after each taken ``din`` sample, low
                             otherwise, never unknown once the first reset has acted, low
                             from the second ``dfe_clk`` edge of a reset
``dout_slot``, ``dout_data``  the sample's slot and the reference output while valid, zero
                             while invalid
``ahb_hreadyout``            high with OKAY when no data phase is open and from the second
                             edge of ``ahb_hresetn`` low, no wait state on ID and STATUS,
                             no data phase longer than 256 cycles
``ahb_hresp``                ERROR only in the two-cycle form (first cycle with
                             ``ahb_hreadyout`` low, second with it high)
``ahb_hrdata``               the ID value on every word read of ID, the expected value on
                             every read that the scenario checks
``ahb_irq``                  never unknown, high within 12 ``hclk`` cycles of an enabled
                             event, low within 12 cycles of its W1C clear, low while
                             its enable is clear
===========================  ===============================================================

The driver presents junk samples with ``din_valid`` and ``obs_valid`` high
during a ``dfe_clk`` reset and up to the third edge after its release, so a
lane that takes a sample before the fourth edge produces an output that the
checker reports.


4. Runs
=======

4.1 List of runs
----------------

Ten runs are defined. The table gives their traffic and what each covers.

===========  =========  ===================================================  ============
Run          Traffic    Checks                                               Covers
===========  =========  ===================================================  ============
workload     full       correlation of chain 0, DELAY of the others          R2, R3,
                        written, sweep of all 16 chains with taps, swap      R4, R5
                        frames and update times, figures of section 5
revb         1 idle     sweep of all 16 chains, update time 4,224 cycles,    R1, R2
             in 33      latency unchanged by idle cycles, chain 14 quiet
                        so that it aborts inside the sweep and the sweep
                        goes on
slot         random     slot skipped in lane 1 and repeated in lane 2:       R1
             idles      sticky LANE_ERROR bits, IRQ lane error, outputs
                        under the reloaded counter, host loads of chains
                        4 and 11 that swap on the boundaries of the
                        reloaded counter, clear
phase        full       5 degree, 0.2 sample loop on chain 6: taps bit for   R3, R4
                        bit, error energy before and after equal to the
                        model and at least 20 dB lower after
chains       full       chains 9 and 10 of one lane updated in turn with     R5
                        different signals and loops, taps bit for bit
tone         full       full-scale tone on chain 2 aborts with pivot (2);    R6
                        chain 3 updated, then a 6,000 tone aborts and the
                        first taps stay in use and in the store
rollback     full       rollback refused after reset and with no previous    R7, R12
                        set, 51 rollbacks refused from 2,500 cycles after
                        the capture to the swap, one at the swap, rollbacks
                        accepted after two updates, a second one refused
                        while the first runs
resets       full       section 4.3                                          R8
quiet        full       chain 13 updated, then din zero with noise on obs    R11
                        aborts with no_signal (4), then an all-zero
                        observation aborts with no_signal, taps kept
registers    full       section 4.4                                          R7, R8
===========  =========  ===================================================  ============

4.2 Commands near their limits
------------------------------

Commands that start a capture or a swap are written while the lane is
between samples 128 and 1,023 of a frame, so the command takes effect at the
next frame boundary. The bench fails a run if a command write ends later
than sample 1,919. An update's capture starts at the next boundary, its
swap two boundaries later, and a sweep's chain k in the order of interface
section 4.1 captures 2k frames after the first.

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
``update_cycles``               largest time over the chains from ``x[0]`` of a   <= 6,000
                                capture to the chain's first output with the
                                new taps
==============================  ================================================  ============


6. Results
==========

The results below are from the bench built by Verilator 5.046 on the RTL
and run on one thread. The figures of the workload run were 1.0000 samples
per cycle, latency 9, spread 0 and 4,096 update cycles. The revb run gave
latency 9, spread 0 and 4,224 update cycles.

===========  ================  =============
Run          Simulated time    Wall time
===========  ================  =============
workload     78 us             1.4 s
revb         74 us             1.7 s
slot         14 us             0.3 s
phase        13 us             0.3 s
chains       15 us             0.3 s
tone         23 us             0.5 s
rollback     26 us             0.5 s
resets       55 us             1.2 s
quiet        25 us             0.4 s
registers    18 us             0.4 s
===========  ================  =============

Each kind of check was shown to fail on a bad input: corrupted expected
words and lags in copies of the case files, and faults placed at the ports
of the design in a scratch build (an output bit flipped once, one lane
delayed a cycle, a slot driven while invalid, a one-cycle ERROR, a wait
state in reset, the interrupt held low, the first transfer after reset
dropped, a rollback turned into an ignored opcode, DELAY written wrongly,
and ready reported late).

The following are not checked. Scan is held off, and ``scan_out`` is not
compared. The result code of a chain after a correlation, the reset values
of DELAY, CORRELATION, IRQ_ENABLE and IRQ_STATUS, and whether the update
count restarts after a reset are not defined by the interface and are not
tested. A low-half write to the active set may end with OKAY or ERROR,
because it only fills the staging register and the interface does not say.
