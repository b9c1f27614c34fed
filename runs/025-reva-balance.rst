.. ============================================================================
.. 025-reva-balance.rst : clock balance round of the top's revision A
.. ============================================================================

Run 025: a clock balance round for the top's revision A
=======================================================

1. Cause
--------

Run 024 laid out the current RTL with a new placement and tree of the top.
Flat timing of revision A then read worse than releases 1.0 and 1.1:

==========================================  ==================  ==========
Item                                        Releases 1.0, 1.1   Run 024
==========================================  ==================  ==========
func SS setup                               -28.2 ps            -38.0 ps
port registers from their mean, SS          51.3 ps             58.9 ps
port registers from their mean, FF          44.4 ps             49.1 ps
==========================================  ==================  ==========

The top's own sign-off passed (+1.0 ps at SS), because it counts the port
budgets from the top's own registers, which the tree clocked at 595 ps at
SS, while flat timing counts them from the register nearest the mean of
all 21,441 registers, 16,624 of them in the lanes (627.5 ps). The lanes'
register means, as the balance session reads them, were 645.7
(``u_lane0``), 615.6, 602.1 and 683.4 ps (``u_lane3``) at SS. ``u_lane3``
held the latest port registers (700.6 ps against a mean of 641.6 ps), the
top's ``u_solver`` and ``u_lane2``'s the earliest. The worst din paths
into ``u_lane3`` each ran through two or three buffers in series standing
within 10 um of one another (``place5674``, ``place5673`` and
``place5672`` on ``din_data[88]``, 53 ps together), which the top's own
timing, 30 ps more lenient, left alone::

    din_data[88]  -38.0  input150 wire7160 place5674 place5673 place5672 wire7015 wire7014 wire7013 u_lane3/...
    din_data[87]  -31.9  input149 wire7161 place5676 place5675 wire7012 wire7011 wire7010 u_lane3/...
    din_data[84]  -17.3  input146 wire7164 place5686 place5685 place5684 wire7003 wire7002 wire7001 u_lane3/...

Moving ``u_lane3`` earlier brings its port registers toward the mean and
costs its din paths the same amount, so the series buffers have to go
with it.

2. Fix
------

Revision A's top now takes one round of ``eco/round.tcl`` between the third
repair round and the finish (``BALANCE_SHIFTS`` in the top's flow
settings, ``flow/backend.mk``): the clock balance moves each lane by a
shift at SS instead of to an offset from one mean, keeps every lane within
41 ps of the port registers' mean at FF, leaves the top's registers in
place, and then the round takes out series buffers and repairs as revision
B's first round does. It reads revision A's SDC, lane views and the lane's
port-register spans (``build/txeq_lane/spans_*.txt``, made by
``eco/spans.tcl``), and keeps revision A's lane master.

3. Trials
---------

Both trials ran by hand on a copy of run 024's ``postroute3.odb``, with
its extraction, at commit 6fa1388 plus the round's changes. Flat timing ran
``scripts/flat_timing.tcl`` on each trial's netlist and SPEF with the
lane's sign-off views of run 024. On run 024's own database the same
set-up gave run 024's figures (-38.0 ps, 58.9 ps).

===============================  =========  ===========================  ===========================
Item                             Run 024    Shifts ``u_lane3`` -15,      ``u_lane0`` +5, ``u_lane1``
                                            ``u_lane2`` +10 (8 threads)  +10, ``u_lane2`` +15,
                                                                         ``u_lane3`` -10 (4 threads)
===============================  =========  ===========================  ===========================
instances touched                --         39                           76
top's own setup, func SS         +1.0 ps    +13.8 ps                     +16.7 ps
top's own hold, FF               +6.0 ps    +6.1 ps                      +6.0 ps
flat setup, func SS              -38.0 ps   -15.7 ps (TNS -66.5)         -17.7 ps (TNS -104.3)
flat port registers, SS          58.9 ps    48.1 ps                      54.6 ps
flat port registers, FF          49.1 ps    40.9 ps                      40.9 ps
flat hold, func FF               6.8 ps     6.5 ps                       6.7 ps
flat shift SS / FF               pass       pass (hold 22.3 / 6.1 ps)    not run
===============================  =========  ===========================  ===========================

The first trial is the committed setting. Its balance removed
``u_lane3``'s first delay buffer and swapped ``clkbuf_u_lane3_5`` and
``clkbuf_u_lane2_4`` to RVT (predicted 668.6 and 611.6 ps at SS). The
round then took out 13 series buffers, ten of them on the din paths into
``u_lane3`` (``din_data[84]``, ``[87]``, ``[88]``, ``[101]``) and three
hold buffers, sized 13 repeaters of the samples out and swapped 10 output
buffers to SLVT. The
round routed 31 nets with no violation, and the finish placed no filler in
the filled database. Its worst flat path is now ``din_data[93]`` into
``u_lane3/u_fir/sample[9]_reg``, whose three series buffers stood
outside the top's setup margin. The second trial's later lanes moved the
port registers' mean later than the top's own registers allow (54.6 ps).

Revision B was then run on the first trial's finished database by ``make
LEVEL=txeq_top THREADS=8 eco`` with run 024's revision B lane, and judged
by ``make LEVEL=txeq_top ROUND=2 flat-round``:

=====================================  ============  ======================
Item                                   Run 024       Trial
=====================================  ============  ======================
first round                            97 touched    94 touched
second round                           2 Vt swaps    6 Vt swaps
top's own setup, func SS               -15.2 ps      -2.3 ps
top's own hold, FF                     +6.0 ps       +5.8 ps
SLVT share of the top                  1.85%         1.86%
flat setup, func SS                    -14.0 ps      -1.9 ps
flat port registers, SS / FF           26.8 / 27.4   23.2 / 27.1 ps
=====================================  ============  ======================

The worst path at revision B is still ``din_data[87]`` into ``u_lane3``.
With ``u_lane3``'s first delay buffer gone, revision B's balance set its
common mean 12 ps later (654.4 against 642.3 ps), and ``u_lane3`` reached
643.3 ps at SS by SLVT swaps on its trunk.

The touched lists in ``eco/touched/`` (``txeq_top_balance.txt`` and the
top's two rounds) are those of these trials.

4. Not done
-----------

The trials are not sign-off: the top's revision A finish ran at 6 threads
and the lane views were run 024's. ``make signoff THREADS=8`` from a clean
checkout of commit 350a0cc, which holds this round and the testbench's
placed updates, was started at 16:08 and stopped in the top's build (run
026). The top's revision A databases change, so
``runs/revision_a.md5`` (run 024's sums) fails until it is written again
from that run. Shifts other than the two above, and a balance that also
moves the top's own registers, were not tried.
