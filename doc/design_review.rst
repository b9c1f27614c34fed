.. ============================================================================
.. design_review.rst : faults found in the TXEQ plan and their fixes
.. ============================================================================

==================
TXEQ design review
==================

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets, and reported only faults that they
could show with a failing case. The plan was then fixed as the rows below
state. Runs named in the last column are runs of the top-level testbench
(*TXEQ verification plan*).


1. First review
===============

The first review found ten faults, R1 to R10.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 1,013.76 MHz a lane carries 32 samples in 33 cycles. A delay line
       and slot counter stepped in each cycle mix chains in 16 of 32
       outputs and slip one slot per 33 cycles.
     - high
     - The delay line and all counters step only on a valid sample, and the
       pipeline runs in each cycle with the valid bit beside the data. The
       slot counter is checked against ``din_slot`` and reloaded on a
       mismatch.
     - revb, slot
   * - R2
     - Capture, then accumulation, then the solve left the taps ready at
       5,210 cycles, so the swap came at 6,144 (6,336 in revision B), past
       the limit of 6,000.
     - high
     - The accumulator reads each vector while the window is captured, and
       a capture starts on a frame boundary of its lane. An update takes two
       frames of that lane from ``x[0]``, 4,096 or 4,224 cycles. Counted
       from the command, which can wait up to a frame for the boundary, it
       takes 4,085 to 6,139 cycles in revision A and 4,215 to 6,331 in
       revision B, still past the limit (open, a listed miss).
     - workload, revb (placed updates)
   * - R3
     - R and p were formed with the conjugate on the wrong side, so the
       solution was the conjugate of the taps that the FIR applies. A loop
       with a phase error of 10 degrees was left with 20 after the update.
     - high
     - R[i][j] is the sum of conj(u[i]) u[j], and p[i] the sum of
       conj(u[i]) x.
     - phase, and the reference model's tests
   * - R4
     - With the target at the newest observation sample, the main response
       sat on tap 0. A residual delay of +0.5 sample then needed a tap part
       of 2.15, outside Q2.8.
     - medium
     - The vector is paired with ``x[n-C]``, so the fit is centred on tap C,
       and the banks reset to the centre tap.
     - phase, and the reference model's tests at delays of -0.5 to +0.5
       sample
   * - R5
     - The first four vectors of a window need observation samples from
       before it, which were never captured, so any fill biased R and p.
     - medium
     - Only the 512 - (TAPS-1) vectors whose samples all lie in the window
       are summed (509 at the built four taps), and the vector is cleared
       for each chain.
     - chains
   * - R6
     - A single tone makes R rank one. The second pivot is rounding noise
       near R00 x 2^-22, positive in about half the cases, and the solve
       gave taps near 8 that were rounded and swapped in.
     - high
     - The update aborts and keeps the active taps when a pivot falls below
       R00 x 2^-16 or a tap part falls outside Q2.8. No tap is saturated or
       wrapped.
     - tone
   * - R7
     - A rollback during an update loaded taps from two sets, two rollbacks
       left the store and the lane disagreeing, and a rollback after
       power-up loaded random SRAM words.
     - high
     - Registers cleared by reset hold a busy bit and a valid bit for each
       set of each chain. A rollback or load is refused while the chain is
       busy or its other set is not valid.
     - rollback
   * - R8
     - A reset synchronizer on the AHB reset held the slave in reset for
       three ``hclk`` edges after the release with HREADYOUT high, so up to
       three transfers ended with OKAY and were lost.
     - medium
     - ``ahb_hresetn`` is the synchronous reset of the ``hclk`` domain
       without a synchronizer. Accesses behind ``dfe_clk`` end with ERROR
       while that domain is in reset.
     - resets
   * - R9
     - The lane's IR run was fed along the whole length of its M6 pins, and
       the top's run stops at them. The drop along the M6 straps (about
       0.9% next to a capture SRAM) was counted by neither, and the two
       shares could sum to 3.9%.
     - medium
     - The lane's run is fed only where the top's M7 straps cross its M6
       pins, at the top's M7 pitch.
     - ir check of the lane and of the top, and the sum of the two drops
       for each rail
   * - R10
     - Choosing ``TAPS`` to bring the lane nearest 26,000 cells could pick
       six taps only to approach an estimate.
     - medium
     - None. The requirements accept 4 to 6 taps as the customer's
       function, so the count adds no logic beyond the function. The chosen
       count gets the full rework of the floorplan and the update budget.
     - run record of the first synthesis, with the cell count of each
       value tried (29,882, 35,326 and 39,710 logic cells at 4, 5 and 6
       taps, so 4 was chosen)


2. Second review
================

A second review of the fixed plan found two more faults, R11 and R12.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - An update while the transmitter is quiet gives p = 0 and a solution
       of all zeros, which was swapped in and muted the chain.
     - high
     - The update aborts with result no_signal when R00 is zero or the
       solved centre tap has ``|hr| + |hi|`` below 1/8.
     - quiet
   * - R12
     - The busy bit was set only at the first store write, so a rollback
       during the capture and solve of an update was accepted. It was also
       kept for each chain, while the four chains of a lane share one
       ``coef_`` port, so a rollback of one chain could load through the
       port while another chain's update used it.
     - high
     - The engine runs one command at a time and refuses a command while it
       is busy. The busy bit is held from the lane's acceptance of the
       capture to the swap or the abort.
     - rollback


3. Change found by placement
============================

Placement of the lane showed one fault in the plan's pipeline table as
first built. It is listed as R13. The change keeps the function and the
latency.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The slot check, the frame counter and the select decode worked on
       ``din`` in front of the stage-1 register. Placement showed the lane
       asking 386 ps of setup of ``din_slot`` at its pin, which left no
       margin in the lane's port budget, and the ``din`` path of
       ``u_lane3`` missed by 234 ps at the top.
     - high
     - Stage 1 is a register alone, and the ``coef_`` port is registered
       alike. Stage 2 holds the slot check, frame counter, swap decision,
       registered bank select and delay-line head, stage 3 the coefficient
       mux, Booth recode and pre-add, stages 4 and 5 the multiply, 6 the
       complex combine, 7 and 8 the tap sum, and 9 rounding with the output
       register. The latency stays 9 cycles. ``sts_bank`` and
       ``sts_swap_pending`` change one cycle later.
     - the equalizer's model comparison, and every bench run


4. Change found by synthesis
============================

The first synthesis of the top at four taps gave 59,009 cells, over the
size bar of 54,000 (1.5 times the planned ceiling), with 39,111 of them in
the accumulator. The change is listed as R14. It keeps every word of the
covariance banks.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - Four multiply-accumulate units formed all 14 products of a vector
       (10 of R, 4 of p), and the top's logic neither met the size bar nor
       fitted the arm of the L.
     - medium
     - Only row 0 of R and p are accumulated, on two units, and the other
       rows are derived at the window's end from the edge samples. The
       top falls to 41,569 cells. The bank is written 154 cycles after the
       capture ends instead of 44, which leaves the taps ready about
       1,400 cycles before the swap.
     - the accumulator's model comparison of every bank word, and every
       bench run


5. Engine time-out
==================

A capture or correlation without its observation return was found to hang
the update engine. The change is listed as R15. It adds the lane's abort
command and the result code timed_out, and keeps every other function, the
pipeline and the latency.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - An update, sweep or correlation whose observation return never
       arrives (the DDC held off, a broken return path) leaves the lane's
       capture or correlator busy, so the engine waits for ever. ENGINE.busy
       stays high and every later command is refused. The only way out is a
       reset of the ``dfe_clk`` domain, which stops the transmit path of all
       16 chains.
     - high
     - The engine times every capture and correlation that it issues. When
       the lane is still busy 16,384 cycles after the command, it sends the
       lane the new abort command (``cmd_op = 3``), drops the partial sums
       and ends the command with result 8 (timed_out) in CHAIN.result,
       which is widened to bits 7:4, and with IRQ_STATUS.aborted. A sweep
       goes on with the next chain.
     - bench, time-out case


6. Release 1.2 plan
===================

The plan to close revision B through the lane's own part of the ``din``
path was read once against the requirements, the run records and the ECO
scripts, for steps that would fail when carried out. Four faults were found
and fixed before any build, R16 to R19.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The lane's new ``din`` minimum is set in functional mode only. The
       sign-off holds an SDC's ``-min`` to at most the first value of the
       port budget, and the lane's common configuration gave both
       revisions ``[0.0, 0.600]``, so the lane's revision B fails its
       constraint check. Shift mode keeps a minimum of 0 while the scan
       flops' D pins carry a hold arc that does not depend on SE, so a hold
       buffer taken out on the functional SDC alone can fail hold in shift
       at FF.
     - high
     - The lane's port budgets move into each revision's configuration.
       Revision B gets its own shift SDC with the same ``din`` minimum, and
       the lane round's hold guard times both modes at FF in sessions of
       their own.
     - the lane's revision B sign-off, constraint and slack items of both
       modes
   * - R17
     - A ``din`` minimum read off the top's shortest share frees almost
       nothing and is circular. u_lane1's share at FF is under 17 ps, its
       registers lead the budgets' reference, and flat timing charges the
       5% derates on both clock paths without reconvergence credit, so the
       minimum would be under 9 ps and free at most one hold buffer against
       the two or three that the failing paths need. Read after the top's
       hold buffers exist, the same minimum needs the top's round, which
       needs the lane's views.
     - high
     - The ``din`` minimum is a chosen budget of 40 ps, three hold buffers
       at FF on the failing paths (specification, section 7.7), and the
       top's round buys it back in front of the near copies.
     - flat timing of revision B at FF, func and shift
   * - R18
     - Moving the lane's port flops. The ECO round takes the wires off
       every net of a moved cell, the clock net included, so a moved port
       flop reroutes a whole clock leaf. The clock balance leaves under
       1 ps at SS (u_lane3 at +15 against +15.3 ps) and 2.5 ps at FF, so a
       few ps of shift in the shared layout either takes setup off ``din``
       or ``dout`` or breaks the port-register window.
     - high
     - The lane's flops are not touched by the round. It takes out hold
       buffers and swaps, sizes and places the other cells, and the spans
       of the port registers are measured on the lane's revision B before
       the top's round uses them.
     - flat timing's port-register figures at SS and FF
   * - R19
     - Correcting the hand-off views' clock arcs in the shared view
       scripts. The lane's views are written by the same scripts as the
       top's, and the top's tree stage takes the lane's insertion from the
       lane's SS view, so a change there moves revision A's top tree,
       routed and final databases, which the byte-for-byte comparison did
       not cover through the views.
     - medium
     - The arcs are corrected in a revision B hand-off step that no build
       reads, and the md5 of the lane's revision A views joins the
       byte-for-byte comparison. Where the arcs are not corrected, an own
       check compares them with the insertion report.
     - the release run's md5 comparison and the hand-off of revision B
