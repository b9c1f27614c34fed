.. ============================================================================
.. 020-revb-flat-balance.rst : revision B's clock balance judged by flat timing
.. ============================================================================

Run 020: revision B's rounds judged by flat timing
===================================================

Run 020 reworks the top's revision B rounds so that they are judged by
flat timing across the levels at 986.43 ps, and tries seven times to make
that pass. Every attempt starts from release 1.0's routed top (run 019,
the same database as run 017) and the lane's revision B, which is
revision A's lane. They were made in scratch clones whose build folders
held copies of run 019's databases and sign-off parasitics, with ``make
LEVEL=txeq_top THREADS=7 build/txeq_top_revb/round1/final.odb`` (8 threads
for 020a and 020b, run alone) and then ``make LEVEL=txeq_top ROUND=1 flat-round``,
which times the round's own extraction with the lane's revision B netlist
and SPEF through ``scripts/flat_timing.tcl``. None of them is a ``make
signoff`` from a clean checkout.

1. Where release 1.0 stood
--------------------------

Flat timing of release 1.0's revision B (run 019) at SS, late arrivals of
the port registers of each group, and the worst setup slack of each kind
of port path (``flat_revb_func_SS.log`` and a session of the same views
that sorted every endpoint within 250 ps by start and end)::

    group     port registers (ps)         worst path at SS (ps)
    top       611.6 / 620.0 / 624.9
    u_lane0   643.9 / 660.6 / 672.6       obs into it -10.3, out to dout +35.2
    u_lane1   614.5 / 631.9 / 643.3       out to dout +40.3
    u_lane2   628.4 / 645.8 / 657.2       din into it -14.9
    u_lane3   682.5 / 699.9 / 711.2       din into it -13.0, obs into it -10.0

The port budgets count from a register in ``u_lane2`` (645.4 ps late at
SS), the one nearest the mean arrival of all 21,378 registers, while the
top's own sign-off counts them from the top's own registers, whose mean was
about 38 ps earlier (4,754 registers at 615.1 ps against the lanes' 626.0 to
694.0). The top's own timing therefore passed paths that flat timing
failed, and the rounds, which read the top's own timing, never saw them.

OpenSTA gives no reconvergence credit between the reference pin of an input
or output delay and the register at the other end: the worst path above
shows 0.00 ps of clock reconvergence pessimism, although its reference
register and its capture register share the 348 ps of ``u_lane2``'s
trunk. A tree in which the lanes' branches leave the root after the top's
delay chain would therefore help only the paths between the top's
registers and the lanes, not the port paths that bind, and would add the
chain's 300 ps to every lane's insertion, which the 5% derates charge to
each port path (10% of the reference's and the capturing register's
insertion). It was not built.

2. The bound
------------

A din path into ``u_lane3`` takes 420 ps of input budget, about 360 ps
from the port to the lane pin (two lane crossings, with climbs of some
38 um from the lanes' pin height to the margin below the lane row and
back at each), and 185 ps inside the lane (its own input buffers), plus
19 ps of setup and 30 ps of uncertainty: 1,014 ps against the period of
986.43 ps. The derates take 5% of the reference register's late insertion
and of the capturing register's early insertion, about 63 ps at SS. The
path passes only with ``u_lane3``'s registers some 90 ps after the
reference, while the window of the port registers (each within 30 ps of
their mean, each lane's own spanning 29 ps) lets them lie at most about
15 ps after it. About 75 ps must come from the top's part of the path.

3. Changes to the rounds
------------------------

``eco/balance.tcl`` (sourced by the top's first round, ``ECO_CLOCK_BALANCE``
in ``flow/eco.mk``) moves the clocks before any path is read:

- The top's own registers and the lanes' registers are brought to one
  mean late arrival at SS, so that the top's own timing counts the port
  budgets as flat timing does. A lane's register mean is its pin's
  arrival plus the lane's mean flop arrival from its final report (291.4
  ps at SS, 170.8 at FF), less the excess with which the lane's view loads
  the pin (10.3 ps at SS and 0.9 at FF, read off run 019: the top's own
  timing against flat timing, all four lanes within 2 ps of it).
- Each lane's registers sit at an offset from that mean (``u_lane1`` -9,
  ``u_lane0`` and ``u_lane2`` -3, ``u_lane3`` +15 ps at SS) inside the
  window that the port registers leave: on run 019 each lane's port
  registers lay 11.5 ps before to 17.3 ps after the lane's register mean at
  SS, and 8.1 ps before to 12.7 ps after it at FF. At FF each lane only has
  to stay within its window.
- The means move by removing BUFx4 delay buffers of the chains in front of
  the lane pins and at the top's root, by adding them, and by Vt swaps of
  those buffers and of the lane trunks' BUFx12, each swap timed in place
  and kept only if it brings its chain nearer the target at both corners.

``eco/round.tcl`` gains two steps on the paths within the setup margin:

- Channel buffers: a run of buffers in a channel between two lanes whose
  first input and last output are routed through the same margin moves
  into that margin at its own x, so that the climbs from the margin to the
  lanes' pin height and back fall away.
- Long routes: a net routed at least 150 um from its driver to the load on
  the path gets a BUFx12f (SLVT) every 110 um along its route, outside the
  macros (``eco/routes.tcl`` holds the route procedures, as in
  ``flow/postroute.tcl``).

``make LEVEL=txeq_top ROUND=N flat-round`` times round N across the levels
from the round's own extraction.

4. Attempts
-----------

Each attempt is the top's first round on the same start (020d+ is a
second round on 020d's), with the same clock balance except where noted. Figures are flat
timing at 986.43 ps of the round's own extraction (``flat-round``):
func SS setup and its TNS, and the port registers' largest distance from
their mean at SS and at FF (limit 30 ps); func FF and shift mode passed in
every attempt (hold at FF +6.3 to +6.4 ps). "Own" is the round's own
timing at SS after it, which reads the top with the lanes' views.

The attempts differ as follows:

- 020a: the balance as first written, which could remove every delay
  buffer of a chain, and repeaters (BUFx6f, LVT) every 70 um on nets routed
  over 100 um.
- 020b: the last delay buffer of each chain kept (020a had removed both of
  ``u_lane3``'s, and flat timing read its pin 17 ps earlier than the round
  had counted), repeaters of BUFx12f (SLVT) every 110 um on nets routed over
  150 um, and channel buffers moved after the series buffers were taken out
  (4 moved).
- 020c: as 020b, with the channel buffers moved before the series buffers
  (8 moved).
- 020d: as 020c without repeaters.
- 020e: channel buffers moved as runs, each run from a buffer whose input
  comes through a margin (88 moved), with the repeaters of 020b.
- 020f: as 020e without repeaters.
- 020d+: a second round on 020d, which takes out series buffers again.
- 020g: the committed round, the clock balance and the series buffers
  alone.

=====  =================  ============  ===========  ===========  ================  =========
Run    func SS setup      TNS (ps)      window SS    window FF    own, SS (ps)      touched
=====  =================  ============  ===========  ===========  ================  =========
019    -14.9 (din[82])    -228.2        52.6         45.3         +12.3 (sign-off)  171
020a   -92.6 (din[86])    -1,157.7      21.9         23.6         -93.5             296
020b   -80.3 (din[86])    -421.5        24.5         27.5         -74.2             238
020c   -76.4 (din[86])    -377.9        24.5         27.5         -70.3             238
020d   -36.1 (din[86])    -301.7        24.5         27.5         -28.9             236
020e   -67.5 (din[99])    -346.7        24.5         27.5         -54.6             272
020f   -65.2 (din[99])    -187.1        24.4         27.5         -54.7             276
020d+  -46.3 (din[93])    -346.6        24.4         27.5         -35.9             33 more
020g   -36.1 (din[86])    -352.0        24.5         27.5         -28.8             232
=====  =================  ============  ===========  ===========  ================  =========

The balance did what it was built for in every attempt: the port
registers came within the window at both corners, the lanes' means within
17.5 ps of each other at SS (run 019: 68 ps), and the top's own timing now
reads the worst setup slack within 1 to 13 ps of flat timing (020a: -93.5
against -92.6 ps, 020d: -28.9 against -36.1 ps), where it read 27 ps
better in run 019. The
series buffers took hold buffers off the observation inputs of
``u_lane3``, which flat timing then passed (run 019: -10.0 ps). In 020d
35 of the 79 buffers removed were hold buffers, and ``obs_data[109]`` lost
two of its seven. The hold guard subtracts each buffer's delay at SS
(about 35 ps) from the hold slack at FF (100.3 ps there, where a buffer
takes about 20 ps), so it keeps more of them than hold at FF needs; it was
left so, since those paths no longer bind. What is left is the din bus into ``u_lane3`` and, by a
few ps, into ``u_lane2`` and the observation inputs of ``u_lane0``, all of
which cross a lane.

The repeaters made the crossings slower, not faster: 020c and 020d differ
in them alone, and the worst path lost 40 ps with them. Their segments of
110 um still took 42 to 46 ps of wire each, at up to 138 ps of slew, in the
margins where every horizontal net between the two ends of the die runs,
and each added 36 ps of cell delay. Moving the channel buffers into the
margin (020e, 020f) took the climbs off some paths (``din_data[86]`` gained
11 ps in 020f against 020d) but lengthened others: the crossing of
``u_lane2`` on ``din_data[99]`` took 110.8 ps of wire at 334 ps of slew
once its driver stood in the margin, against 87 ps from the channel. The
margin below the lane row has too few tracks for these nets. Neither step
is in the committed rounds.

5. What would remove the bound
------------------------------

On this floorplan the din bus into ``u_lane3`` crosses two lanes in a
5 um margin, so no sizing, Vt, buffer or clock change in the top closes
it at 1,013.76 MHz while the port registers stay in their window. The
outline has no area to spare for a wider margin (96,132 of 96,200 um2),
and the din pins are the specification's, on the west edge. A later
derivative can remove the bound with a register stage on the din bus at
the west edge and on the dout bus at the east edge, so that the
crossings become register-to-register paths of a whole cycle. It adds one
cycle to every chain's latency (9 to 10 cycles, within the specification's
limit of 10 and equal for every chain). It is an RTL change, not a
revision B means.

6. What was not run
-------------------

None of the attempts is a ``make signoff``: the top's revision B
sign-off, its GDS, ``eco-targets`` and the hand-off were not run on them,
and a second round was run only on 020d (``020d's second round, which lost 10 ps: flat setup -46.3 ps, TNS -346.6 ps``). The figures are flat
timing of each round's own extraction, not those of the sign-off runs
that ``make flat-timing-revb`` reads. The committed round is that of
020g, which ran the committed ``eco/balance.tcl`` and ``eco/round.tcl``:
the clock balance and the series buffers, with the repeaters and the
channel moves taken out, and one round at the top (``flow/eco.mk``).
The touched lists under ``eco/touched/`` are still release 1.0's, and
``make signoff`` writes them again. The runs went two at a time at 7 and
8 threads, and a round's result may differ at the release run's 8.
