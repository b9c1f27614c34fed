.. ============================================================================
.. 015-revb-sizing.rst : the top's revision B round with sizing after swaps
.. ============================================================================

Run 015: the top's revision B round with sizing after Vt swaps
==============================================================

Run 015 repeats the top's revision B round 1 on run 012d's routed top with
one change to ``eco/round.tcl``, and runs revision B's sign-off of both
levels in one build folder. It was made with ``make LEVEL=txeq_top
THREADS=6 revb-signoff`` in a work tree at commit 372ac99 with the changes
of this record applied, on the databases of runs 012a (lane) and 012d
(top) and the sign-off parasitics of run 012d.

1. The miss of the earlier round
--------------------------------

The round of run 012d section 9 tried Vt swaps first and went on to sizing
and buffers only where the swaps left a path below zero. Its log::

    before: func SS setup -24.8 ps 17 failing, hold 15.6 ps 0 failing
    round 1 of txeq_top: setup 0.4 ps after Vt swaps
    after: func SS setup -15.4 ps 1 failing, hold 15.5 ps 0 failing

After the swaps the resizer read +0.4 ps, short of the 20 ps setup margin
that ``flow/settings.tcl`` sets for the top but above zero, so no sizing
followed. The resizer takes the wires off the nets of each cell that it
swaps, and those nets are then estimated, not extracted; extraction of the
round's database gave -15.4 ps on ``u_lane0`` to ``dout_data[6]``. That
path runs from the lane's output through six repeaters of the samples-out
bus (BUFx4f and BUFx6f, already SLVT) to the port, about 325 ps of wire and
buffers after the lane's 434 ps clock-to-output.

2. Change
---------

Sizing and buffers now follow whenever the swaps leave a path short of the
setup margin, not only below zero (``eco/round.tcl``, section Repair). The
margin is the one that the flow's repair uses; no new margin is set. The
top also gets a second round (``ECO_ROUNDS_txeq_top = 2`` in
``flow/eco.mk``), which starts from round 1's extracted parasitics and
touches nothing when no path fails.

3. Result
---------

Round 1 (49 minutes at 6 threads, most of it in detailed routing beside
two other runs)::

    round 1 of txeq_top: setup 0.4 ps after Vt swaps
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    [INFO RSZ-0051] Resized 30 instances: 11 up, 19 up match, 0 down, 0 VT
    round 1 of txeq_top: 144 instances touched, 144 of them for the first time
    round 1 of txeq_top: SLVT 944 of 45967 cells, 2.05%
    round 1 of txeq_top: 118 nets rerouted
    round 1 of txeq_top: detailed route ended with 0 violations
    after: func SS setup 6.8 ps 0 failing, hold 15.5 ps 0 failing
    after: func FF setup 172.9 ps 0 failing, hold 4.0 ps 0 failing
    after: shift SS setup 210.0 ps 0 failing, hold 15.5 ps 0 failing
    after: shift FF setup 521.3 ps 0 failing, hold 4.0 ps 0 failing

Round 2::

    round 2 of txeq_top: 0 setup and 0 hold endpoints fail at SS and FF
    round 2 of txeq_top: no failing path, no instance touched

The sizing step took the six repeaters of ``dout_data[6]`` from BUFx4f to
BUFx12f (SLVT) and the port buffer from BUFx4 to BUFx4f. The worst path
after the round is ``din_data[108]`` into ``u_lane3`` at +6.8 ps. The
touched list (``eco/touched/txeq_top_round1.txt``, written by the round)
has 144 instances, 82 resized and 62 swapped in Vt.

==========================  ==================  ==================
Figure                      Round of run 012d   Run 015
==========================  ==================  ==================
setup, func SS (ps)         -15.4 (1 endpoint)  +6.8
hold, func FF (ps)          +4.0                +4.0
instances touched           140                 144 (0.31%)
SLVT cells                  944 (2.05%)         944 (2.05%)
==========================  ==================  ==================

4. A stale GDS
--------------

The first sign-off run of this round failed LVS: 78 cells of the database,
the resized repeaters among them, were not at their place in the GDS.
``flow/eco.mk`` gave the DEF, netlist and SPEF of revision B as targets
without a recipe behind the database's copy rule, so within the run that
remade the rounds make kept the DEF's old date and streamed no new GDS (the
GDS of the earlier round was left). A clean build never meets this, since
the DEF is then missing. The four files are now one grouped target of the
copy rule.

5. Sign-off
-----------

The lane's revision B sign-off in the same build folder (``signoff run
signoff/txeq_lane_revb.toml -j 3 --record``) ended ``SIGNOFF OPEN
txeq_lane_revb (not signed off): 27 passed; open: frozen, goals`` on the
tool row of ``signoff/pending``, as in run 012d section 9; the tool row was
tried again with signoff 1.6d and stops the same way.

The top's revision B sign-off on the round's new GDS (``make LEVEL=txeq_top
THREADS=6 revb-signoff``, 45 minutes beside two other runs) ended::

    SIGNOFF OPEN txeq_top_revb (not signed off): 29 passed; open: levels;
    not applicable: antenna, rebuilt, faults, record

    fail txeq_lane: .../signoff/txeq_lane_revb/report.json says OPEN
         [open: listed at the block's level]

with setup +6.8 ps and hold +4.0 ps (``setup_slack_ns=0.006833``,
``hold_slack_ns=0.004001``), touched 0.385% by sign-off's count (goal at
most 3%), power 138.8 mW and LVS and DRC passing. The only open item is
the lane's own OPEN (its frozen tool row), which the top's levels check
carries up. Run 012d's databases are no longer what the committed flow
gives (see run 014), so the figures of this record stand for the change
of method; revision B of the release is built again from the clean run's
databases.
