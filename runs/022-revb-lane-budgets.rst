.. ============================================================================
.. 022-revb-lane-budgets.rst : lane budgets from the routed top, lane ECO round
.. ============================================================================

Run 022: the lane's revision B budgets and its ECO round
========================================================

Release 1.1 missed revision B's setup at SS on the din bus into
``u_lane3`` after seven attempts on the top's part of the path (run 020).
Run 022 works on the lane's part. It reads the failing path and the top's
share of every lane pin on release 1.1's databases, sets the lane's
revision B budgets from them, and takes the hold buffers that the new
budgets let go off the lane's failing paths in an ECO round. The work ran
in scratch clones whose build folders held copies of run 021's databases
and sign-off parasitics, at 4 to 8 threads. None of it is a ``make
signoff`` from a clean checkout.

1. The failing path on release 1.1
----------------------------------

Flat timing of revision B at SS (run 021) fails on ``din_data[86]`` into
``u_lane3/u_fir/sample[2]_reg`` by 36.1 ps. Of its 497.8 ps from the port,
about 309 ps lie in the top and 190 ps in the lane. The lane's part, cell by
cell, with the lane's coordinates (``u_lane3`` stands at 317.952, 5.040 um
in the top) and the kind of each buffer by the name that the flow gave it:

===============================  ==============  =========  ==============  ==========
Cell                             Master          Kind       Position (um)   SS (ps)
===============================  ==============  =========  ==============  ==========
pin ``din_data[2]``              --              --         0.0, 36.4       --
``hold2515``                     BUFx2 RVT       hold       2.5, 32.9       36.8
``hold1335``                     BUFx2 RVT       hold       4.2, 28.6       34.4
``hold2516``                     BUFx2 RVT       hold       1.7, 22.4       32.3
``input73``                      BUFx4 LVT       input      1.4, 20.5       36.0
``hold1336``                     BUFx2 RVT       hold       25.6, 20.5      47.1
``u_fir/sample[2]_reg`` (D)      SDFHx1 LVT      flop       49.2, 19.7      3.1
===============================  ==============  =========  ==============  ==========

Four hold buffers take 150.6 ps of the lane's 189.7 ps (the first step
includes the wire from the top's last buffer). Every din and obs
pin of the lane has one to six of them, most of them between the pin and
its input buffer: of the 62 chains, 5 carry six, 18 five, 10 four, 22
three, 6 two and 1 one. At FF each takes 11.3 to 12.8 ps. In the lane's own
timing with its revision A budgets the din and obs paths kept from
17.9 ps of hold slack at FF upward, so the lane's budget of 0 ps at its pins,
lowered by the input hold margin of 12 ps in the flow's repair, is what
put them there. The input buffers stand near their pins already:
``input73`` is 16 um from its pin, and moving it there would shorten the
wire from the first hold buffer, which stays, by 12 um and lengthen the
one to ``hold1336`` by as much, so that step was estimated to give nothing
and was not taken. Each hold buffer gives 30 to 37 ps back at SS, and a Vt
swap or sizing of the path's cells some 10 to 15% of their delay.

2. The top's shares
-------------------

``make LEVEL=txeq_top REVISION=B shares`` runs the four sessions of flat
timing on run 021's revision B views, with ``SHARES`` set, and
``scripts/lane_shares.py`` sums them up by interface and copy. For every
lane input the session writes its late (SS) or early (FF) arrival at the
lane's first cell, for every lane output the delay from the lane's driver
to each top port, and for every copy the clock arrival at the cells on
its ``dfe_clk`` pin and the mean arrival at its registers. It took
8 min 28 s at 2 threads a session. The plain share of the worst din pin of
``u_lane3`` counts 730.7 ps from the budgets' reference (420 ps of the
port's budget and 310.7 ps of route), close to run 017's estimate of the
route (about 360 ps less the round's buffers).

The lane's own timing counts its budgets from its own register nearest the
mean and captures on its own early clock, while flat timing also derates
the top's part of each copy's clock path. A share is therefore counted in
the lane's frame (specification, section 7.7): for an input, the late
arrival at the lane's first cell less the copy's early clock at its pin
and the lane's own late insertion to its register mean; for an output to a
port, the port's budget plus the share from the driver, plus the copy's
late clock at its pin and the lane's own late insertion, less the late
arrival of the top's reference. The first form of the output rule took
the top's reference early, which the timer does not do with
``-reference_pin``, and gave 851.2 ps for ``dout``; the lane's round then
read ``dout_data[8]`` at -89.3 ps, a path that flat timing passes, and the
round was stopped before it repaired anything.

::

    interface                      copy     func SS   func FF   shift FF
    din                            u_lane0    591.4       9.8       12.5
    din                            u_lane1    568.7     -11.0       -8.2
    din                            u_lane2    761.9      61.9       64.6
    din                            u_lane3    769.2      90.1       92.8
    obs                            u_lane0    764.6      47.2       49.9
    obs                            u_lane1    693.6      -0.6        2.2
    obs                            u_lane2    732.7       9.7       12.4
    obs                            u_lane3    762.5      13.1       15.8
    dout                           u_lane1    803.5         -          -
    cap_rd_en, cap_rd_addr, ...    u_lane3    535.2      80.6       80.6
    dfe_rst_n                      u_lane3    637.2     203.4      203.4

The plain shortest shares at FF, from the budgets' early reference, are
15.2 ps for ``din_data[22]`` into ``u_lane1`` and 36.6 ps for ``din_valid``
into ``u_lane0``, in both modes.

3. The lane's budgets
---------------------

The lane's revision B budgets are the rule applied to the copy that takes
longest: ``din`` 770 ps, ``obs`` 770 ps, ``dout`` 810 ps and
``dfe_rst_n`` 640 ps, against 600, 600, 640 and 400 ps before. They stand
in ``eco/sdc/txeq_lane_func.sdc`` and in ``signoff/txeq_lane_revb.toml``,
which now holds the lane's port budgets of revision B, while
``signoff/txeq_lane.toml`` holds revision A's unchanged; the common
configuration holds none.

The rule was first applied to the inputs from the top's logic too, which
gave 540 ps (``cap_rd_addr[1]`` into ``u_lane3``). Their shares run from 139
to 497 ps by pin and copy, and the lane's round then read
``cap_rd_addr[9]`` to ``u_capture/obs_count[5]_reg`` at -115.2 ps, a path
whose share in every copy is at most 325 ps and which flat timing passes.
Those inputs keep 300 ps, and the outputs to the top's flops and the scan
ports keep their budgets; flat timing judges all of them.

``din`` takes a minimum of 40 ps in both modes, in the functional SDC and
in the new ``eco/sdc/txeq_lane_shift.sdc``, which the lane's revision B
sign-off, ECO round, flat timing and hand-off now read. The failing paths
needed up to three of their hold buffers off at SS (35 to 70 ps each way
with the 20 ps setup margin), three buffers take about 36 ps at FF, and the
hold guard keeps 12 ps. ``obs`` keeps a minimum of 0 ps: ``u_lane1``'s
share at FF is -0.6 ps, and raising it would need hold buffers in front of
``u_lane1`` and ``u_lane2`` on a bus that passes flat timing.

4. The lane's round
-------------------

The round (``eco/round.tcl``) times the lane in func and shift at SS and
FF on its revision B SDCs, then takes hold buffers off every path within
the setup margin of 20 ps, nearest the pin first, until the path has its
deficit back. A hold buffer goes only where its input and output each
drive one load, the cells on either side stand within 30 um, and the hold
slack through it at FF, less its own step and the steps of the buffers
already taken off the path, stays at 12 ps or more in both modes; those
figures come from two sessions of their own, one for each mode. The first
buffer after a pin and the input buffers stay. Vt swaps, sizing and
buffering follow where a path is still short, with the flops held
(``set_dont_touch``), and only the nets of changed cells are routed again.
``make LEVEL=txeq_lane THREADS=8 build/txeq_lane_revb/round1/final.odb``
took 33 min 39 s::

    before: func SS setup -73.2 ps 78 failing, hold 24.5 ps 0 failing
    before: func FF setup 57.5 ps 0 failing, hold 6.6 ps 0 failing
    105 series buffers removed, 74 nets merged, setup -39.3 ps
    setup 13.5 ps after Vt swaps
    224 instances touched; SLVT 117 of 33153 cells, 0.35%
    detailed route ended with 283 violations
    the router's 283 violations stand where the checker finds no more
      than at the start
    after: func SS setup 16.8 ps 0 failing, hold 24.3 ps 0 failing
    after: func FF setup 79.4 ps 0 failing, hold 6.5 ps 0 failing
    after: shift SS and FF pass, hold 24.3 and 6.5 ps

The 78 failing endpoints were din paths of ``u_fir``'s sample registers,
obs paths, and the lane's five slowest ``dout`` outputs. The din paths got
56 to 66 ps back from two hold buffers each, the obs paths about 25 ps
from one (their minimum stays 0 ps, so the guard allowed no second), and
``dout`` none. Vt swaps (102 cells, 68 from RVT and 34 from LVT to SLVT)
and sizing (17 cells: five ``dout`` output buffers from BUFx4 to BUFx4f
SLVT and twelve of ``u_fir``'s output inverters from INVx1 to INVx2) took
the rest. The round touched 224 instances (105 removed, 17 resized, 102
swapped, 0.67% of 33,258), and no flop.

The detailed route stopped twice at the same point with DRT-1231 on the SI
pin of an untouched flop, whose net was then routed again as the round
provides, and ended its 20 rounds of rip-up at 283 violations, 280 of them
metal spacing between untouched clock wires and the supply rails on M1
and M2, far from every change. A first run of the round had them after 64
rounds too, and stopped on them. The router's checker, run in a session of
its own, finds the same kinds and no more of any kind than on revision A
(Metal Spacing 49 and 49, Lef58EolKeepOut 183 and 182, Corner Spacing 15
and 15, Lef58SpacingEndOfLine 13 and 13, Min Width 5 and 4), which the
sign-off deck passed. The round now judges leftover router violations by
that comparison. The first run, which ran the checker in the round's own
session, took that session to 31 GB beside a trial of the top's round, and
the machine ended it; the checker now runs apart.

The touched list of this run was lost from the scratch clone when its
files were reset to the commit, and was written again from the start and
round databases by the round's rules (224 rows, the same counts). The
list in ``eco/touched/`` stays release 1.1's until the release run writes
it.

5. The top's round with the lane's revision B
----------------------------------------------

``make LEVEL=txeq_lane THREADS=8 revb`` wrote the lane's GDS, views and
port-register spans (``eco/spans.tcl``) in 3 min, and the top's first round
ran on release 1.1's routed top (run 021) with those views, in 46 min 33 s
at 8 threads. The clock balance now takes its windows from the measured
spans, 11.2 ps before to 17.5 ps after the lane's register mean at SS and
8.2 / 12.5 ps at FF (run 019's constants: 11.5 / 17.3 and 8.1 / 12.7), and
from the top's ten port registers, 3.1 / 10.1 ps at SS and 1.4 / 6.6 ps at
FF. The offsets at SS came out as ``u_lane0`` -2.5, ``u_lane1`` -10,
``u_lane2`` -2.5 and ``u_lane3`` +15 ps (before: -3, -9, -3, +15). A first
trial of the new code counted 4,751 top registers as port registers, all
the scan flops that ``scan_en`` reaches once the round frees it; scan_en is
now left out, as flat timing holds it at 0.

::

    before: func SS setup -3.6 ps 1 failing, hold 18.1 ps 0 failing
    before: func FF setup 174.5 ps 0 failing, hold -14.1 ps 12 failing
    clock balance: 1 delay buffers removed, 2 added, 5 swapped
    20 series buffers removed, 19 nets merged, setup 3.5 ps
    setup 21.2 ps after Vt swaps
    Inserted 14 hold buffers.
    60 instances touched; SLVT 860 of 46060 cells, 1.87%
    51 nets rerouted; detailed route ended with 0 violations
    after: func SS setup 18.7 ps 0 failing, hold 18.8 ps 0 failing
    after: func FF setup 180.4 ps 0 failing, hold 5.7 ps 0 failing
    after: shift SS setup 167.6 ps, hold 18.8 ps; shift FF 501.8 / 5.7 ps

With the lane's own part shorter, the top's own timing read -3.6 ps at SS
before the round, against -24.9 ps with release 1.1's lane, and the round
needed 20 series buffers where it took 79. At FF the new lane views asked
for more hold on ``din`` than the near copies gave: the round added 14
hold buffers, one in front of ``u_lane1/din_data[22]``, one ahead of the
top's input buffer ``input109``, eleven ahead of existing hold buffers at
the west edge and one on a scan link in ``u_covacc``. It touched 60
instances (16 added, 21 removed, 23 swapped in Vt), 0.13% of 46,065, and
SLVT stands at 1.87%.

6. Flat timing of the round
---------------------------

``make LEVEL=txeq_top ROUND=1 flat-round`` timed the round's extraction with
the lane's revision B netlist and SPEF at 986.43 ps (3 min 21 s)::

    func SS:  setup WNS 4.9 ps, TNS 0.0 ps, hold WNS 27.4 ps
              port clocks dfe_clk: 387 registers, 634.6 / 659.5 / 681.4 ps,
              24.8 ps from the mean (limit 30)
    func FF:  setup WNS 186.5 ps, hold WNS 6.3 ps, port registers 27.8 ps
    shift SS: setup 162.7 ps, hold 18.8 ps
    shift FF: setup 487.3 ps, hold 5.7 ps
    FLAT PASS in all four

========================  ===================  ===================
Figure                    Release 1.1 (021)    Run 022
========================  ===================  ===================
flat func SS setup        -36.1 ps (TNS -352)  +4.9 ps
flat func FF hold         +6.3 ps              +6.3 ps
flat shift FF hold        +5.7 ps              +5.7 ps
port registers SS / FF    24.5 / 27.5 ps       24.8 / 27.8 ps
top's own SS setup        -28.8 ps             +18.7 ps
lane's own SS setup       +96.8 ps (600 ps)    +16.8 ps (770 ps)
touched, lane / top       0 / 232              224 / 60
========================  ===================  ===================

The worst setup path is now ``u_covacc/cap_rd_en[3]_reg`` into
``u_lane3/u_capture/obs_count[5]_reg`` (+4.9 ps), an input from the top's
logic whose lane budget stayed 300 ps, and the worst din path into
``u_lane3`` is no longer among the five worst. The din bus needed no
routing change, so the crossings' layers (section 8) were read but not
acted on.

7. Trial sign-off of revision B
-------------------------------

The lane's revision B was signed off in its scratch clone at 6 threads.
The first run ended ``SIGNOFF FAIL txeq_lane_revb: 27 passed; failed: sdc,
goals, record``: the shift entry for ``din`` stood after the ``"*"`` entry,
which a named entry may only tighten, so the sdc check held the shift
minimum to 0 (``input_delay/shift``, 31 din ports); goals and frozen
reported nothing failing under the two ``tool:`` rows, which were removed;
and record wanted the run's figures in ``runs/signoff.csv``. With the
shift budgets named by group, the sdc check alone passed (20 of 20), and
the whole run with ``--record`` ended::

    SIGNOFF PASS txeq_lane_revb: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

with setup +16.8 / +59.6 / +79.4 ps and hold +24.3 / +14.3 / +6.5 ps at SS
/ TT / FF, frozen passing on logic, pins, pin order and outline, touched
0.68%, DRC, LVS and equivalence passing, and power 28.0 mW, in 20 min 28 s.

The top's revision B was signed off in its clone at 8 threads, with the
lane's run above and the top's slack row removed, and ended::

    SIGNOFF FAIL txeq_top_revb (not signed off): 29 passed; failed: macros

Setup is +18.7 / +123.8 / +180.4 ps and hold +18.8 / +12.1 / +5.7 ps at SS
/ TT / FF, levels and goals pass (touched 0.13%), power is 138.6 mW and the
IR drop 1.56%. ``macros`` fails on one item, ``lef/txeq_lane``: "2
differences from the LEF that the layout was made with: the obstructions
on SLVTN, the obstructions on SLVTP". The lane's round brought in 117 SLVT
cells, so its revision B LEF has obstructions on the SLVT implant layers,
while the top's round reads release 1.1's routed top, whose database holds
the lane's master from revision A's LEF. The top's round must take the
lane's master from revision B's LEF before it edits the top; it was not
mended in this run, and it stands as a pending row.

8. The crossings' wires
-----------------------

``make LEVEL=txeq_top crossings`` (``scripts/crossings.tcl``, which reads
the databases and changes none) lists the top's nets that pass a lane and
the tracks beside the lanes, on both revisions' final databases of run 021.
No top wire lies over a lane. The nets that cross are the inputs of
``wire7063`` and ``wire6906``, which stand just east of the lane that each
net passes::

    chain din_data[86]: net148  input148/Y (1.62, 41.04) -> wire7063/A 195.2 um
                        (M5 28.1, M6 120.4, M7 46.3)  wire 56.8 ps, slew 172.4 ps
    chain din_data[86]: net6898 wire6907/Y (188.95, 41.85) -> wire6906/A 201.6 um
                        (M2 100.9, M3 41.2, M4 20.4, M5 39.0)  wire 78.0 ps, slew 234.4 ps
    tracks: south of u_lane1  M6  79 tracks, 42 occupied, 6 partly, 31 free
    tracks: south of u_lane2  M6  79 tracks, 35 occupied, 13 partly, 31 free

M2, M4 and M6 are horizontal (46.2, 20.3 and 11.9 ohm/um). The crossing of
``u_lane2`` runs 98 um on M2 while M6 has free tracks, though all of them
lie in the lowest 1.3 um of the margin, below the M6 supply straps. In a
scratch timing session with that net's parasitics replaced by those of
``net148`` (an estimate, no route), the top's own slack of the path rose
from -28.8 to -6.3 ps. A reroute of chosen nets on M6 and M7 touches no
instance and would be a revision B means; it was not needed once the
lane's part was shortened, and no reroute was run.

9. The views' clock arcs
------------------------

``write_timing_model`` picks a view's latest and earliest clock sink with
a hard block's own clock tree arc added to the block's pin arrival, and
then writes only the pin's arrival. At the top, a lane's transmit SRAM is
the earliest sink at every corner and ``u_lane3``'s latest flop the latest
at TT and FF, so the views carried lane pin arrivals. In the view's own
session without derates at TT, ``report_clock_latency
-include_internal_latency`` picked ``u_lane1/dfe_clk`` at 239.67 + 109.58 =
349.25 ps and ``u_lane3/dfe_clk`` at 265.33 + 212.70 = 478.03 ps, where the
view held 239.7 and 265.3 ps. A netlist of eight buffers and four flops
with a one-cell Liberty block showed the same, with or without derates. At
SS the latest sink is a top register, so the SS maximum was right.

The hand-off of revision B now writes both arcs of each clock again after
each corner's view (``flow/handoff_arcs.tcl``), from every register and
SRAM clock pin of a session like the view's own, a lane pin counting with
the lane's own arc. The shared view scripts, which the builds read, are
not changed, and ``make revision-a`` holds revision A's databases and the
lane's views to their md5 sums. ``make handoff-arcs`` holds each view's
rising arcs from 40 ps before to 5 ps after the level's own insertion
figures. On run 021's databases at 4 threads, both levels' hand-offs ended
``HANDOFF PASS`` and ``PINS PASS`` (7 and 13 minutes) and ``ARCS PASS``;
the views as first written fail it (5 of 6 top arcs, 104 to 227 ps early),
and so does its bad input.

=========================  =============  =============  =============
Top, dfe_clk rising (ps)   SS             TT             FF
=========================  =============  =============  =============
min, before / after        320.0 / 460.4  239.7 / 349.3  192.5 / 283.8
max, before / after        638.0 / 638.0  265.3 / 478.0  222.2 / 397.2
=========================  =============  =============  =============

Revision A's top views carry the same fault and are not corrected.

10. What was not run
--------------------

None of this is a ``make signoff`` from a clean checkout. The rounds ran on
copies of run 021's databases in scratch clones, the lane's at 8 threads
and the top's at 8. The top's revision B hand-off with corrected arcs was
made on run 021's databases, not on this run's. The touched lists and
``runs/signoff.csv`` are not committed from these runs. The input buffers
were not moved toward their pins (section 1).
