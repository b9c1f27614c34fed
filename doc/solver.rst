.. ============================================================================
.. solver.rst : number formats and algorithm of the tap solver
.. ============================================================================

=========================================
TXEQ tap solver: number formats and steps
=========================================


1. Design
=========

The solver (``txeq_solver``) reads one covariance bank, solves ``R h = p``
for the chain's ``TAPS`` taps, writes the taps into the tap store and loads
them into the lane. R is factored as ``R = U^H D U``, with U unit upper
triangular and D real and diagonal, so no square root is taken. The vector p
is carried as one more column of R. The forward substitution and the
division by D therefore happen inside the factorization, and only the back
substitution follows it.

The datapath has one multiply-accumulate pipeline, built around a 26 x 26 bit
radix-4 Booth multiplier with a 53-bit carry-save accumulator, and one serial
divider that forms the reciprocal of each pivot. A working array of 26-bit
registers holds R and p and is overwritten in place. A complex product takes
four passes through the multiplier and a real one takes one. All arithmetic is
two's complement integer with the widths and roundings given below, and the
reference model (``model/solver.py``, function ``solve``) follows it bit for
bit.


2. Number formats
=================

The table lists the formats. A value with f fraction bits is its integer
divided by 2^f.

==========================================  =====  ========  ==================================
Quantity                                    Bits   Fraction  Range
==========================================  =====  ========  ==================================
Bank mantissa, I and Q                      23     0         as written by the accumulator
V: R, p, their updates and the pivots d     26     2         mantissa times 4 on loading
U: converted rows, w = D^-1 z in column p   26     20        -32 to 32 - 2^-20
h: taps before rounding, stored over w      26     20        -32 to 32 - 2^-20
Reciprocal r of a normalized pivot          25     none      2^24 to 2^25 - 1, unsigned
Accumulator                                 53     (1)       wraps modulo 2^53
Tap                                         10     8         Q2.8, -512 to 511
==========================================  =====  ========  ==================================

(1) 22 in the row updates of section 3.2, 40 in the back substitution, and
20 + s in a conversion, with l and s of section 3.2. A conversion forms a
part of ``A[k][j]`` times r, which is that part divided by d with 20 + s
fraction bits, and the shift by s leaves the 20 of U. A pivot that passes
the check lies between 1 and 2^25 - 1 as an integer, so l runs from 0 to 24
and s from 29 down to 5.

Every right shift is arithmetic and so rounds toward minus infinity. Rounding
to nearest adds half an LSB of the result before the shift, so halves round
up. A result that does not fit its 26-bit word is saturated to -2^25 or
2^25 - 1 and sets the overflow flag of the solve.


3. Algorithm
============

3.1 Loading
-----------

Entry ``A[i][j]`` holds R[i][j] for ``0 <= i <= j < TAPS`` and p[i] for
``j = TAPS``. Each entry is loaded from the bank word at its own address, in
the order of the covariance bank format, as I times 4 and Q times 4. The Q
part of a diagonal entry is not used. The exponent word is kept only for
store word 2, because R and p share the exponent and h does not depend on it.

If the I part of R00 is zero or negative, the update ends with result 4.
Otherwise the pivot threshold is formed as::

    T = floor((4 R00 + 2^16 - 1) / 2^16)

so that an integer pivot d in V format is below T exactly when it is below
``R00 * 2^-16``.

3.2 Factorization
-----------------

The steps below run for k = 0 to TAPS-1.

1. The pivot is ``d = A[k][k]``. If d is below T, the update ends with
   result 2 at once.
2. The divider normalizes d to ``dn = d * 2^l`` with ``2^24 <= dn < 2^25``
   and forms ``r = floor((2^49 - 1) / dn)`` in 25 restoring steps. The
   conversion shift is ``s = 29 - l``.
3. The p column of row k is converted first, then columns TAPS-1 down to
   k+1. Each part of ``A[k][j]`` becomes ``sat((A[k][j] r + 2^(s-1)) >> s)``,
   which is ``V[k][j] / d`` with 20 fraction bits.
4. The value v of ``A[k][i]`` is kept just before it is converted. After that
   conversion, row i is updated for j = TAPS down to i, with u the converted
   ``A[k][j]``. For j = i only the real part is formed. ::

       A[i][j].re = sat((A[i][j].re 2^20 + 2^19 - v.re u.re - v.im u.im) >> 20)
       A[i][j].im = sat((A[i][j].im 2^20 + 2^19 - v.re u.im + v.im u.re) >> 20)

When k reaches TAPS-1, ``A[k][TAPS]`` holds w[k] and ``A[k][j]`` holds
U[k][j] for every k and j > k.

3.3 Back substitution and rounding
----------------------------------

For i = TAPS-1 down to 0, with u = ``A[i][m]`` and h = ``A[m][TAPS]`` summed
over m = i+1 to TAPS-1, the accumulator forms::

    acc.re = A[i][TAPS].re 2^20 + 2^19 - sum of (u.re h.re - u.im h.im)
    acc.im = A[i][TAPS].im 2^20 + 2^19 - sum of (u.re h.im + u.im h.re)

The unrounded tap ``h[i] = floor(acc / 2^20)`` is saturated and stored in
``A[i][TAPS]``. The tap part is rounded from the unsaturated value as
``floor((floor(acc / 2^20) + 2^11) / 2^12)``. A part outside -512 to 511 sets
the range flag.

With no operand above 2^25 in magnitude, and every earlier tap inside Q2.8,
no sum reaches 2^52. The accumulator can therefore wrap only after the
range flag is already set.

3.4 Results
-----------

The solve ends with the first result in the table below whose condition
holds. An aborted update writes neither the store nor the lane, and the
active taps stay in use.

=====  ===========================================  ======  ==================================
Order  Condition                                    Result  Checked
=====  ===========================================  ======  ==================================
1      I part of R00 zero or negative               4       after loading
2      a pivot d below T                            2       at each pivot
3      overflow flag or range flag set              3       after the back substitution
4      ``|hr| + |hi|`` of tap C below 32            4       after the back substitution
5      none of the above                            1       after the swap
=====  ===========================================  ======  ==================================

The overflow flag is reported as result 3 because a saturated intermediate
leaves the taps undefined. A solve that passes the pivot check sets it only
for a badly scaled R, such as an R00 far below the other diagonal entries.


4. Datapath and schedule
========================

Every step of sections 3.2 and 3.3 is issued as one or more micro-operations,
each one multiplier pass. A micro-operation passes the stages below, one per
cycle.

=====  =================================================================
Stage  Work
=====  =================================================================
1      next operation and its operand addresses into the queue register
2      hazard check and issue
3      array read into the operand registers
4      13 Booth partial products, sign row, start row, three CSA levels
5      three CSA levels to one sum and one carry row
6      carry-save accumulation
7      carry-select add, low 18 bits and both versions of the rest
8      carry selection
9      shift, saturation and tap rounding
10     write into the array and the tap registers
=====  =================================================================

The start row carries ``A 2^20 + 2^19`` or ``2^(s-1)`` into the first pass of
each sum, which gives the rounding of section 3 without a separate adder.
Each part of each array entry has a pending bit from the issue of the
operation that writes it until its sum leaves stage 8. An operation that
reads a pending part waits at stage 2. The adders of stage 7 and of the
divider step need a parallel-prefix structure in synthesis.

The datapath clock stops while the sequencer is idle. Each part of each array
entry has its own clock gate, enabled only in the cycle in which it is
written, so the array needs no hold multiplexers.

The cycle counts below were measured in simulation from the rise of
``job_valid``, with ``rd_data`` two cycles after ``rd_en``. They do not depend
on the data, except that an abort ends the solve early. The divider takes 26
of these cycles for each pivot. The update budget gives the solve 900 cycles
to the first store write at every tap count. The built design has TAPS = 4.

====  =================================
TAPS  Cycles to the first store write
====  =================================
4     315
5     444
6     602
====  =================================


5. Tap store and lane loading
=============================

5.1 Update
----------

After a successful solve the solver reads word 2 of both sets of the chain.
The new update count is one more than the larger count of the sets that are
valid, or 1 if neither is, and wraps at 2^16. Words 0 to 3 of the inactive
set are then written in four cycles, word 3 as zero, and the inactive set's
valid bit is cleared with the first write. Taps 0 to TAPS-1 follow on the
lane's ``coef_`` port, one per cycle, and ``coef_swap`` of the chain's slot
pulses in the next cycle. Once ``sts_bank`` of that slot has toggled and
``sts_swap_pending`` is low, the active bit flips, the new set becomes valid,
busy clears and ``eng_done`` pulses with result 1, all in one cycle.

5.2 Rollback and load
---------------------

A rollback or load (``eng_cmd_op`` 4 or 5) is refused when the chain's
inactive set is not valid. ``eng_done`` then pulses with result 7 in the next
cycle and busy is not set. Otherwise busy is set, words 0 and 1 of the
inactive set are read and loaded into the lane as in 5.1, and the command ends
with result 5 or 6 after the swap. The valid bits and the store do not
change.

5.3 Register file access
------------------------

A ``store_req`` is taken in a cycle in which the solver does not use the
store port. The following outcomes apply.

=====================  ==============================================================
Request                Outcome
=====================  ==============================================================
read                   ``store_ack`` with the word 3 cycles after it is taken
refused write (1)      ``store_ack`` with ``store_err`` 1 cycle after, nothing changes
write of word 2        written, set valid, ``store_ack`` after 3 cycles
write of word 0 or 1   written, set not valid, ``store_ack`` after 3 cycles
write of word 3        written, valid bit unchanged, ``store_ack`` after 3 cycles
=====================  ==============================================================

(1) A write is refused while ``eng_busy`` is high, while the solver or any
chain is busy, and when it falls in a chain's active set.

5.4 Reset
---------

Reset clears the active, valid, busy and result registers of every chain and
returns the sequencer to idle. The tap store keeps its contents.


6. Accuracy
===========

The model was compared with a double-precision solution of the exact sums,
before their rounding to the bank format. Each case is a loop with a gain of
0.5 to 1.5, a phase of -180 to 180 degrees and a residual delay of -0.5 to
+0.5 sample, driven by band-limited Gaussian noise at 18 dB below full scale,
with a noise floor 70 dB below the signal. Errors are in tap LSB (1/256) over
both parts of every tap of every successful solve. The condition number of R
sets the accuracy, and it grows as the occupied band narrows and as TAPS
grows. The table gives the figures for each tap count and occupancy.

====  =========  =====  ===========  ========  ========  ==========  ==========
TAPS  Occupancy  Cases  cond(R) (2)  Max err   RMS err   Equal (1)   Over 1 LSB
====  =========  =====  ===========  ========  ========  ==========  ==========
5     80%        2000   5.2          0.500     0.289     100.00%     0
5     60%        2000   77           0.505     0.288     99.91%      0
5     40%        2000   3,800        0.715     0.293     96.58%      0
4     60%        2000   24           0.501     0.289     99.96%      0
4     40%        1000   450          0.512     0.288     99.39%      0
6     60%        2000   260          0.511     0.288     99.70%      0
6     40%        1000   33,000       3.35      0.460     77.78%      464
====  =========  =====  ===========  ========  ========  ==========  ==========

(1) Share of tap parts equal to the double-precision taps rounded to Q2.8.

(2) Median over the cases.

With a condition number up to about 4,000, every tap part lies within 1 LSB
of the exact least-squares tap. Above that, the 23-bit bank mantissas and the
solver's own rounding both contribute. For six taps at 40% occupancy, the double-precision solution
of the bank words differs from that of the exact sums by up to 2.1 LSB (0.8%
of the parts over 1 LSB), and the solver's result differs by up to 3.35 LSB
(3.9%). At 25% occupancy with five taps the bank words alone move the
taps by up to 12.6 LSB, and below about 15% some solves end with result 2.
