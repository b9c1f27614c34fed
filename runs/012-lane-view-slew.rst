.. ============================================================================
.. 012-lane-view-slew.rst : the lane views' input slew and the flat miss
.. ============================================================================

Run 012: the lane views' input slew and the flat miss into u_lane3
==================================================================

Flat timing across the levels on run 011c failed setup at SS by 38.9 ps on
five ``din`` inputs of ``u_lane3``, which the top's own sign-off passed by
+26.2 ps on the lane's views. This record gives the cause, the fix in the
way the views are written, an experiment run that was cut off, and the
rebuild of both levels by ``make signoff`` with the fix (run 012a).

1. What the views gave the top
------------------------------

``write_timing_model`` writes each data input of the lane with one scalar
setup and one scalar hold value against ``dfe_clk``, taken at the slew that
the writing session gives the input, and it writes no slew limit on the
pin. The views were written from the lane's SDC without its driving cell,
so every input was characterized at an ideal edge. An excerpt of the SS
view as the fix now writes it (the hold value, taken at no slew, is the
same as in the earlier views):

::

    pin("din_data[5]") {
      direction : input;
      max_transition : 60;
      capacitance : 1.9882;
      timing() {
        related_pin : "dfe_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-31.76971");

Read on 011c with the lane's views and signoff's extracted parasitics
(an OpenSTA session at SS on the committed SDC, the lane pins' slews
listed), 214 of the 492 lane data pins were driven at over 60 ps of slew,
131 at over 80 ps and 9 at over 300 ps. The worst, ``u_lane2/cmd_delay[0]``,
had 1,209 ps: its net from a BUFx6f repeater (66 fF, 13 kohm) was routed as
a long M2/M3 detour, with 117 um of M2 along the die's bottom edge and a
wire delay of 403 ps. signoff's electrical check saw none of these, since
the views put no limit on the lane's pins, and its worst slew at the top,
300.3 ps, was on the top's own pins.

At the flat miss, ``din_data[96]`` reached the lane pin of ``u_lane3`` at
110 ps of slew after the first of five hold buffers (56 ps and its wire),
and the lane's input path read slower flat than its view's setup value at
an ideal edge: about 49 ps of the gap between the top's +26.2 ps and the
flat -38.9 ps. The remainder is the lanes' 40 ps lead at SS (section 4).

2. Fix
------

``write_view`` in ``flow/settings.tcl`` writes each corner's view twice,
once with every data input at the views' slew limit of 60 ps and once at
no slew, and ``scripts/view_limits.py`` joins them: setup and recovery from
the first, hold and removal from the second (in the lane's flops setup
grows and hold shrinks with the input slew, so each is the bound for any
slew up to the limit), and ``max_transition : 60`` on each of the 137 data
inputs. The top's repair then drives every lane pin within 60 ps, and
signoff's electrical check judges the lane pins against it. The script
stops on any other difference between the two views; given the SS view as
one input and the FF view as the other it stopped with::

    view_limits: line 1 differs outside a setup or hold values line (no timing
    group): 'library (txeq_lane_SS) {' against 'library (txeq_lane_FF) {'

and given one joined view twice with ``input cap_rd_en already has a
max_transition``.

On the routed lane of run 012a, views of SS written at 0, 60 and 100 ps of
input slew (one OpenSTA session on its final database and SPEF, the SDC as
the views stage reads it) gave these changes against the view at no slew,
over the 246 setup and the 246 hold values:

=======  ====================  ====================
Slew     setup (ps)            hold (ps)
=======  ====================  ====================
60 ps    +16.1 to +20.1        -20.1 to -16.1
100 ps   +23.4 to +30.0        -30.0 to -23.3
=======  ====================  ====================

Hold shrinks with slew, so the values at no slew bound it, and the joined
view's hold values are those of the earlier views. 60 ps was chosen as the slew that
most of the top's repaired nets already met on 011c (278 of 492 pins) at a
cost of 20 ps on each lane input path. The top's functional SDCs now drop
their driving cell in the view sessions of the hand-off, as the lane's do.

3. Experiment run 012 (cut off)
-------------------------------

Run 012 rebuilt the top on the joined views from 011c's power grid, at 6
threads, before the fix was committed. At placement it had 43,065 cells
(011c 42,488), a global route overflow of 71 at the placement estimate
(011c 12) and setup -243.6 ps at the estimate (011c -292.3). After the tree
and its repair: setup -35.8 ps at SS with TNS -176 ps (011c -5.9), hold
+10.6 ps at SS and +4.3 ps at FF, FF setup +183.3 ps, 45,166 cells, 1,160
hold buffers and 0.6% SLVT. The worst path was ``din_data[91]`` into
``u_lane3``: its port budget counts from the mean of the port registers
(the launching reference at 641 ps), the lane's flops were clocked at
about 570 ps, and a 102 ps wire ran to the lane pin. The run stopped in
routing when the machine was shut down, and its databases were lost; it
was not repeated, since run 012a rebuilds the same flow from a clean
checkout.

4. The lanes' lead and the port registers
-----------------------------------------

``flow/cts.tcl`` clocks the lanes' flops 40 ps ahead of the top's at SS,
because the trunk to the lanes is mostly wire and slows less from FF to SS
than the top's buffers: balanced at SS, the lanes ran 118 ps behind the top
at FF and missed hold at their inputs by 30 ps (run 006a). The lead costs
every path from the top into a lane 40 ps of setup at SS, and it is the
cause of the second flat miss: the port registers across the levels lay
48.6 ps (SS) and 40.5 ps (FF) from their mean on 011c, against the
project's limit of 30 ps (the setup uncertainty). A smaller lead trades
FF hold at the lane inputs and the spread at FF for SS setup.

Run 012b measured how far the trunk tracks the top's tree, on the tree
stage of run 012a and on a copy of that stage with the trunk's buffers at
most 50 um apart in place of 100 (an environment setting in a separate
work tree, not committed; 6 threads, from 012a's placement). One OpenSTA
session a corner read each tree database with the committed SDC and the
flow's clock wire estimate (M5), and compared the mean arrival at the
top's 4,751 flops with each lane's pin arrival plus the lane's mean flop
insertion at that corner (its view's ``max_clock_tree_path`` arc less the
spread between its latest and mean flop in the lane's own report: 261.5 ps
at SS and 162.9 ps at FF):

=============================  ==========================  ==========================
Figure                         012a (100 um)               012b (50 um)
=============================  ==========================  ==========================
top flops, mean SS / FF        640.2 / 377.9 ps            718.7 / 423.5 ps
lanes against the top, SS      -44.2 to -32.6 ps           -47.4 to -29.3 ps
lanes against the top, FF      -18.3 to +6.1 ps            -15.9 to -9.7 ps
lanes' shift from SS to FF     +26 to +39 ps               +20 to +38 ps
setup after the tree, SS       -35.8 ps (TNS -176)         -58.2 ps (TNS -619)
=============================  ==========================  ==========================

The lanes' flops come about 30 ps later against the top's at FF than at
SS, not the 118 ps of run 006a, whose trunk and balance differed. Halving
the buffer pitch added cell delay to the trunk (u_lane3 +304.8 ps against
+241.2 ps before balancing), so the top's root took more delay buffers
(mean 718.7 ps), and it tracked the corners no better: 012b is not taken.
With about 30 ps of relative shift between the corners, the lanes' own
spread of port registers (their flops span 41.3 ps at SS in the lane's
report) and the top's port registers, no single lead puts every port
register within 30 ps of the mean at both corners; a lead of about 15 ps
would centre the lanes (-15 ps at SS, +15 ps at FF) at the cost of about
25 ps of FF hold at the lane inputs, which the same paths pay in SS setup.

5. Run 012a: make signoff with the fix
--------------------------------------

``make signoff THREADS=8`` in a clean clone of commit a4fd772 (started at
23:03) rebuilt the lane to GDS and its joined views in 29 minutes, with the
figures of run 005d (setup +127.6 ps at SS, hold +6.6 ps at FF, 1,479 hold
buffers after the tree, utilization 54.3%), and its sign-off ended
``SIGNOFF PASS txeq_lane: 27 passed`` (12 minutes at ``-j 8``; the lock
check was not applicable only because the clone had no copy of the
specification's limits beside it: run again with them in the revision B
run below, it passed). Each view stage printed::

    view_limits: build/txeq_lane/views/txeq_lane_SS.lib: 137 input pins and buses
    limited to 60 ps, 246 setup values at that slew, 246 hold values differing at no slew

The top's placement and tree matched run 012 exactly (43,065 cells, setup
-243.6 ps at the global route estimate, -35.8 ps after the tree). Its
routing stage then stopped at the global route::

    M6              487454         36532            7.49%             1 /  0 /  1
    [WARNING GRT-0704] Try reduce the layer adjustment from 12% to 9%
    [ERROR GRT-0116] Global routing finished with congestion.

one overflow on M6 above ``u_lane2`` at (305, 108) um (capacity 25, usage
26), in the margin above the lane row that the repair buffers holding the
lanes' pins to 60 ps now crowd. The rest of ``make signoff`` ran on a
missing top and was stopped. Commit 5b7c7e6 reserves 10% in place of 12%.

6. Run 012c: the top routed, two repair rounds
----------------------------------------------

The top was routed from 012a's tree database by make at commit 5b7c7e6 (8
threads; ``-o`` on the earlier stages, whose inputs that commit does not
change). The global route left no overflow (usage 14.10%) and the detailed
route no violation. Figures of each stage, setup at SS and hold at FF:

=============================  ===========  ===========  ===========
Figure                         011c         012c         012d
=============================  ===========  ===========  ===========
setup, global route (ps)       --           -39.8        --
setup, extracted, round 1 in   --           -62.7        --
setup, extracted, round 2 in   --           -35.0        --
setup, extracted, round 3 in   --           --           -39.3
setup, final SS (ps)           +26.2        -30.8        +6.0
setup TNS, final SS (ps)       0.0          -115.8       0.0
setup, final TT / FF (ps)      +142.3 /     +95.9 /      +132.2 /
                               +203.6       +173.0       +199.8
hold, final SS / TT / FF (ps)  +18.2 /      +15.6 /      +15.6 /
                               +10.3 /      +10.0 /      +6.0 /
                               +4.5         +6.0         +6.0
endpoints under +30.8 ps, SS   --           32           17
router violations              0            0            0
=============================  ===========  ===========  ===========

``signoff run signoff/txeq_top.toml -j 8 --record`` on 012c (29 minutes)
ended ``SIGNOFF FAIL txeq_top (not signed off): 27 passed; failed: slack,
electrical``::

    fail setup/func/SS: -0.030768 ns (at least 0), obs_data[3] to u_lane0/obs_data[3];
         5 of 10338 endpoints miss, by 0.1158 ns in all
    fail slew/func/SS: 1 pins over; worst u_lane2/obs_data[21] 0.0628 ns (at most 0.06)

The electrical check now judges the lanes' data pins against the views'
limit. The five setup misses ran into ``u_lane0`` (``obs`` inputs) and
``u_lane3`` (``din`` inputs); the second round had stopped at its margin
(``-20.122`` against 20 ps, 124 cells resized). Read on 012c's final
database with its extracted parasitics, one session a corner, the worst
slack of the paths into and out of each lane was:

=========  ================  ================  ================  ================
Lane       into, setup SS    out, setup SS     into, hold FF     out, hold FF
=========  ================  ================  ================  ================
u_lane0    -30.8             +55.9             +38.4             +55.4
u_lane1    +131.6            +11.0             +39.8             +28.5
u_lane2    +12.3             +84.4             +23.1             +55.8
u_lane3    -30.1             +96.8             +45.4             +107.3
=========  ================  ================  ================  ================

Extracted, the lanes' flops led the reference register of the port
budgets (``u_covacc/bank_last_q_reg``, 594.5 ps at SS) by about 65 ps
(``u_lane0``) and 25 ps (``u_lane3``), against the tree stage's 40 ps aim,
so the paths into those two lanes lost what sizing could not give back,
while the paths out of them and their input hold had room.

7. Run 012d: a third round that shifts two lanes' clocks
--------------------------------------------------------

Commit 97e6c9c adds a third repair round on extracted routes
(``POSTROUTE_ROUNDS = 3``) that first puts delay buffers in front of the
``dfe_clk`` pins of the lanes named in ``LANE_CLOCK_DELAY``, two each for
``u_lane0`` and ``u_lane3``, and then repairs as the other rounds do. It ran
by make from 012c's second round (6 threads)::

    lane clock: u_lane0/dfe_clk delayed by 2 buffers, from 300.9 to 351.8 ps at SS
    lane clock: u_lane3/dfe_clk delayed by 2 buffers, from 345.8 to 410.1 ps at SS
    [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 135 hold buffers.
    postroute: 148 cells new or resized, 290 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

The hold repair found 62 endpoints under its margins, against 3 in the
second round; which of them the shift caused was not read. The finishing stage's figures are in
the table above: setup +6.0 ps at SS, the worst paths now
``obs_data[19]`` into ``u_lane0`` (+6.0 ps) and ``u_lane0`` to
``dout_data[6]`` (+11.5 ps), so ``u_lane0``'s clock now sits between its
inputs and its outputs.

8. Sign-off and the own checks on 012d
--------------------------------------

``signoff run signoff/txeq_top.toml -j 12 --record`` on 012d at commit
97e6c9c (21 minutes) ended ``SIGNOFF PASS txeq_top: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record``: setup +5.98 ps and
hold +6.0 ps, the lanes' data pins within 60 ps (worst
``u_lane0/cap_rd_addr[1]`` at 59.99 ps), port skew 19.7 ps at SS (limit
50.9), IR drop 1.51% (VDD) and 1.53% (VSS), DRC (258 rules) and LVS pass,
power 135.9 mW. The own checks, each as ``make signoff`` runs it (``make
signoff-NAME``), on 012d and 012a's lane:

===============  =======  ====================================================
Check            Result   Figures
===============  =======  ====================================================
xcheck           pass     run 012a
scan-sim lane    pass     8 chains, run 012a
targets lane     fail     utilization 54.31% (band 52 +- 2), as in run 005d
targets top      pass     SLVT 877 of 45,967 cells (1.9%); channels at most
                          11.2 um; the top's 10 port registers 9.9 ps (SS)
                          and 5.1 ps (FF) from their mean
feed-points      pass
pin-check        pass     both levels; the top's 489 pins as committed
ir-sum           pass     2.399% on VDD, 2.405% on VSS (limit 3%)
flat-timing      fail     func SS setup -38.7 ps (TNS -82.7 ps); port
                          registers 67.6 ps (SS) and 53.3 ps (FF) from their
                          mean (limit 30); hold at SS and FF and shift
                          mode pass
===============  =======  ====================================================

The five worst flat setup paths all run from top inputs into lane
registers (``obs_data[19]`` into ``u_lane0`` -38.66 ps, ``obs_data[3]`` into
``u_lane0`` -21.37, ``din_data[73]`` into ``u_lane2`` -9.80, ``obs_data[86]``
into ``u_lane3`` -5.76, ``obs_data[11]`` into ``u_lane0`` -2.77). Their
budgets count from the register nearest the mean clock arrival of all
registers: flat, with the lanes' flops most of the registers, that is a
lane register at 632.5 ps at SS; in the top's own timing, which sees the
lanes as views, it is ``u_covacc/bank_last_q_reg`` at 594.6 ps. The 38 ps
between the two is the lanes' lead less the third round's delays, and the
same lead spreads the port registers across the levels. The third round
traded the flat spread (48.6 and 40.5 ps on 011c) for the top's own setup.
The lasting fix is to clock the lanes' flops with the top's, which needs
the hold at the lanes' inputs at FF met by other means than the lead; it
is left for the next run.

The scan shift of the top on 012d (``make signoff-scan-top``, 24 minutes,
most of it in Icarus) ended ``SCAN PASS txeq_top: 9 chains, 2930 shift
cycles``, every chain of the lanes and the top with none wrong.

9. Revision B on the rebuilt databases
--------------------------------------

``make LEVEL=txeq_lane revb-signoff`` at commit 5b7c7e6 (4 threads) ran the
lane's ECO round on 012a's lane: no path fails at 986.43 ps (setup
+96.8 ps at SS), nothing was touched, and the sign-off ended ``SIGNOFF OPEN
txeq_lane_revb: 27 passed; open: frozen, goals`` on the tool row, as on
run 005d's lane.

``make LEVEL=txeq_top revb-signoff`` at commit 97e6c9c (8 threads) ran the
top's round 1 on 012d with sign-off's parasitics (46 minutes to the GDS,
most of it in detailed routing, which went from 1,893 markers after its
first pass to 0)::

    before: func SS setup -24.8 ps 17 failing, hold 15.6 ps 0 failing
    [INFO RSZ-0051] Resized 168 instances: 80 up, 19 up match, 0 down, 69 VT
    round 1 of txeq_top: 140 instances touched, 140 of them for the first time
    round 1 of txeq_top: SLVT 944 of 45967 cells, 2.05%
    after: func SS setup -15.4 ps 1 failing, hold 15.5 ps 0 failing
    after: func FF setup 166.2 ps 0 failing, hold 4.0 ps 0 failing

The one endpoint left is ``u_lane0`` to ``dout_data[6]``, which had +11.5 ps
in revision A after the third round had delayed ``u_lane0``'s clock by
about 51 ps at SS. Its sign-off run fails on it::

    fail output_setup/func/SS: -0.015407 ns (at least 0), u_lane0/dout_data[6] to dout_data[6];
         1 of 168 endpoints miss, by 0.01541 ns in all

The run ended ``SIGNOFF FAIL txeq_top_revb (not signed off): 28 passed;
failed: slack, levels`` (touched 0.37% by sign-off's count, goal 3%).
levels failed with ``txeq_lane: no run of its own has judged this GDS``:
the lane's revision B sign-off had run in another work tree's build
folder, linked into this one, so its report was not where the top's run
looks, and the top's power (26.7 mW) counts no lane for the same reason.
Those two are artefacts of the split work trees; the revision B rows of
``runs/signoff.csv`` are left as run 011d recorded them. The touched list
is ``eco/touched/txeq_top_round1.txt`` (written by ``eco/round.tcl``). A second round, or a smaller delay on ``u_lane0`` in
revision A's third round, was not tried.
